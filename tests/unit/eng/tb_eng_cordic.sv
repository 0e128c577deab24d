// Stand-in rim_cordic: LAT-cycle pipeline of the bench's vectoring and rotation functions (gen_eng.py).

module tb_eng_cordic
  import rim_pkg::*;
#(
  parameter int unsigned LAT = 18
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_vld,
  input  logic                   in_mode,
  input  logic [15:0]            in_x,
  input  logic [15:0]            in_y,
  input  logic [15:0]            in_phase,
  input  logic [CORDIC_TAGW-1:0] in_tag,
  output logic                   out_vld,
  output logic [15:0]            out_theta,
  output logic [15:0]            out_x,
  output logic [15:0]            out_y,
  output logic [CORDIC_TAGW-1:0] out_tag
);

  logic [LAT:1]                  vld_q;
  logic [LAT:1][15:0]            th_q;
  logic [LAT:1][15:0]            x_q;
  logic [LAT:1][15:0]            y_q;
  logic [LAT:1][CORDIC_TAGW-1:0] tag_q;

  assign out_vld   = vld_q[LAT];
  assign out_theta = th_q[LAT];
  assign out_x     = x_q[LAT];
  assign out_y     = y_q[LAT];
  assign out_tag   = tag_q[LAT];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vld_q <= '0;
      th_q  <= '0;
      x_q   <= '0;
      y_q   <= '0;
      tag_q <= '0;
    end else begin
      vld_q[1] <= in_vld;
      tag_q[1] <= in_tag;
      th_q[1]  <= in_mode ? 16'hxxxx : (in_x ^ {in_y[7:0], in_y[15:8]} ^ 16'h1357);
      x_q[1]   <= in_mode ? (in_phase ^ 16'h5A5A) : 16'hxxxx;
      y_q[1]   <= in_mode ? (in_phase + 16'(in_tag)) : 16'hxxxx;
      for (int d = 2; d <= LAT; d++) begin
        vld_q[d] <= vld_q[d-1];
        tag_q[d] <= tag_q[d-1];
        th_q[d]  <= th_q[d-1];
        x_q[d]   <= x_q[d-1];
        y_q[d]   <= y_q[d-1];
      end
    end
  end

endmodule

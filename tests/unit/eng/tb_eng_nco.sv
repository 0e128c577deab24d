// Stand-in rim_nco: phi and dphi loaded with load, advanced by step; phase of the current sample from the registers.

module tb_eng_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] phi,
  input  logic [31:0] dphi,
  input  logic [31:0] ddphi,
  input  logic        step,
  output logic [15:0] phase
);

  logic [31:0] phi_q;
  logic [31:0] dphi_q;
  logic [31:0] ddphi_q;

  assign phase = 16'((phi_q + 32'h8000) >> 16);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_q   <= '0;
      dphi_q  <= '0;
      ddphi_q <= '0;
    end else if (load) begin
      phi_q   <= phi;
      dphi_q  <= dphi;
      ddphi_q <= ddphi;
    end else if (step) begin
      phi_q  <= phi_q + dphi_q;
      dphi_q <= dphi_q + ddphi_q;
    end
  end

endmodule

// Pipelined 16-iteration CORDIC, vectoring or rotation per operation, CORDIC_LAT cycles (specification: Estimation, CORDIC).
module rim_cordic
  import rim_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_vld,
  input  logic                   in_mode,   // 0: vectoring, 1: rotation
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

  // ARCTANGENT TABLE
  // T[i] = round(atan(2^-i) / (2*pi) * 2^20), printed by tests/unit/cordic/cordic_ref.py --table
  function automatic logic [19:0] atan_step(input int unsigned i);
    unique case (i)
      0:       atan_step = 20'd131072;
      1:       atan_step = 20'd77376;
      2:       atan_step = 20'd40884;
      3:       atan_step = 20'd20753;
      4:       atan_step = 20'd10417;
      5:       atan_step = 20'd5213;
      6:       atan_step = 20'd2607;
      7:       atan_step = 20'd1304;
      8:       atan_step = 20'd652;
      9:       atan_step = 20'd326;
      10:      atan_step = 20'd163;
      11:      atan_step = 20'd81;
      12:      atan_step = 20'd41;
      13:      atan_step = 20'd20;
      14:      atan_step = 20'd10;
      15:      atan_step = 20'd5;
      default: atan_step = 20'd0;
    endcase
  endfunction

  // RIPPLE-CARRY ADDER
  // The flow maps + onto Kogge-Stone adders; one 20-bit ripple per stage fits the cycle.
  function automatic logic [19:0] add_rc(input logic [19:0] a, input logic [19:0] b, input logic ci);
    logic [19:0] sum;
    logic        c;
    c = ci;
    for (int i = 0; i < 20; i++) begin
      sum[i] = a[i] ^ b[i] ^ c;
      c      = (a[i] & b[i]) | (c & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  // INPUT REGISTER
  logic                   vld_in_q;
  logic                   mode_in_q;
  logic [15:0]            arg_a_q;   // x, or the phase in rotation
  logic [15:0]            arg_b_q;   // y
  logic [CORDIC_TAGW-1:0] tag_in_q;

  logic                   in_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vld_in_q <= 1'b0;
    end else begin
      vld_in_q <= in_vld;
    end
  end

  rim_cg u_in_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (in_vld),
    .test_en_i (scan_en),
    .gclk_o    (in_gclk)
  );

  always_ff @(posedge in_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mode_in_q <= 1'b0;
      arg_a_q   <= '0;
      arg_b_q   <= '0;
      tag_in_q  <= '0;
    end else begin
      mode_in_q <= in_mode;
      arg_a_q   <= in_mode ? in_phase : in_x;
      arg_b_q   <= in_y;
      tag_in_q  <= in_tag;
    end
  end

  // INITIAL VECTOR
  logic signed [19:0] x_init;
  logic signed [19:0] y_init;
  logic signed [19:0] z_init;
  logic signed [19:0] x_four;
  logic signed [19:0] y_four;

  always_comb begin
    x_init = '0;
    y_init = '0;
    z_init = '0;
    x_four = {{2{arg_a_q[15]}}, arg_a_q, 2'b00};
    y_four = {{2{arg_b_q[15]}}, arg_b_q, 2'b00};
    if (!mode_in_q) begin
      if (arg_a_q[15]) begin
        x_init = add_rc(~x_four, 20'd0, 1'b1);
        y_init = add_rc(~y_four, 20'd0, 1'b1);
        z_init = 20'sh80000;
      end else begin
        x_init = x_four;
        y_init = y_four;
      end
    end else begin
      // ((p & 16383) - 8192) * 16: the subtraction only inverts bit 13
      z_init = {{3{~arg_a_q[13]}}, arg_a_q[12:0], 4'b0000};
      unique case (arg_a_q[15:14])
        2'd0: begin
          x_init = CORDIC_C;
          y_init = CORDIC_C;
        end
        2'd1: begin
          x_init = -CORDIC_C;
          y_init = CORDIC_C;
        end
        2'd2: begin
          x_init = -CORDIC_C;
          y_init = -CORDIC_C;
        end
        default: begin
          x_init = CORDIC_C;
          y_init = -CORDIC_C;
        end
      endcase
    end
  end

  // ITERATION STAGES
  // Every stage writes its own element of these arrays on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic signed [19:0]     x_q    [CORDIC_ITER];
  logic signed [19:0]     y_q    [CORDIC_ITER];
  logic signed [19:0]     z_q    [CORDIC_ITER];
  logic                   vld_q  [CORDIC_ITER];
  logic                   mode_q [CORDIC_ITER];
  logic [CORDIC_TAGW-1:0] tag_q  [CORDIC_ITER];
  /* verilator lint_on MULTIDRIVEN */

  for (genvar i = 0; i < CORDIC_ITER; i++) begin : g_stage
    logic signed [19:0]     x_prev;
    logic signed [19:0]     y_prev;
    logic signed [19:0]     z_prev;
    logic                   vld_prev;
    logic                   mode_prev;
    logic [CORDIC_TAGW-1:0] tag_prev;
    logic                   dir_pos;
    logic signed [19:0]     y_shift;
    logic signed [19:0]     x_shift;
    logic [19:0]            y_term;
    logic [19:0]            x_term;
    logic [19:0]            z_term;
    logic signed [19:0]     x_next;
    logic signed [19:0]     y_next;
    logic signed [19:0]     z_next;

    if (i == 0) begin : g_first
      assign x_prev    = x_init;
      assign y_prev    = y_init;
      assign z_prev    = z_init;
      assign vld_prev  = vld_in_q;
      assign mode_prev = mode_in_q;
      assign tag_prev  = tag_in_q;
    end else begin : g_next
      assign x_prev    = x_q[i-1];
      assign y_prev    = y_q[i-1];
      assign z_prev    = z_q[i-1];
      assign vld_prev  = vld_q[i-1];
      assign mode_prev = mode_q[i-1];
      assign tag_prev  = tag_q[i-1];
    end

    // One adder per variable: a subtraction is the inverted term plus a carry in.
    always_comb begin
      // d = +1: rotation with Z >= 0, vectoring with Y < 0
      dir_pos = mode_prev ? ~z_prev[19] : y_prev[19];
      y_shift = y_prev >>> i;
      x_shift = x_prev >>> i;
      y_term  = y_shift ^ {20{dir_pos}};
      x_term  = x_shift ^ {20{~dir_pos}};
      z_term  = atan_step(i) ^ {20{dir_pos}};
      x_next  = add_rc(x_prev, y_term, dir_pos);
      y_next  = add_rc(y_prev, x_term, ~dir_pos);
      z_next  = add_rc(z_prev, z_term, dir_pos);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vld_q[i] <= 1'b0;
      end else begin
        vld_q[i] <= vld_prev;
      end
    end

    // Data load with the valid of the stage before. The next stage and the output
    // register never read them while this stage's valid is low.
    logic stage_gclk;

    rim_cg u_stage_cg (
      .clk_i     (clk),
      .rst_ni    (rst_n),
      .en_i      (vld_prev),
      .test_en_i (scan_en),
      .gclk_o    (stage_gclk)
    );

    always_ff @(posedge stage_gclk or negedge rst_n) begin
      if (!rst_n) begin
        x_q[i]    <= '0;
        y_q[i]    <= '0;
        z_q[i]    <= '0;
        mode_q[i] <= 1'b0;
        tag_q[i]  <= '0;
      end else begin
        x_q[i]    <= x_next;
        y_q[i]    <= y_next;
        z_q[i]    <= z_next;
        mode_q[i] <= mode_prev;
        tag_q[i]  <= tag_prev;
      end
    end
  end

  // OUTPUT ROUNDING
  localparam int unsigned LAST = CORDIC_ITER - 1;

  logic [15:0]        theta_round;
  logic signed [18:0] x_quarter;
  logic signed [18:0] y_quarter;
  logic [15:0]        x_sat;
  logic [15:0]        y_sat;

  // (Z + 8) >> 4 and (X + 2) >>> 2 as the truncated value plus the first dropped bit
  always_comb begin
    theta_round = 16'(add_rc({4'd0, z_q[LAST][19:4]}, 20'd0, z_q[LAST][3]));
    x_quarter   = 19'(add_rc(20'($signed(x_q[LAST][19:2])), 20'd0, x_q[LAST][1]));
    y_quarter   = 19'(add_rc(20'($signed(y_q[LAST][19:2])), 20'd0, y_q[LAST][1]));
    x_sat       = x_quarter[15:0];
    y_sat       = y_quarter[15:0];
    if (x_quarter > 19'sd32767) begin
      x_sat = 16'h7FFF;
    end else if (x_quarter < -19'sd32768) begin
      x_sat = 16'h8000;
    end
    if (y_quarter > 19'sd32767) begin
      y_sat = 16'h7FFF;
    end else if (y_quarter < -19'sd32768) begin
      y_sat = 16'h8000;
    end
  end

  // OUTPUT REGISTER
  logic                   out_vld_q;
  logic [15:0]            out_theta_q;
  logic [15:0]            out_x_q;
  logic [15:0]            out_y_q;
  logic [CORDIC_TAGW-1:0] out_tag_q;

  logic                   out_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_vld_q <= 1'b0;
    end else begin
      out_vld_q <= vld_q[LAST];
    end
  end

  rim_cg u_out_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (vld_q[LAST]),
    .test_en_i (scan_en),
    .gclk_o    (out_gclk)
  );

  always_ff @(posedge out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_theta_q <= '0;
      out_x_q     <= '0;
      out_y_q     <= '0;
      out_tag_q   <= '0;
    end else begin
      out_theta_q <= theta_round;
      out_x_q     <= x_sat;
      out_y_q     <= y_sat;
      out_tag_q   <= tag_q[LAST];
    end
  end

  assign out_vld   = out_vld_q;
  assign out_theta = out_theta_q;
  assign out_x     = out_x_q;
  assign out_y     = out_y_q;
  assign out_tag   = out_tag_q;

endmodule

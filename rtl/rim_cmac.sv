// Shared complex multiplier for the amplitude fit and the subtraction, results CMAC_LAT cycles after op_vld (specification: Estimation, Synthesis and fit, Subtraction).
module rim_cmac
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clr,
  input  logic [2:0]  fit_log2,

  input  logic        op_vld,
  input  logic        op_sub,      // 0: acc[op_ch] += x * conj(s), 1: sat16(x - a[op_ch] * s)
  input  logic [1:0]  op_ch,
  input  logic [31:0] op_x,
  input  logic [31:0] op_s,        // a CORDIC rotation output (CMAC_S_MAX, CMAC_S_SUM_MAX)

  input  logic        amp,
  output logic        amp_done,

  output logic        res_vld,
  output logic [1:0]  res_ch,
  output logic [31:0] res_dat
);

  // OPERAND REGISTERS
  // The operands come from the engine's buffers across the strip, so they are
  // registered before any arithmetic (run P3: -1.13 ns into the pre-adder).
  logic        clr_in_q;
  logic [2:0]  fit_log2_in_q;
  logic        op_vld_in_q;
  logic        op_sub_in_q;
  logic [1:0]  op_ch_in_q;
  logic [31:0] op_x_in_q;
  logic [31:0] op_s_in_q;
  logic        amp_in_q;
  logic        operand_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clr_in_q      <= 1'b0;
      fit_log2_in_q <= 3'd0;
      op_vld_in_q   <= 1'b0;
      amp_in_q      <= 1'b0;
    end else begin
      clr_in_q      <= clr;
      fit_log2_in_q <= fit_log2;
      op_vld_in_q   <= op_vld;
      amp_in_q      <= amp;
    end
  end

  // Every reader of the operand words is qualified by op_vld_in_q.
  rim_cg u_operand_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (op_vld),
    .test_en_i (scan_en),
    .gclk_o    (operand_gclk)
  );

  always_ff @(posedge operand_gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_sub_in_q <= 1'b0;
      op_ch_in_q  <= 2'd0;
      op_x_in_q   <= 32'd0;
      op_s_in_q   <= 32'd0;
    end else begin
      op_sub_in_q <= op_sub;
      op_ch_in_q  <= op_ch;
      op_x_in_q   <= op_x;
      op_s_in_q   <= op_s;
    end
  end

  localparam int unsigned AW = CMAC_ACC_W;
  localparam int unsigned MW = CMAC_AMP_W;

  // ARITHMETIC
  // Ripple-carry adders where the path has the time; the flow maps + onto
  // Kogge-Stone adders.
  function automatic logic [39:0] add_rc(input logic [39:0] a, input logic [39:0] b, input logic ci);
    logic [39:0] sum;
    logic        c;
    c = ci;
    for (int i = 0; i < 40; i++) begin
      sum[i] = a[i] ^ b[i] ^ c;
      c      = (a[i] & b[i]) | (c & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  // carry-save step: {carry, sum}
  function automatic logic [63:0] csa(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [30:0] maj;
    maj = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
    return {maj, 1'b0, x ^ y ^ z};
  endfunction

  // a + b + c + ci, one carry-save step and the flow's prefix adder
  function automatic logic [AW-1:0] sum3(input logic [AW-1:0] a, input logic [AW-1:0] b,
                                          input logic [AW-1:0] c, input logic ci);
    logic [AW-2:0] maj;
    maj = (a[AW-2:0] & b[AW-2:0]) | (a[AW-2:0] & c[AW-2:0]) | (b[AW-2:0] & c[AW-2:0]);
    return (a ^ b ^ c) + {maj, ci};
  endfunction

  // Signed 18 x 16 product mod 2^32: radix-4 Booth rows with the sign-extension
  // constants in a ninth row, a carry-save tree and the final sum.
  function automatic logic [31:0] mul_booth(input logic [17:0] a, input logic [15:0] b);
    logic [31:0] pp [9];
    logic [31:0] k;
    logic [2:0]  g;
    logic [18:0] m;
    logic        neg;
    logic [63:0] l1a;
    logic [63:0] l1b;
    logic [63:0] l1c;
    logic [63:0] l2a;
    logic [63:0] l2b;
    logic [63:0] l3;
    logic [63:0] l4;
    k = '0;
    for (int i = 0; i < 8; i++) begin
      g   = {b[2*i+1], b[2*i], (i == 0) ? 1'b0 : b[(i == 0) ? 0 : 2*i-1]};  // index legal for i = 0
      neg = g[2] & ~(g[1] & g[0]);
      unique case (g)
        3'b001, 3'b010, 3'b101, 3'b110: m = {a[17], a};
        3'b011, 3'b100:                 m = {a, 1'b0};
        default:                        m = '0;
      endcase
      m     = m ^ {19{neg}};
      pp[i] = '0;
      for (int j = 0; j < 19; j++) begin
        if (2 * i + j < 32) begin
          pp[i][2*i+j] = (j == 18) ? ~m[j] : m[j];
        end
      end
      k      = k - (32'd1 << (2 * i + 18));
      k[2*i] = neg;
    end
    pp[8] = k;
    l1a = csa(pp[0], pp[1], pp[2]);
    l1b = csa(pp[3], pp[4], pp[5]);
    l1c = csa(pp[6], pp[7], pp[8]);
    l2a = csa(l1a[31:0], l1a[63:32], l1b[31:0]);
    l2b = csa(l1b[63:32], l1c[31:0], l1c[63:32]);
    l3  = csa(l2a[31:0], l2a[63:32], l2b[31:0]);
    l4  = csa(l3[31:0], l3[63:32], l2b[63:32]);
    // the flow's prefix adder: a ripple-carry sum here would take the whole cycle
    return l4[31:0] + l4[63:32];
  endfunction

  // ACCUMULATORS
  // After amp_in_q each accumulator holds its channel's amplitude, sign-extended.
  // Each channel is written under its own clock gate, and no two blocks write
  // the same element.
  /* verilator lint_off MULTIDRIVEN */
  logic signed [AW-1:0] acc_re_q [4];
  logic signed [AW-1:0] acc_im_q [4];
  /* verilator lint_on MULTIDRIVEN */

  // OPERANDS
  // Three products (Gauss): k1 = s_re * (a_re + a_im), k2 = a_re * u, k3 = a_im * v,
  // re = k1 - k3, im = k1 - k2, with (u, v) = (s_re + s_im, s_re - s_im) for
  // x * conj(s) and (s_re - s_im, s_re + s_im) for a * s.
  logic signed [MW-1:0] opd_re;
  logic signed [MW-1:0] opd_im;
  logic [MW:0]          opd_sum;
  logic [15:0]          s_plus;
  logic [15:0]          s_minus;

  always_comb begin
    opd_re = MW'($signed(op_x_in_q[15:0]));
    opd_im = MW'($signed(op_x_in_q[31:16]));
    if (op_sub_in_q) begin
      opd_re = acc_re_q[op_ch_in_q][MW-1:0];
      opd_im = acc_im_q[op_ch_in_q][MW-1:0];
    end
    // Prefix adders: the operands come straight from the engine's buffers.
    opd_sum = (MW+1)'(40'(opd_re) + 40'(opd_im));
    s_plus  = op_s_in_q[15:0] + op_s_in_q[31:16];
    s_minus = op_s_in_q[15:0] - op_s_in_q[31:16];
  end

  // OPERAND RANGE
  // The widths of this unit hold for s from the CORDIC rotation and at most 2^f
  // accumulations per channel (specification, Synthesis and fit); checked here.
  logic [15:0] s_re_mag;
  logic [15:0] s_im_mag;
  logic [15:0] s_plus_mag;
  logic [15:0] s_minus_mag;

  always_comb begin
    s_re_mag    = op_s_in_q[15] ? 16'(-op_s_in_q[15:0]) : op_s_in_q[15:0];
    s_im_mag    = op_s_in_q[31] ? 16'(-op_s_in_q[31:16]) : op_s_in_q[31:16];
    s_plus_mag  = s_plus[15] ? 16'(-s_plus) : s_plus;
    s_minus_mag = s_minus[15] ? 16'(-s_minus) : s_minus;
  end

  // INPUT REGISTER
  logic                 p0_vld_q;
  logic                 p0_sub_q;
  logic [1:0]           p0_ch_q;
  logic signed [MW-1:0] p0_a_re_q;
  logic signed [MW-1:0] p0_a_im_q;
  logic [MW:0]          p0_a_sum_q;
  logic [15:0]          p0_s_re_q;
  logic [15:0]          p0_u_q;
  logic [15:0]          p0_v_q;
  logic [31:0]          p0_x_q;
  logic                 p0_clr_q;
  logic                 p0_amp_q;
  logic [2:0]           p0_fit_q;
  logic                 input_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_vld_q <= 1'b0;
      p0_clr_q <= 1'b0;
      p0_amp_q <= 1'b0;
      p0_fit_q <= '0;
    end else begin
      p0_vld_q <= op_vld_in_q;
      p0_clr_q <= clr_in_q;
      p0_amp_q <= amp_in_q;
      if (clr_in_q) begin
        p0_fit_q <= fit_log2_in_q;
      end
    end
  end

  rim_cg u_input_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (op_vld_in_q),
    .test_en_i (scan_en),
    .gclk_o    (input_gclk)
  );

  always_ff @(posedge input_gclk or negedge rst_n) begin
    if (!rst_n) begin
      p0_sub_q   <= 1'b0;
      p0_ch_q    <= '0;
      p0_a_re_q  <= '0;
      p0_a_im_q  <= '0;
      p0_a_sum_q <= '0;
      p0_s_re_q  <= '0;
      p0_u_q     <= '0;
      p0_v_q     <= '0;
      p0_x_q     <= '0;
    end else begin
      p0_sub_q   <= op_sub_in_q;
      p0_ch_q    <= op_ch_in_q;
      p0_a_re_q  <= opd_re;
      p0_a_im_q  <= opd_im;
      p0_a_sum_q <= opd_sum;
      p0_s_re_q  <= op_s_in_q[15:0];
      p0_u_q     <= op_sub_in_q ? s_minus : s_plus;
      p0_v_q     <= op_sub_in_q ? s_plus : s_minus;
      p0_x_q     <= op_x_in_q;
    end
  end

  // PRODUCTS
  logic        p1_vld_q;
  logic        p1_sub_q;
  logic [1:0]  p1_ch_q;
  logic [31:0] p1_k1_q;
  logic [31:0] p1_k2_q;
  logic [31:0] p1_k3_q;
  logic [31:0] p1_x_q;
  logic        p1_clr_q;
  logic        p1_amp_q;
  logic [2:0]  p1_fit_q;
  logic        product_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_vld_q <= 1'b0;
      p1_clr_q <= 1'b0;
      p1_amp_q <= 1'b0;
      p1_fit_q <= '0;
    end else begin
      p1_vld_q <= p0_vld_q;
      p1_clr_q <= p0_clr_q;
      p1_amp_q <= p0_amp_q;
      p1_fit_q <= p0_fit_q;
    end
  end

  // p0 holds between operations, so this stage holds the same products as it
  // would when clocked in every cycle.
  rim_cg u_product_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (p0_vld_q),
    .test_en_i (scan_en),
    .gclk_o    (product_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      p1_sub_q <= 1'b0;
      p1_ch_q  <= '0;
      p1_k1_q  <= '0;
      p1_k2_q  <= '0;
      p1_k3_q  <= '0;
      p1_x_q   <= '0;
    end else begin
      p1_sub_q <= p0_sub_q;
      p1_ch_q  <= p0_ch_q;
      p1_k1_q  <= mul_booth(18'(p0_a_sum_q), p0_s_re_q);
      p1_k2_q  <= mul_booth(18'(p0_a_re_q), p0_u_q);
      p1_k3_q  <= mul_booth(18'(p0_a_im_q), p0_v_q);
      p1_x_q   <= p0_x_q;
    end
  end

  // ACCUMULATE, SUBTRACT AND AMPLITUDE
  // One adder per component serves both operations and the four channels:
  //   accumulate  acc + k1 + ~k3 + 1     = acc + re
  //   subtract    x*2^14 + 2^13 + ~k1 + k3 = x*2^14 + 2^13 - 1 - re, whose bits [37:14]
  //               are x - ((re + 2^13) >>> 14)
  // clr_in_q, amp_in_q and operations act on the accumulators in issue order. amp_in_q waits one
  // stage more, so that amp_done keeps its timing.
  logic                 p2_amp_q;
  logic [2:0]           fit_q;
  logic                 amp_run_q;
  logic [1:0]           amp_ch_q;
  logic                 amp_done_q;
  logic                 amp_ok_q;    // amplitudes valid since the last clr_in_q
  logic [1:0]           acc_ch;
  logic signed [AW-1:0] acc_sel_re;
  logic signed [AW-1:0] acc_sel_im;
  logic [AW-1:0]        sum_a_re;
  logic [AW-1:0]        sum_a_im;
  logic [AW-1:0]        sum_k1;
  logic [AW-1:0]        sum_k2;
  logic [AW-1:0]        sum_k3;
  logic [AW-1:0]        sum_re;
  logic [AW-1:0]        sum_im;
  logic [MW:0]          amp_sh_re;
  logic [MW:0]          amp_sh_im;
  logic [MW-1:0]        amp_val_re;
  logic [MW-1:0]        amp_val_im;
  logic                 acc_add;
  logic [AW-1:0]        acc_wr_re;
  logic [AW-1:0]        acc_wr_im;

  // a = (acc + 2^(f+13)) >>> (f+14) is taken as v[MW:1] + v[0] with v = acc >>> (f+13)
  always_comb begin
    acc_ch     = amp_run_q ? amp_ch_q : p1_ch_q;
    acc_sel_re = acc_re_q[acc_ch];
    acc_sel_im = acc_im_q[acc_ch];
    acc_add    = p1_vld_q && !p1_sub_q;
    sum_a_re   = p1_clr_q ? '0 : acc_sel_re;
    sum_a_im   = p1_clr_q ? '0 : acc_sel_im;
    if (p1_sub_q) begin
      sum_a_re = AW'($signed({p1_x_q[15:0], 14'h2000}));
      sum_a_im = AW'($signed({p1_x_q[31:16], 14'h2000}));
    end
    sum_k1     = AW'($signed(p1_k1_q)) ^ {AW{p1_sub_q}};
    sum_k2     = AW'($signed(p1_k2_q)) ^ {AW{!p1_sub_q}};
    sum_k3     = AW'($signed(p1_k3_q)) ^ {AW{!p1_sub_q}};
    sum_re     = sum3(sum_a_re, sum_k1, sum_k3, !p1_sub_q);
    sum_im     = sum3(sum_a_im, sum_k1, sum_k2, !p1_sub_q);
    amp_sh_re  = (MW+1)'(acc_sel_re >>> (5'd13 + {2'd0, fit_q}));
    amp_sh_im  = (MW+1)'(acc_sel_im >>> (5'd13 + {2'd0, fit_q}));
    amp_val_re = MW'(add_rc(40'(amp_sh_re[MW:1]), 40'd0, amp_sh_re[0]));
    amp_val_im = MW'(add_rc(40'(amp_sh_im[MW:1]), 40'd0, amp_sh_im[0]));
    acc_wr_re  = amp_run_q ? AW'($signed(amp_val_re)) : sum_re;
    acc_wr_im  = amp_run_q ? AW'($signed(amp_val_im)) : sum_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_q <= '0;
    end else if (p1_clr_q) begin
      fit_q <= p1_fit_q;
    end
  end

  // CHANNEL ACCUMULATORS
  for (genvar c = 0; c < 4; c++) begin : g_acc
    logic write;
    logic accumulator_gclk;

    assign write = (amp_run_q || acc_add) && acc_ch == 2'(c);

    rim_cg u_accumulator_cg (
      .clk_i     (clk),
      .rst_ni    (rst_n),
      .en_i      (write || p1_clr_q),
      .test_en_i (scan_en),
      .gclk_o    (accumulator_gclk)
    );

    always_ff @(posedge accumulator_gclk or negedge rst_n) begin
      if (!rst_n) begin
        acc_re_q[c] <= '0;
        acc_im_q[c] <= '0;
      end else if (write) begin
        acc_re_q[c] <= acc_wr_re;
        acc_im_q[c] <= acc_wr_im;
      end else begin  // p1_clr_q
        acc_re_q[c] <= '0;
        acc_im_q[c] <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_amp_q   <= 1'b0;
      amp_ok_q   <= 1'b0;
      amp_run_q  <= 1'b0;
      amp_ch_q   <= '0;
      amp_done_q <= 1'b0;
    end else begin
      assert (!(op_vld_in_q && !op_sub_in_q && (amp_run_q || p0_amp_q || p1_amp_q || p2_amp_q)))
        else $error("rim_cmac: accumulate while the amplitudes are computed");
      assert (!(op_vld_in_q && op_sub_in_q && !amp_ok_q && !amp_done_q))
        else $error("rim_cmac: subtract before the amplitudes are ready");
      assert (!op_vld_in_q || (s_re_mag <= CMAC_S_MAX && s_im_mag <= CMAC_S_MAX &&
                          s_plus_mag <= CMAC_S_SUM_MAX && s_minus_mag <= CMAC_S_SUM_MAX))
        else $error("rim_cmac: s = (%0d, %0d) outside the CORDIC rotation range",
                    $signed(op_s_in_q[15:0]), $signed(op_s_in_q[31:16]));
      p2_amp_q   <= p1_amp_q;
      amp_done_q <= 1'b0;
      if (clr_in_q) begin
        amp_ok_q <= 1'b0;
      end else if (amp_done_q) begin
        amp_ok_q <= 1'b1;
      end
      if (p2_amp_q) begin
        amp_run_q <= 1'b1;
        amp_ch_q  <= '0;
      end else if (amp_run_q) begin
        amp_ch_q <= amp_ch_q + 2'd1;
        if (amp_ch_q == 2'd3) begin
          amp_run_q  <= 1'b0;
          amp_done_q <= 1'b1;
        end
      end
    end
  end

  // SATURATION
  logic [15:0] res_re;
  logic [15:0] res_im;

  always_comb begin
    res_re = sum_re[29:14];
    res_im = sum_im[29:14];
    if (sum_re[AW-1:29] != '0 && sum_re[AW-1:29] != '1) begin
      res_re = sum_re[AW-1] ? 16'h8000 : 16'h7FFF;
    end
    if (sum_im[AW-1:29] != '0 && sum_im[AW-1:29] != '1) begin
      res_im = sum_im[AW-1] ? 16'h8000 : 16'h7FFF;
    end
  end

  // RESULT AND OUTPUT REGISTERS
  logic        p2_vld_q;
  logic [1:0]  p2_ch_q;
  logic [31:0] p2_dat_q;
  logic        res_vld_q;
  logic [1:0]  res_ch_q;
  logic [31:0] res_dat_q;
  logic        result;
  logic        result_gclk;
  logic        output_gclk;

  assign result = p1_vld_q && p1_sub_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_vld_q  <= 1'b0;
      res_vld_q <= 1'b0;
    end else begin
      p2_vld_q  <= result;
      res_vld_q <= p2_vld_q;
    end
  end

  // p2 is read only on p2_vld_q, so it loads only on subtraction results.
  rim_cg u_result_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (result),
    .test_en_i (scan_en),
    .gclk_o    (result_gclk)
  );

  always_ff @(posedge result_gclk or negedge rst_n) begin
    if (!rst_n) begin
      p2_ch_q  <= '0;
      p2_dat_q <= '0;
    end else begin
      p2_ch_q  <= p1_ch_q;
      p2_dat_q <= {res_im, res_re};
    end
  end

  rim_cg u_output_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (p2_vld_q),
    .test_en_i (scan_en),
    .gclk_o    (output_gclk)
  );

  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      res_ch_q  <= '0;
      res_dat_q <= '0;
    end else begin
      res_ch_q  <= p2_ch_q;
      res_dat_q <= p2_dat_q;
    end
  end

  // OUTPUTS
  assign amp_done = amp_done_q;
  assign res_vld  = res_vld_q;
  assign res_ch   = res_ch_q;
  assign res_dat  = res_dat_q;

endmodule

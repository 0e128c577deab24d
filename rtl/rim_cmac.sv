// Shared complex multiplier for the amplitude fit and the subtraction, results CMAC_LAT cycles after op_vld (specification: Estimation, Synthesis and fit, Subtraction).
module rim_cmac
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clr,
  input  logic [2:0]  fit_log2,

  input  logic        op_vld,
  input  logic        op_sub,      // 0: acc[op_ch] += x * conj(s), 1: sat16(x - a[op_ch] * s)
  input  logic [1:0]  op_ch,
  input  logic [31:0] op_x,
  input  logic [31:0] op_s,

  input  logic        amp,
  output logic        amp_done,

  output logic        res_vld,
  output logic [1:0]  res_ch,
  output logic [31:0] res_dat
);

  localparam int unsigned AW = CMAC_ACC_W;
  localparam int unsigned MW = CMAC_AMP_W;

  // AMPLITUDES
  logic signed [MW-1:0] amp_re_q [4];
  logic signed [MW-1:0] amp_im_q [4];

  // INPUT REGISTER
  logic        p0_vld_q;
  logic        p0_sub_q;
  logic [1:0]  p0_ch_q;
  logic [31:0] p0_x_q;
  logic [31:0] p0_s_q;
  logic        p0_clr_q;
  logic        p0_amp_q;
  logic [2:0]  p0_fit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_vld_q <= 1'b0;
      p0_sub_q <= 1'b0;
      p0_ch_q  <= '0;
      p0_x_q   <= '0;
      p0_s_q   <= '0;
      p0_clr_q <= 1'b0;
      p0_amp_q <= 1'b0;
      p0_fit_q <= '0;
    end else begin
      p0_vld_q <= op_vld;
      p0_clr_q <= clr;
      p0_amp_q <= amp;
      if (clr) begin
        p0_fit_q <= fit_log2;
      end
      if (op_vld) begin
        p0_sub_q <= op_sub;
        p0_ch_q  <= op_ch;
        p0_x_q   <= op_x;
        p0_s_q   <= op_s;
      end
    end
  end

  // PARTIAL PRODUCTS
  // Accumulate multiplies x by conj(s), subtract multiplies a by s; the operand order is
  // chosen so that both use the same four products. Each product is taken as two halves,
  // by s[7:0] and by s[15:8], so that no multiplier spans a whole cycle.
  logic signed [MW-1:0] opd_re;
  logic signed [MW-1:0] opd_im;
  logic signed [8:0]    s_re_lo;
  logic signed [7:0]    s_re_hi;
  logic signed [8:0]    s_im_lo;
  logic signed [7:0]    s_im_hi;

  always_comb begin
    opd_re = MW'($signed(p0_x_q[15:0]));
    opd_im = MW'($signed(p0_x_q[31:16]));
    if (p0_sub_q) begin
      opd_re = amp_re_q[p0_ch_q];
      opd_im = amp_im_q[p0_ch_q];
    end
    s_re_lo = $signed({1'b0, p0_s_q[7:0]});
    s_re_hi = $signed(p0_s_q[15:8]);
    s_im_lo = $signed({1'b0, p0_s_q[23:16]});
    s_im_hi = $signed(p0_s_q[31:24]);
  end

  logic               p1_vld_q;
  logic               p1_sub_q;
  logic [1:0]         p1_ch_q;
  logic signed [26:0] p1_rr_lo_q;  // re(a) * re(s), low and high halves
  logic signed [25:0] p1_rr_hi_q;
  logic signed [26:0] p1_ii_lo_q;  // im(a) * im(s)
  logic signed [25:0] p1_ii_hi_q;
  logic signed [26:0] p1_ir_lo_q;  // im(a) * re(s)
  logic signed [25:0] p1_ir_hi_q;
  logic signed [26:0] p1_ri_lo_q;  // re(a) * im(s)
  logic signed [25:0] p1_ri_hi_q;
  logic [31:0]        p1_x_q;
  logic               p1_clr_q;
  logic               p1_amp_q;
  logic [2:0]         p1_fit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_vld_q   <= 1'b0;
      p1_sub_q   <= 1'b0;
      p1_ch_q    <= '0;
      p1_rr_lo_q <= '0;
      p1_rr_hi_q <= '0;
      p1_ii_lo_q <= '0;
      p1_ii_hi_q <= '0;
      p1_ir_lo_q <= '0;
      p1_ir_hi_q <= '0;
      p1_ri_lo_q <= '0;
      p1_ri_hi_q <= '0;
      p1_x_q     <= '0;
      p1_clr_q   <= 1'b0;
      p1_amp_q   <= 1'b0;
      p1_fit_q   <= '0;
    end else begin
      p1_vld_q <= p0_vld_q;
      p1_clr_q <= p0_clr_q;
      p1_amp_q <= p0_amp_q;
      p1_fit_q <= p0_fit_q;
      if (p0_vld_q) begin
        p1_sub_q   <= p0_sub_q;
        p1_ch_q    <= p0_ch_q;
        p1_rr_lo_q <= opd_re * s_re_lo;
        p1_rr_hi_q <= opd_re * s_re_hi;
        p1_ii_lo_q <= opd_im * s_im_lo;
        p1_ii_hi_q <= opd_im * s_im_hi;
        p1_ir_lo_q <= opd_im * s_re_lo;
        p1_ir_hi_q <= opd_im * s_re_hi;
        p1_ri_lo_q <= opd_re * s_im_lo;
        p1_ri_hi_q <= opd_re * s_im_hi;
        p1_x_q     <= p0_x_q;
      end
    end
  end

  // SUM STAGE
  // accumulate: (rr + ii, ir - ri); subtract: (rr - ii + 2^13, ir + ri + 2^13)
  logic               p2_vld_q;
  logic               p2_sub_q;
  logic [1:0]         p2_ch_q;
  logic signed [34:0] p2_re_q;
  logic signed [34:0] p2_im_q;
  logic [31:0]        p2_x_q;
  logic               p2_clr_q;
  logic               p2_amp_q;
  logic [2:0]         p2_fit_q;

  logic signed [34:0] prod_rr;
  logic signed [34:0] prod_ii;
  logic signed [34:0] prod_ir;
  logic signed [34:0] prod_ri;
  logic signed [34:0] term_ii;
  logic signed [34:0] term_ri;
  logic signed [34:0] term_rnd;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;

  always_comb begin
    prod_rr  = 35'(p1_rr_lo_q) + (35'(p1_rr_hi_q) <<< 8);
    prod_ii  = 35'(p1_ii_lo_q) + (35'(p1_ii_hi_q) <<< 8);
    prod_ir  = 35'(p1_ir_lo_q) + (35'(p1_ir_hi_q) <<< 8);
    prod_ri  = 35'(p1_ri_lo_q) + (35'(p1_ri_hi_q) <<< 8);
    term_ii  = p1_sub_q ? -prod_ii : prod_ii;
    term_ri  = p1_sub_q ? prod_ri : -prod_ri;
    term_rnd = p1_sub_q ? 35'sd8192 : 35'sd0;
    sum_re   = prod_rr + term_ii + term_rnd;
    sum_im   = prod_ir + term_ri + term_rnd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_vld_q <= 1'b0;
      p2_sub_q <= 1'b0;
      p2_ch_q  <= '0;
      p2_re_q  <= '0;
      p2_im_q  <= '0;
      p2_x_q   <= '0;
      p2_clr_q <= 1'b0;
      p2_amp_q <= 1'b0;
      p2_fit_q <= '0;
    end else begin
      p2_vld_q <= p1_vld_q;
      p2_clr_q <= p1_clr_q;
      p2_amp_q <= p1_amp_q;
      p2_fit_q <= p1_fit_q;
      if (p1_vld_q) begin
        p2_sub_q <= p1_sub_q;
        p2_ch_q  <= p1_ch_q;
        p2_re_q  <= sum_re;
        p2_im_q  <= sum_im;
        p2_x_q   <= p1_x_q;
      end
    end
  end

  // ACCUMULATORS
  // One adder pair serves the four channels; clr, amp and operations act on the
  // accumulators in issue order.
  logic signed [AW-1:0] acc_re_q [4];
  logic signed [AW-1:0] acc_im_q [4];
  logic [2:0]           fit_q;
  logic                 amp_run_q;
  logic [1:0]           amp_ch_q;
  logic                 amp_done_q;
  logic [1:0]           acc_ch;
  logic signed [AW-1:0] acc_sel_re;
  logic signed [AW-1:0] acc_sel_im;
  logic signed [AW-1:0] acc_sum_re;
  logic signed [AW-1:0] acc_sum_im;
  logic                 acc_wr;

  always_comb begin
    acc_ch     = amp_run_q ? amp_ch_q : p2_ch_q;
    acc_sel_re = acc_re_q[acc_ch];
    acc_sel_im = acc_im_q[acc_ch];
    acc_wr     = p2_vld_q && !p2_sub_q;
    acc_sum_re = (p2_clr_q ? '0 : acc_sel_re) + AW'(p2_re_q);
    acc_sum_im = (p2_clr_q ? '0 : acc_sel_im) + AW'(p2_im_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        acc_re_q[c] <= '0;
        acc_im_q[c] <= '0;
      end
      fit_q <= '0;
    end else begin
      if (p2_clr_q) begin
        fit_q <= p2_fit_q;
      end
      for (int c = 0; c < 4; c++) begin
        if (acc_wr && p2_ch_q == 2'(c)) begin
          acc_re_q[c] <= acc_sum_re;
          acc_im_q[c] <= acc_sum_im;
        end else if (p2_clr_q) begin
          acc_re_q[c] <= '0;
          acc_im_q[c] <= '0;
        end
      end
    end
  end

  // AMPLITUDE ROUNDING
  // a = (acc + 2^(f+13)) >>> (f+14) is taken as v[18:1] + v[0] with v = acc >>> (f+13), one
  // channel per cycle; the 18-bit result wraps.
  logic [MW:0]          amp_sh_re;
  logic [MW:0]          amp_sh_im;
  logic [MW-1:0]        amp_val_re;
  logic [MW-1:0]        amp_val_im;

  always_comb begin
    amp_sh_re  = (MW+1)'(acc_sel_re >>> (5'd13 + {2'd0, fit_q}));
    amp_sh_im  = (MW+1)'(acc_sel_im >>> (5'd13 + {2'd0, fit_q}));
    amp_val_re = amp_sh_re[MW:1] + MW'(amp_sh_re[0]);
    amp_val_im = amp_sh_im[MW:1] + MW'(amp_sh_im[0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_run_q  <= 1'b0;
      amp_ch_q   <= '0;
      amp_done_q <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        amp_re_q[c] <= '0;
        amp_im_q[c] <= '0;
      end
    end else begin
      assert (!(op_vld && !op_sub && (amp_run_q || p0_amp_q || p1_amp_q || p2_amp_q)))
        else $error("rim_cmac: accumulate while the amplitudes are computed");
      amp_done_q <= 1'b0;
      if (p2_amp_q) begin
        amp_run_q <= 1'b1;
        amp_ch_q  <= '0;
      end else if (amp_run_q) begin
        amp_re_q[amp_ch_q] <= $signed(amp_val_re);
        amp_im_q[amp_ch_q] <= $signed(amp_val_im);
        amp_ch_q           <= amp_ch_q + 2'd1;
        if (amp_ch_q == 2'd3) begin
          amp_run_q  <= 1'b0;
          amp_done_q <= 1'b1;
        end
      end
    end
  end

  // SUBTRACTION
  logic signed [20:0] est_re;
  logic signed [20:0] est_im;
  logic signed [21:0] diff_re;
  logic signed [21:0] diff_im;
  logic [15:0]        res_re;
  logic [15:0]        res_im;

  always_comb begin
    est_re  = p2_re_q[34:14];
    est_im  = p2_im_q[34:14];
    diff_re = 22'($signed(p2_x_q[15:0])) - 22'(est_re);
    diff_im = 22'($signed(p2_x_q[31:16])) - 22'(est_im);
    res_re  = diff_re[15:0];
    res_im  = diff_im[15:0];
    if (diff_re > 22'sd32767) begin
      res_re = 16'h7FFF;
    end else if (diff_re < -22'sd32768) begin
      res_re = 16'h8000;
    end
    if (diff_im > 22'sd32767) begin
      res_im = 16'h7FFF;
    end else if (diff_im < -22'sd32768) begin
      res_im = 16'h8000;
    end
  end

  logic        res_vld_q;
  logic [1:0]  res_ch_q;
  logic [31:0] res_dat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_vld_q <= 1'b0;
      res_ch_q  <= '0;
      res_dat_q <= '0;
    end else begin
      res_vld_q <= p2_vld_q && p2_sub_q;
      if (p2_vld_q && p2_sub_q) begin
        res_ch_q  <= p2_ch_q;
        res_dat_q <= {res_im, res_re};
      end
    end
  end

  // OUTPUTS
  assign amp_done = amp_done_q;
  assign res_vld  = res_vld_q;
  assign res_ch   = res_ch_q;
  assign res_dat  = res_dat_q;

endmodule

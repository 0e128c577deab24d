// Radix-2 DIF butterfly, halving sum and twiddled difference, results registered FFT_BFLY_LAT = 3 cycles after the operands (specification, FFT).
module rim_fft_bfly
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  step_vld, // cycles 0 to 2, each stage holds without a step
  input  logic [31:0] in_a,    // {im, re}, cycle 0
  input  logic [31:0] in_b,
  input  logic [19:0] in_tw,   // {wi, wr}, cycle 0

  output logic [31:0] out_a,   // (a + b + 1) >>> 1, cycle 3
  output logic [31:0] out_b    // ((a - b) * W + 2^9) >>> 10, cycle 3
);

  // SUM AND DIFFERENCE
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;

  assign a_re   = in_a[15:0];
  assign a_im   = in_a[31:16];
  assign b_re   = in_b[15:0];
  assign b_im   = in_b[31:16];
  assign sum_re = 17'(a_re) + 17'(b_re) + 17'sd1;
  assign sum_im = 17'(a_im) + 17'(b_im) + 17'sd1;

  // The twiddle register is kept per butterfly to halve its fanout into the products.
  logic        [31:0] half_q;
  logic signed [16:0] dif_re_q;
  logic signed [16:0] dif_im_q;
  logic        [19:0] tw_q;
  logic               sum_gclk;

  rim_cg u_sum_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (step_vld[0]),
    .test_en_i (scan_en),
    .gclk_o    (sum_gclk)
  );

  always_ff @(posedge sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      half_q   <= 32'd0;
      dif_re_q <= 17'sd0;
      dif_im_q <= 17'sd0;
      tw_q     <= 20'd0;
    end else begin
      half_q   <= {16'(sum_im >>> 1), 16'(sum_re >>> 1)};
      dif_re_q <= 17'(a_re) - 17'(b_re);
      dif_im_q <= 17'(a_im) - 17'(b_im);
      tw_q     <= in_tw;
    end
  end

  // PRODUCTS
  logic signed [9:0]  tw_re;
  logic signed [9:0]  tw_im;

  assign tw_re = tw_q[9:0];
  assign tw_im = tw_q[19:10];

  logic        [31:0] half_d_q;
  logic signed [26:0] rr_q;
  logic signed [26:0] ii_q;
  logic signed [26:0] ri_q;
  logic signed [26:0] ir_q;
  logic               product_gclk;

  rim_cg u_product_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (step_vld[1]),
    .test_en_i (scan_en),
    .gclk_o    (product_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      half_d_q <= 32'd0;
      rr_q     <= 27'sd0;
      ii_q     <= 27'sd0;
      ri_q     <= 27'sd0;
      ir_q     <= 27'sd0;
    end else begin
      half_d_q <= half_q;
      rr_q     <= 27'(dif_re_q) * 27'(tw_re);
      ii_q     <= 27'(dif_im_q) * 27'(tw_im);
      ri_q     <= 27'(dif_re_q) * 27'(tw_im);
      ir_q     <= 27'(dif_im_q) * 27'(tw_re);
    end
  end

  // ROUNDING
  // The specification bounds every butterfly result to 16 bits, so the upper bits are dropped.
  logic signed [27:0] prod_re;
  logic signed [27:0] prod_im;

  assign prod_re = 28'(rr_q) - 28'(ii_q) + 28'sd512;
  assign prod_im = 28'(ri_q) + 28'(ir_q) + 28'sd512;

  logic [31:0] out_a_q;
  logic [31:0] out_b_q;
  logic        round_gclk;

  rim_cg u_round_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (step_vld[2]),
    .test_en_i (scan_en),
    .gclk_o    (round_gclk)
  );

  always_ff @(posedge round_gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_a_q <= 32'd0;
      out_b_q <= 32'd0;
    end else begin
      out_a_q <= half_d_q;
      out_b_q <= {16'(prod_im >>> 10), 16'(prod_re >>> 10)};
    end
  end

  assign out_a = out_a_q;
  assign out_b = out_b_q;

endmodule

// Peak search over the last FFT stage, largest |re| + |im| with the smaller key winning ties, done 3 + log2(FFT_BFLY) cycles after the last candidates (specification, Peak).
module rim_fft_peak
  import rim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        clr,       // restart the search
  input  logic                        in_vld,
  input  logic                        in_last,   // last candidates of the transform
  input  logic [2*FFT_BFLY-1:0][31:0] in_dat,    // {im, re}
  input  logic [2*FFT_BFLY-1:0][9:0]  in_key,    // t*128 + m

  output logic                        done,
  output logic [9:0]                  peak_key,
  output logic [16:0]                 peak_mag
);

  localparam int unsigned CAND = 2 * FFT_BFLY;

  function automatic logic wins(input logic [16:0] mag_a,
                                input logic [9:0]  key_a,
                                input logic [16:0] mag_b,
                                input logic [9:0]  key_b);
    return (mag_a > mag_b) || ((mag_a == mag_b) && (key_a < key_b));
  endfunction

  function automatic logic [16:0] abs17(input logic [15:0] value);
    logic signed [16:0] wide;
    wide = 17'(signed'(value));
    return wide[16] ? 17'(-wide) : 17'(wide);
  endfunction

  // MAGNITUDE
  logic [CAND-1:0][16:0] mag;
  logic                  mag_vld_q;
  logic                  mag_last_q;
  logic [CAND-1:0][16:0] mag_q;
  logic [CAND-1:0][9:0]  mag_key_q;

  for (genvar c = 0; c < CAND; c++) begin : g_mag
    assign mag[c] = abs17(in_dat[c][15:0]) + abs17(in_dat[c][31:16]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_vld_q  <= 1'b0;
      mag_last_q <= 1'b0;
    end else begin
      mag_vld_q  <= in_vld;
      mag_last_q <= in_vld && in_last;
    end
  end

  logic mag_gclk;

  rim_cg u_mag_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (in_vld),
    .test_en_i (scan_en),
    .gclk_o    (mag_gclk)
  );

  always_ff @(posedge mag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mag_q     <= '0;
      mag_key_q <= '0;
    end else begin
      mag_q     <= mag;
      mag_key_q <= in_key;
    end
  end

  // PAIR PER BUTTERFLY
  logic                      pair_vld_q;
  logic                      pair_last_q;
  logic [FFT_BFLY-1:0][16:0] pair_mag_q;
  logic [FFT_BFLY-1:0][9:0]  pair_key_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_vld_q  <= 1'b0;
      pair_last_q <= 1'b0;
    end else begin
      pair_vld_q  <= mag_vld_q;
      pair_last_q <= mag_last_q;
    end
  end

  logic pair_gclk;

  rim_cg u_pair_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (mag_vld_q),
    .test_en_i (scan_en),
    .gclk_o    (pair_gclk)
  );

  always_ff @(posedge pair_gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_mag_q <= '0;
      pair_key_q <= '0;
    end else begin
      for (int u = 0; u < FFT_BFLY; u++) begin
        if (wins(mag_q[2*u+1], mag_key_q[2*u+1], mag_q[2*u], mag_key_q[2*u])) begin
          pair_mag_q[u] <= mag_q[2*u+1];
          pair_key_q[u] <= mag_key_q[2*u+1];
        end else begin
          pair_mag_q[u] <= mag_q[2*u];
          pair_key_q[u] <= mag_key_q[2*u];
        end
      end
    end
  end

  // ACROSS BUTTERFLIES
  // The merge stage and the running best share one gate to reach a useful
  // width, so both keep their own load conditions behind it.
  logic        cand_vld;
  logic        cand_last;
  logic [16:0] cand_mag;
  logic [9:0]  cand_key;
  logic        best_gclk;

  rim_cg u_best_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (pair_vld_q | cand_vld | clr),
    .test_en_i (scan_en),
    .gclk_o    (best_gclk)
  );

  if (FFT_BFLY == 2) begin : g_merge
    logic        merge_vld_q;
    logic        merge_last_q;
    logic [16:0] merge_mag_q;
    logic [9:0]  merge_key_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        merge_vld_q  <= 1'b0;
        merge_last_q <= 1'b0;
      end else begin
        merge_vld_q  <= pair_vld_q;
        merge_last_q <= pair_last_q;
      end
    end

    always_ff @(posedge best_gclk or negedge rst_n) begin
      if (!rst_n) begin
        merge_mag_q <= 17'd0;
        merge_key_q <= 10'd0;
      end else if (pair_vld_q) begin
        if (wins(pair_mag_q[1], pair_key_q[1], pair_mag_q[0], pair_key_q[0])) begin
          merge_mag_q <= pair_mag_q[1];
          merge_key_q <= pair_key_q[1];
        end else begin
          merge_mag_q <= pair_mag_q[0];
          merge_key_q <= pair_key_q[0];
        end
      end
    end

    assign cand_vld  = merge_vld_q;
    assign cand_last = merge_last_q;
    assign cand_mag  = merge_mag_q;
    assign cand_key  = merge_key_q;
  end else begin : g_single
    assign cand_vld  = pair_vld_q;
    assign cand_last = pair_last_q;
    assign cand_mag  = pair_mag_q[0];
    assign cand_key  = pair_key_q[0];
  end

  // RUNNING BEST
  // Cleared to magnitude 0 and the largest key, so an all-zero transform gives key 0.
  logic        done_q;
  logic [16:0] best_mag_q;
  logic [9:0]  best_key_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= cand_vld && cand_last;
    end
  end

  always_ff @(posedge best_gclk or negedge rst_n) begin
    if (!rst_n) begin
      best_mag_q <= 17'd0;
      best_key_q <= 10'h3ff;
    end else if (clr) begin
      best_mag_q <= 17'd0;
      best_key_q <= 10'h3ff;
    end else if (cand_vld && wins(cand_mag, cand_key, best_mag_q, best_key_q)) begin
      best_mag_q <= cand_mag;
      best_key_q <= cand_key;
    end
  end

  assign done     = done_q;
  assign peak_key = best_key_q;
  assign peak_mag = best_mag_q;

endmodule

// Dechirp of one segment against the eight trial slopes on 12-bit samples, samples taken from DECH_INIT_LAT cycles after start, wr_* DECH_LAT = 4 cycles after each sample (specification, Dechirp).
module rim_dechirp
  import rim_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       start,
  input  logic [7:0][15:0]           slope,
  input  logic [5:0]                 ctr,      // segment centre (L - 1) >> 1, with start

  input  logic                       x_vld,
  output logic                       x_rdy,
  input  logic [31:0]                x_dat,    // stored sample, u = x >>> 4 taken here

  output logic                       wr_vld,
  output logic [1:0]                 wr_ctx,
  output logic [6:0]                 wr_n,
  output logic [FFT_LANES-1:0][31:0] wr_dat,
  output logic                       done
);

  localparam logic [1:0] CTX_LAST = 2'(DECH_CTX - 1);
  localparam logic [2:0] OPEN_AT  = 3'(DECH_INIT_LAT - 2);  // init trial in the cycle before x_rdy opens

  // PHASOR TABLE, printed by tests/unit/fft/gen_roms.py
  // Q[j] = round(2047 sin(2 pi j / 256)), j = 0..64, half away from zero
  function automatic logic [10:0] quarter_sine(input logic [6:0] j);
    quarter_sine = 11'd0;
    case (j)
      7'd0: quarter_sine = 11'd0;
      7'd1: quarter_sine = 11'd50;
      7'd2: quarter_sine = 11'd100;
      7'd3: quarter_sine = 11'd151;
      7'd4: quarter_sine = 11'd201;
      7'd5: quarter_sine = 11'd251;
      7'd6: quarter_sine = 11'd300;
      7'd7: quarter_sine = 11'd350;
      7'd8: quarter_sine = 11'd399;
      7'd9: quarter_sine = 11'd449;
      7'd10: quarter_sine = 11'd497;
      7'd11: quarter_sine = 11'd546;
      7'd12: quarter_sine = 11'd594;
      7'd13: quarter_sine = 11'd642;
      7'd14: quarter_sine = 11'd690;
      7'd15: quarter_sine = 11'd737;
      7'd16: quarter_sine = 11'd783;
      7'd17: quarter_sine = 11'd830;
      7'd18: quarter_sine = 11'd875;
      7'd19: quarter_sine = 11'd920;
      7'd20: quarter_sine = 11'd965;
      7'd21: quarter_sine = 11'd1009;
      7'd22: quarter_sine = 11'd1052;
      7'd23: quarter_sine = 11'd1095;
      7'd24: quarter_sine = 11'd1137;
      7'd25: quarter_sine = 11'd1179;
      7'd26: quarter_sine = 11'd1219;
      7'd27: quarter_sine = 11'd1259;
      7'd28: quarter_sine = 11'd1299;
      7'd29: quarter_sine = 11'd1337;
      7'd30: quarter_sine = 11'd1375;
      7'd31: quarter_sine = 11'd1411;
      7'd32: quarter_sine = 11'd1447;
      7'd33: quarter_sine = 11'd1483;
      7'd34: quarter_sine = 11'd1517;
      7'd35: quarter_sine = 11'd1550;
      7'd36: quarter_sine = 11'd1582;
      7'd37: quarter_sine = 11'd1614;
      7'd38: quarter_sine = 11'd1644;
      7'd39: quarter_sine = 11'd1674;
      7'd40: quarter_sine = 11'd1702;
      7'd41: quarter_sine = 11'd1729;
      7'd42: quarter_sine = 11'd1756;
      7'd43: quarter_sine = 11'd1781;
      7'd44: quarter_sine = 11'd1805;
      7'd45: quarter_sine = 11'd1828;
      7'd46: quarter_sine = 11'd1850;
      7'd47: quarter_sine = 11'd1871;
      7'd48: quarter_sine = 11'd1891;
      7'd49: quarter_sine = 11'd1910;
      7'd50: quarter_sine = 11'd1927;
      7'd51: quarter_sine = 11'd1944;
      7'd52: quarter_sine = 11'd1959;
      7'd53: quarter_sine = 11'd1973;
      7'd54: quarter_sine = 11'd1986;
      7'd55: quarter_sine = 11'd1997;
      7'd56: quarter_sine = 11'd2008;
      7'd57: quarter_sine = 11'd2017;
      7'd58: quarter_sine = 11'd2025;
      7'd59: quarter_sine = 11'd2032;
      7'd60: quarter_sine = 11'd2037;
      7'd61: quarter_sine = 11'd2041;
      7'd62: quarter_sine = 11'd2045;
      7'd63: quarter_sine = 11'd2046;
      7'd64: quarter_sine = 11'd2047;
      default: quarter_sine = 11'd0;
    endcase
  endfunction
  // {PC - PS, PC + PS, PC} of index i by quarter-wave symmetry, 13, 13 and 12 bits
  function automatic logic [37:0] phasor(input logic [7:0] i);
    logic [12:0] near;
    logic [12:0] far;
    logic [12:0] sum;
    logic [12:0] dif;
    logic [12:0] cosine;
    logic [12:0] plus;
    logic [12:0] minus;
    near   = {2'b00, quarter_sine({1'b0, i[5:0]})};
    far    = {2'b00, quarter_sine(7'd64 - {1'b0, i[5:0]})};
    sum    = far + near;
    dif    = far - near;
    cosine = i[6] ? near : far;
    plus   = i[6] ? dif : sum;
    minus  = i[6] ? sum : dif;
    if (i[7] ^ i[6]) begin
      cosine = -cosine;
      minus  = -minus;
    end
    if (i[7]) begin
      plus = -plus;
    end
    return {minus, plus, cosine[11:0]};
  endfunction

  // START VALUES
  // One trial a cycle in two stages: stage 1 forms K ctr, stage 2 forms
  // F[0] = 16 K - 32 K ctr and P[0] = 16 (K ctr) ctr from the registered K ctr.
  // Two 6-bit multipliers replace a 16x12 product and the ctr^2 square; the
  // subtraction sits in stage 2, out of the slope select and first product.
  logic [5:0]         ctr_q;
  logic               init_q;
  logic [2:0]         init_trial_q;
  logic               init2_q;
  logic [2:0]         init2_trial_q;
  logic [15:0]        init_slope_q;
  logic [19:0]        init_kc_q;      // K ctr, mod 2^20
  logic [15:0]        slope_of [8];
  logic signed [15:0] init_slope;
  logic signed [19:0] init_kc;
  logic [19:0]        init_kcc;       // K ctr^2, mod 2^20
  logic [23:0]        init_phase;
  logic [23:0]        init_freq;

  assign init_slope = slope_of[init_trial_q];
  assign init_kc    = init_slope * signed'({1'b0, ctr_q});
  assign init_freq  = {{4{init_slope_q[15]}}, init_slope_q, 4'd0} - {init_kc_q[18:0], 5'd0};
  assign init_kcc   = init_kc_q * {14'd0, ctr_q};
  assign init_phase = {init_kcc, 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctr_q         <= 6'd0;
      init_q        <= 1'b0;
      init_trial_q  <= 3'd0;
      init2_q       <= 1'b0;
      init2_trial_q <= 3'd0;
      init_slope_q  <= 16'd0;
      init_kc_q     <= 20'd0;
    end else begin
      init2_q       <= init_q;
      init2_trial_q <= init_trial_q;
      init_slope_q  <= init_slope;
      init_kc_q     <= init_kc;
      if (start) begin
        ctr_q        <= ctr;
        init_q       <= 1'b1;
        init_trial_q <= 3'd0;
      end else if (init_q) begin
        init_trial_q <= init_trial_q + 3'd1;
        if (init_trial_q == 3'd7) begin
          init_q <= 1'b0;
        end
      end
    end
  end

  // SAMPLE HOLD AND CONTEXT COUNTER
  // x_rdy opens DECH_INIT_LAT cycles after start: trial t's P[0] and F[0] are
  // loaded t + 2 cycles after start and first used DECH_INIT_LAT + 1 +
  // t / FFT_LANES cycles after start (assertion a_init_order).
  logic        open_q;
  logic [6:0]  next_n_q;
  logic        hold_q;
  logic [1:0]  ctx_q;
  logic [6:0]  n_q;
  logic [23:0] x_q;           // {ui, ur}, 12 bits each
  logic        take;
  logic        ctx_end;

  assign ctx_end = hold_q && (ctx_q == CTX_LAST);
  assign x_rdy   = open_q && (!hold_q || ctx_end);
  assign take    = x_vld && x_rdy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q   <= 1'b0;
      next_n_q <= 7'd0;
      hold_q   <= 1'b0;
      ctx_q    <= 2'd0;
      n_q      <= 7'd0;
      x_q      <= 24'd0;
    end else begin
      if (start) begin
        open_q   <= 1'b0;
        next_n_q <= 7'd0;
        hold_q   <= 1'b0;
        ctx_q    <= 2'd0;
      end else if (take) begin
        open_q   <= (next_n_q != 7'd127);
        next_n_q <= next_n_q + 7'd1;
        hold_q   <= 1'b1;
        ctx_q    <= 2'd0;
        n_q      <= next_n_q;
        x_q      <= {12'(x_dat[31:16] >> 4), 12'(x_dat[15:0] >> 4)};  // x >>> 4 per component, 12 bits kept
      end else begin
        if (init_q && (init_trial_q == OPEN_AT)) begin
          open_q <= 1'b1;
        end
        if (ctx_end) begin
          hold_q <= 1'b0;
          ctx_q  <= 2'd0;
        end else if (hold_q) begin
          ctx_q <= ctx_q + 2'd1;
        end
      end
    end
  end

  // PHASE ACCUMULATORS
  // P[n+1] = P[n] + F[n], F[n+1] = F[n] + 32 K, mod 2^24
  logic [7:0] phase_idx [8];
  logic       slope_gclk;

  rim_cg u_slope_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (start),
    .test_en_i (scan_en),
    .gclk_o    (slope_gclk)
  );

  for (genvar t = 0; t < 8; t++) begin : g_trial
    logic [15:0] slope_q;
    logic [23:0] phase_q;
    logic [23:0] freq_q;
    logic        trial_init;
    logic        trial_step;
    logic        phase_gclk;

    assign trial_init = init2_q && (init2_trial_q == 3'(t));
    assign trial_step = hold_q && (ctx_q == 2'(t / FFT_LANES));

    always_ff @(posedge slope_gclk or negedge rst_n) begin
      if (!rst_n) begin
        slope_q <= 16'd0;
      end else begin
        slope_q <= slope[t];
      end
    end

    rim_cg u_phase_cg (
      .clk_i     (clk),
      .rst_ni    (rst_n),
      .en_i      (trial_init || trial_step),
      .test_en_i (scan_en),
      .gclk_o    (phase_gclk)
    );

    always_ff @(posedge phase_gclk or negedge rst_n) begin
      if (!rst_n) begin
        phase_q <= 24'd0;
        freq_q  <= 24'd0;
      end else if (trial_init) begin
        phase_q <= init_phase;
        freq_q  <= init_freq;
      end else begin
        phase_q <= phase_q + freq_q;
        freq_q  <= freq_q + {{3{slope_q[15]}}, slope_q, 5'd0};
      end
    end

    assign slope_of[t]  = slope_q;
    assign phase_idx[t] = phase_q[23:16];
  end

  // PHASOR STAGE
  // Each stage's data is clocked while the valid before it, its own valid or
  // init2_q is high. Their inputs still change in the cycle after a sample
  // (context back to 0) and as context 0 takes its start values, which
  // init2_q covers until they reach wr_dat. wr_* therefore match a free
  // running clock also while wr_vld is low.
  logic [FFT_LANES-1:0][37:0] lane_phasor;

  for (genvar l = 0; l < FFT_LANES; l++) begin : g_phasor
    assign lane_phasor[l] = phasor(phase_idx[32'(ctx_q) * FFT_LANES + l]);
  end

  logic                       ph_vld_q;
  logic [1:0]                 ph_ctx_q;
  logic [6:0]                 ph_n_q;
  logic [23:0]                ph_x_q;
  logic [FFT_LANES-1:0][37:0] ph_q;
  logic [12:0]                ph_xs_q;
  logic                       phasor_load;
  logic                       phasor_gclk;

  assign phasor_load = hold_q || ph_vld_q || init2_q;

  rim_cg u_phasor_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (phasor_load),
    .test_en_i (scan_en),
    .gclk_o    (phasor_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ph_vld_q <= 1'b0;
    end else begin
      ph_vld_q <= hold_q;
    end
  end

  always_ff @(posedge phasor_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ph_ctx_q <= 2'd0;
      ph_n_q   <= 7'd0;
      ph_x_q   <= 24'd0;
      ph_q     <= '0;
      ph_xs_q  <= 13'd0;
    end else begin
      ph_ctx_q <= ctx_q;
      ph_n_q   <= n_q;
      ph_x_q   <= x_q;
      ph_q     <= lane_phasor;
      ph_xs_q  <= 13'(signed'(x_q[11:0])) + 13'(signed'(x_q[23:12]));  // ur + ui
    end
  end

  // PRODUCT STAGE
  // Three products per lane, k1 = PC (ur + ui), k2 = ur (PC + PS) and
  // k3 = ui (PC - PS), give yr = k1 - k3 and yi = k1 - k2 exactly as the four
  // products of the specification. 13x12 bits, each below 2^23 in magnitude,
  // so 24-bit signed products are exact.
  logic signed [11:0]         x_re;
  logic signed [11:0]         x_im;
  logic signed [12:0]         x_sum;
  logic                       mul_vld_q;
  logic [1:0]                 mul_ctx_q;
  logic [6:0]                 mul_n_q;
  logic [FFT_LANES-1:0][31:0] lane_y;
  logic                       product_load;
  logic                       product_gclk;

  assign x_re  = ph_x_q[11:0];
  assign x_im  = ph_x_q[23:12];
  assign x_sum = ph_xs_q;

  assign product_load = ph_vld_q || mul_vld_q || init2_q;

  rim_cg u_product_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (product_load),
    .test_en_i (scan_en),
    .gclk_o    (product_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_vld_q <= 1'b0;
    end else begin
      mul_vld_q <= ph_vld_q;
    end
  end

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mul_ctx_q <= 2'd0;
      mul_n_q   <= 7'd0;
    end else begin
      mul_ctx_q <= ph_ctx_q;
      mul_n_q   <= ph_n_q;
    end
  end

  for (genvar l = 0; l < FFT_LANES; l++) begin : g_lane
    logic signed [11:0] cosine;
    logic signed [12:0] plus;
    logic signed [12:0] minus;
    logic        [23:0] k1_q;
    logic        [23:0] k2_q;
    logic        [23:0] k3_q;
    logic        [23:0] sum_re;
    logic        [23:0] sum_im;

    assign cosine = ph_q[l][11:0];
    assign plus   = ph_q[l][24:12];
    assign minus  = ph_q[l][37:25];

    always_ff @(posedge product_gclk or negedge rst_n) begin
      if (!rst_n) begin
        k1_q <= 24'd0;
        k2_q <= 24'd0;
        k3_q <= 24'd0;
      end else begin
        k1_q <= x_sum * cosine;
        k2_q <= x_re * plus;
        k3_q <= x_im * minus;
      end
    end

    // ROUNDING
    // |u P| < 2^23 (specification, Dechirp: |y| < 23,200), so the 24-bit
    // sums are exact and bits [23:8] hold the result.
    assign sum_re    = k1_q - k3_q + 24'd128;
    assign sum_im    = k1_q - k2_q + 24'd128;
    assign lane_y[l] = {16'(sum_im >> 8), 16'(sum_re >> 8)};
  end

  // OUTPUT
  logic                       wr_vld_q;
  logic [1:0]                 wr_ctx_q;
  logic [6:0]                 wr_n_q;
  logic [FFT_LANES-1:0][31:0] wr_dat_q;
  logic                       done_q;
  logic                       output_load;
  logic                       output_gclk;

  assign output_load = mul_vld_q || wr_vld_q || init2_q;

  rim_cg u_output_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (output_load),
    .test_en_i (scan_en),
    .gclk_o    (output_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_vld_q <= 1'b0;
      done_q   <= 1'b0;
    end else begin
      wr_vld_q <= mul_vld_q;
      done_q   <= wr_vld_q && (wr_n_q == 7'd127) && (wr_ctx_q == CTX_LAST);
    end
  end

  always_ff @(posedge output_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ctx_q <= 2'd0;
      wr_n_q   <= 7'd0;
      wr_dat_q <= '0;
    end else begin
      wr_ctx_q <= mul_ctx_q;
      wr_n_q   <= mul_n_q;
      wr_dat_q <= lane_y;
    end
  end

  assign wr_vld = wr_vld_q;
  assign wr_ctx = wr_ctx_q;
  assign wr_n   = wr_n_q;
  assign wr_dat = wr_dat_q;
  assign done   = done_q;

  // ASSERTIONS
  // A context may use only trials whose start values are already loaded;
  // pending is the first trial whose start values are not.
  logic [3:0] init_pending;

  assign init_pending = init2_q ? {1'b0, init2_trial_q} : (init_q ? 4'd0 : 4'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_init_order: assert (!hold_q || ((32'(ctx_q) + 1) * FFT_LANES <= 32'(init_pending)))
        else $error("rim_dechirp: trial read before its start value");
    end
  end

endmodule

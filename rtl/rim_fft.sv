// In-place 128-point FFT of the eight dechirped trials in four banks with peak search, run to done 1,802 cycles at four lanes and 3,593 at two (specification, FFT, Peak, FFT bank mapping).
module rim_fft
  import rim_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       dw_vld,
  input  logic [1:0]                 dw_ctx,
  input  logic [6:0]                 dw_n,
  input  logic [FFT_LANES-1:0][31:0] dw_dat,

  input  logic                       run,
  output logic                       done,
  output logic                       busy,
  output logic [2:0]                 peak_trial,
  output logic [6:0]                 peak_bin,
  output logic [16:0]                peak_mag,

  input  logic                       ext_wr_vld,
  input  logic [1:0]                 ext_wr_bank,
  input  logic [7:0]                 ext_wr_addr,
  input  logic [31:0]                ext_wr_dat,
  input  logic                       ext_rd_vld,
  input  logic [1:0]                 ext_rd_bank,
  input  logic [7:0]                 ext_rd_addr,
  output logic                       ext_rd_rvld,
  output logic [31:0]                ext_rd_dat
);

  localparam int unsigned TRIALS = 8 / FFT_BFLY;     // trials per butterfly
  localparam int unsigned SW     = $clog2(TRIALS);   // trial slot width
  localparam int unsigned STEPS  = 64 * TRIALS;      // issue cycles per stage
  localparam int unsigned LAT    = FFT_RD2WR_LAT;

  // ISSUE ORDER
  // The trial slot counts fastest, then the butterfly j, then the stage, so the
  // trials of one butterfly are interleaved. Butterfly u takes the trials with
  // t[1] = u at four lanes and every trial at two.
  typedef struct packed {
    logic          vld;
    logic [2:0]    stage;
    logic [5:0]    bfly;
    logic [SW-1:0] slot;
  } step_t;

  function automatic logic [2:0] trial_of(input logic [SW-1:0] slot, input logic unit);
    logic [2:0] wide;
    logic [2:0] t;
    wide = 3'(slot);
    t[0] = wide[0];
    t[1] = (FFT_BFLY == 2) ? unit : wide[1];
    t[2] = (FFT_BFLY == 2) ? wide[1] : wide[2];
    return t;
  endfunction

  function automatic logic [5:0] low_mask(input logic [2:0] s);
    return 6'h3f >> s;
  endfunction

  // points p = (j / h) * 2h + j % h and q = p + h, with h = 64 >> s
  function automatic logic [6:0] point_p(input logic [5:0] j, input logic [2:0] s);
    return {j & ~low_mask(s), 1'b0} | {1'b0, j & low_mask(s)};
  endfunction

  function automatic logic [6:0] point_q(input logic [5:0] j, input logic [2:0] s);
    return point_p(j, s) | (7'd64 >> s);
  endfunction

  // {bank, address} of trial t, point n
  function automatic logic [9:0] place(input logic [2:0] t, input logic [6:0] n);
    return {t[1], (^n) ^ t[0], t[2], t[0], n[6:1]};
  endfunction

  function automatic logic [6:0] bitrev7(input logic [6:0] n);
    logic [6:0] r;
    for (int i = 0; i < 7; i++) begin
      r[i] = n[6-i];
    end
    return r;
  endfunction

  // STATIC CHECKS
  // Smallest distance, in issue cycles, between the stage-s read of a point and
  // its stage-s+1 read, over every point of the issue order above.
  function automatic int unsigned turnaround_slack();
    int unsigned best;
    int unsigned h;
    int unsigned p;
    int unsigned x;
    int unsigned j_wr;
    best = STEPS;
    for (int s = 0; s < 6; s++) begin
      h = 64 >> s;
      for (int j = 0; j < 64; j++) begin
        p = (j / (h / 2)) * h + (j % (h / 2));
        for (int e = 0; e < 2; e++) begin
          x    = p + e * (h / 2);
          j_wr = (x / (2 * h)) * h + (x % h);
          if (STEPS + j * TRIALS - j_wr * TRIALS < best) begin
            best = STEPS + j * TRIALS - j_wr * TRIALS;
          end
        end
      end
    end
    return best;
  endfunction

  if (FFT_RD2WR_LAT > FFT_RD2WR_MAX) begin : g_latency_check
    $error("rim_fft: bank read to write-back latency above FFT_RD2WR_MAX");
  end

  // A slack equal to LAT would read a point on the edge that writes it.
  if (turnaround_slack() <= LAT) begin : g_hazard_check
    $error("rim_fft: stage turnaround reads a point before its write-back");
  end

  // ISSUE COUNTERS
  logic          busy_q;
  logic          iss_q;
  logic [2:0]    stage_q;
  logic [5:0]    bfly_q;
  logic [SW-1:0] slot_q;
  logic          stage_end;
  logic          peak_done;

  assign stage_end = (bfly_q == 6'd63) && (slot_q == SW'(TRIALS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      iss_q   <= 1'b0;
      stage_q <= 3'd0;
      bfly_q  <= 6'd0;
      slot_q  <= '0;
    end else begin
      if (run) begin
        busy_q  <= 1'b1;
        iss_q   <= 1'b1;
        stage_q <= 3'd0;
        bfly_q  <= 6'd0;
        slot_q  <= '0;
      end else begin
        if (peak_done) begin
          busy_q <= 1'b0;
        end
        if (iss_q) begin
          slot_q <= slot_q + SW'(1);
          if (slot_q == SW'(TRIALS - 1)) begin
            bfly_q <= bfly_q + 6'd1;
          end
          if (stage_end) begin
            stage_q <= stage_q + 3'd1;
          end
          if (stage_end && (stage_q == 3'd6)) begin
            iss_q <= 1'b0;
          end
        end
      end
    end
  end

  // CONTROL PIPELINE
  // Entry d holds the step issued d cycles ago. Operands arrive at
  // d = FFT_BANK_RD_LAT and results at d = LAT, where the places are formed again.
  step_t           iss;
  // Valid and step fields sit behind different clocks
  // verilator lint_off MULTIDRIVEN
  step_t [LAT:1]   ctl_q;
  // verilator lint_on MULTIDRIVEN
  step_t           opd;
  step_t           res;

  assign iss = {iss_q, stage_q, bfly_q, slot_q};
  assign opd = ctl_q[FFT_BANK_RD_LAT];
  assign res = ctl_q[LAT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 1; d <= LAT; d++) begin
        ctl_q[d].vld <= 1'b0;
      end
    end else begin
      ctl_q[1].vld <= iss.vld;
      for (int d = 2; d <= LAT; d++) begin
        ctl_q[d].vld <= ctl_q[d-1].vld;
      end
    end
  end

  // Step fields are read only with their valid, so they hold while no step is in flight.
  logic ctl_en;
  logic ctl_gclk;

  always_comb begin
    ctl_en = iss.vld;
    for (int d = 1; d < LAT; d++) begin
      ctl_en = ctl_en | ctl_q[d].vld;
    end
  end

  rim_cg u_ctl_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (ctl_en),
    .test_en_i (scan_en),
    .gclk_o    (ctl_gclk)
  );

  always_ff @(posedge ctl_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 1; d <= LAT; d++) begin
        ctl_q[d].stage <= '0;
        ctl_q[d].bfly  <= '0;
        ctl_q[d].slot  <= '0;
      end
    end else begin
      ctl_q[1].stage <= iss.stage;
      ctl_q[1].bfly  <= iss.bfly;
      ctl_q[1].slot  <= iss.slot;
      for (int d = 2; d <= LAT; d++) begin
        ctl_q[d].stage <= ctl_q[d-1].stage;
        ctl_q[d].bfly  <= ctl_q[d-1].bfly;
        ctl_q[d].slot  <= ctl_q[d-1].slot;
      end
    end
  end

  // PLACES
  logic [2:0] res_trial [FFT_BFLY];
  logic [9:0] iss_up    [FFT_BFLY];
  logic [9:0] iss_lo    [FFT_BFLY];
  logic [9:0] opd_up    [FFT_BFLY];
  logic [9:0] opd_lo    [FFT_BFLY];
  logic [9:0] res_up    [FFT_BFLY];
  logic [9:0] res_lo    [FFT_BFLY];

  for (genvar u = 0; u < FFT_BFLY; u++) begin : g_place
    assign iss_up[u]    = place(trial_of(iss.slot, 1'(u)), point_p(iss.bfly, iss.stage));
    assign iss_lo[u]    = place(trial_of(iss.slot, 1'(u)), point_q(iss.bfly, iss.stage));
    assign opd_up[u]    = place(trial_of(opd.slot, 1'(u)), point_p(opd.bfly, opd.stage));
    assign opd_lo[u]    = place(trial_of(opd.slot, 1'(u)), point_q(opd.bfly, opd.stage));
    assign res_trial[u] = trial_of(res.slot, 1'(u));
    assign res_up[u]    = place(res_trial[u], point_p(res.bfly, res.stage));
    assign res_lo[u]    = place(res_trial[u], point_q(res.bfly, res.stage));
  end

  // BANK READ REQUESTS
  logic [3:0]       rd_en;
  logic [3:0][7:0]  rd_addr;
  logic [3:0]       rd_vld;
  logic [3:0][31:0] rd_dat;

  always_comb begin
    rd_en   = '0;
    rd_addr = '0;
    if (iss.vld) begin
      for (int u = 0; u < FFT_BFLY; u++) begin
        rd_en[iss_up[u][9:8]]   = 1'b1;
        rd_addr[iss_up[u][9:8]] = iss_up[u][7:0];
        rd_en[iss_lo[u][9:8]]   = 1'b1;
        rd_addr[iss_lo[u][9:8]] = iss_lo[u][7:0];
      end
    end
    if (ext_rd_vld) begin
      rd_en[ext_rd_bank]   = 1'b1;
      rd_addr[ext_rd_bank] = ext_rd_addr;
    end
  end

  // OPERANDS AND TWIDDLE
  // The twiddle of stage s, butterfly j is W[(j % h) << s], the same for every trial.
  logic [FFT_BFLY-1:0][31:0] opd_a;
  logic [FFT_BFLY-1:0][31:0] opd_b;
  logic [5:0]                tw_idx;
  logic [19:0]               tw;

  for (genvar u = 0; u < FFT_BFLY; u++) begin : g_operand
    assign opd_a[u] = rd_dat[opd_up[u][9:8]];
    assign opd_b[u] = rd_dat[opd_lo[u][9:8]];
  end

  assign tw_idx = 6'((opd.bfly & low_mask(opd.stage)) << opd.stage);

  rim_fft_twiddle u_twiddle (
    .idx (tw_idx),
    .tw  (tw)
  );

  // BUTTERFLIES
  // Each butterfly stage is clocked only with a valid step, so res_a and res_b
  // hold between steps. They are read only with res.vld.
  logic [2:0]                bfly_vld;
  logic [FFT_BFLY-1:0][31:0] res_a;
  logic [FFT_BFLY-1:0][31:0] res_b;

  assign bfly_vld = {ctl_q[FFT_BANK_RD_LAT+2].vld, ctl_q[FFT_BANK_RD_LAT+1].vld, opd.vld};

  for (genvar u = 0; u < FFT_BFLY; u++) begin : g_bfly
    rim_fft_bfly u_bfly (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .step_vld (bfly_vld),
      .in_a     (opd_a[u]),
      .in_b     (opd_b[u]),
      .in_tw    (tw),
      .out_a    (res_a[u]),
      .out_b    (res_b[u])
    );
  end

  // BANK WRITE REQUESTS
  // Lane l of dechirp context c carries trial c * FFT_LANES + l.
  logic [9:0]                dw_place [FFT_LANES];
  logic [3:0]                wr_en;
  logic [3:0][7:0]           wr_addr;
  logic [3:0][31:0]          wr_dat;

  for (genvar l = 0; l < FFT_LANES; l++) begin : g_dw_place
    assign dw_place[l] = place(3'(32'(dw_ctx) * FFT_LANES + l), dw_n);
  end

  always_comb begin
    wr_en   = '0;
    wr_addr = '0;
    wr_dat  = '0;
    if (res.vld) begin
      for (int u = 0; u < FFT_BFLY; u++) begin
        wr_en[res_up[u][9:8]]   = 1'b1;
        wr_addr[res_up[u][9:8]] = res_up[u][7:0];
        wr_dat[res_up[u][9:8]]  = res_a[u];
        wr_en[res_lo[u][9:8]]   = 1'b1;
        wr_addr[res_lo[u][9:8]] = res_lo[u][7:0];
        wr_dat[res_lo[u][9:8]]  = res_b[u];
      end
    end
    if (dw_vld) begin
      for (int l = 0; l < FFT_LANES; l++) begin
        wr_en[dw_place[l][9:8]]   = 1'b1;
        wr_addr[dw_place[l][9:8]] = dw_place[l][7:0];
        wr_dat[dw_place[l][9:8]]  = dw_dat[l];
      end
    end
    if (ext_wr_vld) begin
      wr_en[ext_wr_bank]   = 1'b1;
      wr_addr[ext_wr_bank] = ext_wr_addr;
      wr_dat[ext_wr_bank]  = ext_wr_dat;
    end
  end

  // BANKS
  rim_sram_bank u_bank0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0]),
    .rd_vld  (rd_vld[0]),
    .rd_dat  (rd_dat[0]),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr[0]),
    .wr_dat  (wr_dat[0])
  );

  rim_sram_bank u_bank1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1]),
    .rd_vld  (rd_vld[1]),
    .rd_dat  (rd_dat[1]),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr[1]),
    .wr_dat  (wr_dat[1])
  );

  rim_sram_bank u_bank2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (rd_en[2]),
    .rd_addr (rd_addr[2]),
    .rd_vld  (rd_vld[2]),
    .rd_dat  (rd_dat[2]),
    .wr_en   (wr_en[2]),
    .wr_addr (wr_addr[2]),
    .wr_dat  (wr_dat[2])
  );

  rim_sram_bank u_bank3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .rd_en   (rd_en[3]),
    .rd_addr (rd_addr[3]),
    .rd_vld  (rd_vld[3]),
    .rd_dat  (rd_dat[3]),
    .wr_en   (wr_en[3]),
    .wr_addr (wr_addr[3]),
    .wr_dat  (wr_dat[3])
  );

  // EXTERNAL READ DATA
  logic [FFT_BANK_RD_LAT:1]      ext_vld_q;
  logic [FFT_BANK_RD_LAT:1][1:0] ext_bank_q;
  logic                          ext_rd_rvld_q;
  logic [31:0]                   ext_rd_dat_q;
  logic                          ext_rd_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_vld_q     <= '0;
      ext_bank_q    <= '0;
      ext_rd_rvld_q <= 1'b0;
    end else begin
      ext_vld_q[1]  <= ext_rd_vld;
      ext_bank_q[1] <= ext_rd_bank;
      for (int d = 2; d <= FFT_BANK_RD_LAT; d++) begin
        ext_vld_q[d]  <= ext_vld_q[d-1];
        ext_bank_q[d] <= ext_bank_q[d-1];
      end
      ext_rd_rvld_q <= ext_vld_q[FFT_BANK_RD_LAT];
    end
  end

  rim_cg u_ext_rd_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (ext_vld_q[FFT_BANK_RD_LAT]),
    .test_en_i (scan_en),
    .gclk_o    (ext_rd_gclk)
  );

  always_ff @(posedge ext_rd_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ext_rd_dat_q <= 32'd0;
    end else begin
      ext_rd_dat_q <= rd_dat[ext_bank_q[FFT_BANK_RD_LAT]];
    end
  end

  assign ext_rd_rvld = ext_rd_rvld_q;
  assign ext_rd_dat  = ext_rd_dat_q;

  // PEAK SEARCH
  // After the last stage position p holds bin bitrev7(p).
  logic [2*FFT_BFLY-1:0][31:0] cand_dat;
  logic [2*FFT_BFLY-1:0][9:0]  cand_key;
  logic                        cand_vld;
  logic                        cand_last;
  logic [9:0]                  peak_key;

  assign cand_vld  = res.vld && (res.stage == 3'd6);
  assign cand_last = (res.bfly == 6'd63) && (res.slot == SW'(TRIALS - 1));

  for (genvar u = 0; u < FFT_BFLY; u++) begin : g_cand
    assign cand_dat[2*u]   = res_a[u];
    assign cand_dat[2*u+1] = res_b[u];
    assign cand_key[2*u]   = {res_trial[u], bitrev7(point_p(res.bfly, res.stage))};
    assign cand_key[2*u+1] = {res_trial[u], bitrev7(point_q(res.bfly, res.stage))};
  end

  rim_fft_peak u_peak (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clr      (run),
    .in_vld   (cand_vld),
    .in_last  (cand_last),
    .in_dat   (cand_dat),
    .in_key   (cand_key),
    .done     (peak_done),
    .peak_key (peak_key),
    .peak_mag (peak_mag)
  );

  assign done       = peak_done;
  assign busy       = busy_q;
  assign peak_trial = peak_key[9:7];
  assign peak_bin   = peak_key[6:0];

  // ASSERTIONS
  // The dechirp and external ports share the bank ports with the stages, and
  // operands must arrive with the bank's own read valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_run_idle: assert (!(run && busy_q))
        else $error("rim_fft: run while busy");
      a_dw_idle: assert (!(dw_vld && busy_q))
        else $error("rim_fft: dechirp write while busy");
      a_ext_idle: assert (!((ext_rd_vld || ext_wr_vld) && busy_q))
        else $error("rim_fft: external access while busy");
      a_dw_ext: assert (!(dw_vld && ext_wr_vld))
        else $error("rim_fft: dechirp and external write together");
      a_opd_vld: assert (!opd.vld || (rd_vld[opd_up[0][9:8]] && rd_vld[opd_lo[0][9:8]]))
        else $error("rim_fft: operand without bank read valid");
      a_ext_vld: assert (!ext_vld_q[FFT_BANK_RD_LAT] || rd_vld[ext_bank_q[FFT_BANK_RD_LAT]])
        else $error("rim_fft: external read data without bank read valid");
    end
  end

endmodule

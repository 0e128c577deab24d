// Engine sequencer: runs one job's dechirp, FFT, window, phase, Newton, synthesis, fit and subtraction passes, eng_done at most W_MAX cycles after job_ack (specification: Estimation, Engine schedule).
module rim_eng
  import rim_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // JOB
  input  logic                   job_vld,
  output logic                   job_ack,
  input  logic                   job_set,
  input  logic [8:0]             job_start,
  input  logic [8:0]             job_end,
  input  logic [1:0]             job_ref,
  input  logic [7:0][15:0]       job_slope,
  output logic                   eng_done,
  output logic [15:0]            eng_cycles,

  // WEST RAW PORT
  output logic                   west_req_vld,
  output logic                   west_req_we,
  output logic                   west_req_set,
  output logic [8:0]             west_req_addr,
  output logic [63:0]            west_req_wdat,
  input  logic                   west_req_rdy,
  input  logic                   west_rsp_vld,
  input  logic [63:0]            west_rsp_dat,
  input  logic                   west_busy,

  // EAST RAW PORT
  output logic                   east_req_vld,
  output logic                   east_req_we,
  output logic                   east_req_set,
  output logic [8:0]             east_req_addr,
  output logic [63:0]            east_req_wdat,
  input  logic                   east_req_rdy,
  input  logic                   east_rsp_vld,
  input  logic [63:0]            east_rsp_dat,
  input  logic                   east_busy,

  // DECHIRP
  output logic                   dech_start,
  output logic [5:0]             dech_ctr,
  output logic [7:0][15:0]       dech_slope,
  output logic                   dech_x_vld,
  input  logic                   dech_x_rdy,
  output logic [31:0]            dech_x_dat,
  input  logic                   dech_done,

  // FFT
  output logic                   fft_run,
  input  logic                   fft_done,
  input  logic                   fft_busy,
  input  logic [2:0]             fft_peak_trial,
  input  logic [6:0]             fft_peak_bin,
  output logic                   fft_ext_wr_vld,
  output logic [1:0]             fft_ext_wr_bank,
  output logic [7:0]             fft_ext_wr_addr,
  output logic [31:0]            fft_ext_wr_dat,
  output logic                   fft_ext_rd_vld,
  output logic [1:0]             fft_ext_rd_bank,
  output logic [7:0]             fft_ext_rd_addr,
  input  logic                   fft_ext_rd_rvld,
  input  logic [31:0]            fft_ext_rd_dat,

  // CORDIC
  output logic                   cor_in_vld,
  output logic                   cor_in_mode,
  output logic [15:0]            cor_in_x,
  output logic [15:0]            cor_in_y,
  output logic [15:0]            cor_in_phase,
  output logic [CORDIC_TAGW-1:0] cor_in_tag,
  input  logic                   cor_out_vld,
  input  logic [15:0]            cor_out_theta,
  input  logic [15:0]            cor_out_x,
  input  logic [15:0]            cor_out_y,
  input  logic [CORDIC_TAGW-1:0] cor_out_tag,

  // NEWTON
  output logic                   nwt_start,
  output logic [8:0]             nwt_seg_start,
  output logic [8:0]             nwt_seg_end,
  output logic [6:0]             nwt_peak_bin,
  output logic [15:0]            nwt_slope,
  input  logic                   nwt_win_vld,
  input  logic [8:0]             nwt_win_start,
  input  logic [1:0]             nwt_win_len,
  output logic                   nwt_c0_vld,
  output logic [15:0]            nwt_c0_theta,
  input  logic                   nwt_th_rdy,
  output logic                   nwt_th_vld,
  output logic [15:0]            nwt_th_dat,
  input  logic                   nwt_fin_vld,
  input  logic [31:0]            nwt_phi_s,
  input  logic [31:0]            nwt_dphi_s,
  input  logic [31:0]            nwt_ddphi,

  // NCO
  output logic                   nco_load,
  output logic [31:0]            nco_phi,
  output logic [31:0]            nco_dphi,
  output logic [31:0]            nco_ddphi,
  output logic                   nco_step,
  input  logic [15:0]            nco_phase,

  // CMAC
  output logic                   cmac_clr,
  output logic [2:0]             cmac_fit_log2,
  output logic                   cmac_op_vld,
  output logic                   cmac_op_sub,
  output logic [1:0]             cmac_op_ch,
  output logic [31:0]            cmac_op_x,
  output logic [31:0]            cmac_op_s,
  output logic                   cmac_amp,
  input  logic                   cmac_amp_done,
  input  logic                   cmac_res_vld,
  input  logic [1:0]             cmac_res_ch,
  input  logic [31:0]            cmac_res_dat
);

  // SIZES
  localparam int unsigned RSP_HALVES = 2 * ENG_RSP_DEPTH;
  localparam int unsigned RSP_PW     = $clog2(RSP_HALVES);
  localparam int unsigned RSP_CW     = $clog2(RSP_HALVES + 1);
  localparam int unsigned WQ_PW      = $clog2(ENG_WR_DEPTH);
  localparam int unsigned WQ_CW      = $clog2(ENG_WR_DEPTH + 1);
  localparam int unsigned SQ_PW      = $clog2(ENG_S_DEPTH);
  localparam int unsigned SQ_CW      = $clog2(ENG_S_DEPTH + 1);
  localparam int unsigned AMP_W      = $clog2(CMAC_LAT + 2);
  localparam int unsigned BSY_W      = $clog2(ENG_BUSY_GUARD + 1);

  typedef enum logic [3:0] {
    PH_IDLE   = 4'd0,
    PH_DECH   = 4'd1,
    PH_FFT    = 4'd2,
    PH_WIN    = 4'd3,
    PH_EXTR   = 4'd4,
    PH_NEWTON = 4'd5,
    PH_FIT    = 4'd6,
    PH_AMP    = 4'd7,
    PH_SUB    = 4'd8,
    PH_FLUSH  = 4'd9
  } phase_e;

  // read segments of one raw port, issued in this order
  typedef enum logic [2:0] {
    SEG_NONE = 3'd0,
    SEG_DECH = 3'd1,
    SEG_EXTR = 3'd2,
    SEG_FIT  = 3'd3,
    SEG_SUB  = 3'd4
  } seg_e;

  // DECLARATIONS
  phase_e                  phase_q;
  phase_e                  phase_d;
  logic                    take;
  logic                    taken_q;     // job_ack, dechirp start, fit window derivation
  logic                    est_phase;   // synthesis, fit and subtraction phases
  logic                    ctx_clk;

  logic                    job_set_q;
  logic [8:0]              job_start_q;
  logic [8:0]              job_end_q;
  logic [1:0]              job_ref_q;
  logic [7:0][15:0]        job_slope_q;
  logic [7:0]              len_q;       // L, 8 to 128

  logic [2:0]              fit_log2_d;
  logic [7:0]              fit_span_d;
  logic [6:0]              fit_off_d;
  logic [2:0]              fit_log2_q;
  logic [6:0]              fit_off_q;   // fs - start
  logic [8:0]              fit_start_q; // fs
  logic [7:0]              fit_span;    // F

  logic                    win_known_q;
  logic [8:0]              win_start_q;
  logic [1:0]              win_len_q;
  logic [5:0]              win_n;       // N

  logic [15:0]             cyc_q;
  logic                    eng_done_q;
  logic                    fft_run_q;
  logic                    nwt_start_q;
  logic                    cmac_clr_q;
  logic                    cmac_amp_q;

  // raw ports, index 0 west, 1 east
  logic [1:0]              rdy_in;
  logic [1:0]              rsp_vld_in;
  logic [1:0]              busy_in;
  logic [63:0]             rsp_dat_in [2];
  logic [ENG_RDY_WIN-2:0]  rdy_hist_q [2];
  logic [1:0]              allow;
  logic [1:0]              is_ref;
  logic [1:0]              wr_go;
  logic [1:0]              rd_go;

  seg_e                    rd_seg_q   [2];
  logic [8:0]              rd_addr_q  [2];
  logic [7:0]              rd_left_q  [2];
  logic [1:0]              seg_load;
  seg_e                    seg_next   [2];
  logic [8:0]              seg_base   [2];
  logic [7:0]              seg_cnt    [2];

  logic [1:0]              req_vld_q;
  logic [1:0]              req_we_q;
  logic [8:0]              req_addr_q [2];

  // pointers and counts in 32-bit halves
  logic [31:0]             rsp_word    [2][RSP_HALVES];
  logic [RSP_PW-1:0]       rsp_wp_q    [2];
  logic [RSP_PW-1:0]       rsp_rp_q    [2];
  logic [RSP_CW-1:0]       rsp_cnt_q   [2];
  logic [RSP_CW-1:0]       rsp_alloc_q [2];
  logic [1:0]              rsp_half;
  logic [RSP_CW-1:0]       rsp_step    [2];
  logic [1:0]              rsp_pop;
  logic [1:0]              rsp_avail;
  logic [63:0]             rsp_head    [2];

  logic [31:0]             wq_word    [2][ENG_WR_DEPTH][2];
  logic [WQ_PW-1:0]        wq_wp_q    [2];
  logic [WQ_PW-1:0]        wq_rp_q    [2];
  logic [WQ_CW-1:0]        wq_cnt_q   [2];
  logic [WQ_CW-1:0]        wq_alloc_q [2];
  logic [1:0]              wq_push;
  logic [WQ_PW-1:0]        wq_sent_q  [2];  // word on eng_req_wdat
  logic [8:0]              wr_addr_q  [2];
  logic [1:0]              wr_fin_q;

  // reference channel
  logic                    ref_port;
  logic                    ref_avail;
  logic [31:0]             ref_x;

  // dechirp feed
  logic [7:0]              x_n_q;
  logic                    x_real_q;    // x_n_q < L
  logic                    x_vld;
  logic                    x_take;
  logic                    feed_pop;

  // phase extraction
  logic                    extr_go;
  logic [5:0]              extr_in_q;
  logic [5:0]              extr_out_q;
  logic                    extr_wr;
  logic                    extr_last;

  // Newton passes
  logic [1:0]              th_pass_q;
  logic                    th_busy_q;
  logic                    th_start;
  logic [4:0]              th_rd_addr_q;
  logic [5:0]              th_rd_left_q;
  logic                    th_rd_go;
  logic [5:0]              th_rx_q;
  logic                    th_vld;
  logic                    fin;

  // synthesis
  logic                    synth_run_q;
  logic [6:0]              synth_idx_q;
  logic                    synth_wr;
  logic [7:0]              wr_tick_q;

  // s[n] reads
  logic                    s_sub_q;
  logic [6:0]              s_addr_q;
  logic [7:0]              s_left_q;
  logic                    s_go;
  logic [31:0]             s_word    [ENG_S_DEPTH];
  logic [SQ_PW-1:0]        s_wp_q;
  logic [SQ_PW-1:0]        s_rp_q;
  logic [SQ_CW-1:0]        s_cnt_q;
  logic [SQ_CW-1:0]        s_alloc_q;
  logic                    s_push;

  // channel operations
  logic                    seq_act_q;
  logic [1:0]              seq_ch_q;
  logic [7:0]              smp_cnt_q;
  logic [7:0]              smp_need;
  logic                    seq_room;
  logic                    seq_start;
  logic                    seq_emit;
  logic                    seq_pop;
  logic [1:0]              emit_ch;
  logic [31:0]             emit_x;
  logic [AMP_W-1:0]        amp_wait_q;

  // completion
  logic [BSY_W-1:0]        flush_wait_q;
  logic                    flush_low_q;
  logic                    flush_end;

  // PORT MAPPING
  assign rdy_in        = {east_req_rdy, west_req_rdy};
  assign rsp_vld_in    = {east_rsp_vld, west_rsp_vld};
  assign busy_in       = {east_busy, west_busy};
  assign rsp_dat_in[0] = west_rsp_dat;
  assign rsp_dat_in[1] = east_rsp_dat;

  // JOB CONTEXT
  // Loaded once per job, so the 157 context flops run on a gated clock.
  assign take = (phase_q == PH_IDLE) && job_vld;

  rim_cg u_cg_ctx (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (take),
    .test_en_i (scan_en),
    .gclk_o    (ctx_clk)
  );

  always_ff @(posedge ctx_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_set_q   <= 1'b0;
      job_start_q <= '0;
      job_end_q   <= '0;
      job_ref_q   <= '0;
      job_slope_q <= '0;
      len_q       <= '0;
    end else begin
      job_set_q   <= job_set;
      job_start_q <= job_start;
      job_end_q   <= job_end;
      job_ref_q   <= job_ref;
      job_slope_q <= job_slope;
      len_q       <= 8'(job_end - job_start + 9'd1);
    end
  end

  // FIT WINDOW
  always_comb begin
    fit_log2_d = 3'd3;
    for (int b = 4; b < 8; b++) begin
      if (len_q[b]) begin
        fit_log2_d = 3'(b);
      end
    end
    fit_span_d = 8'd1 << fit_log2_d;
    fit_off_d  = 7'((len_q - fit_span_d) >> 1);
  end

  assign fit_span = 8'd1 << fit_log2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_log2_q  <= 3'd3;
      fit_off_q   <= '0;
      fit_start_q <= '0;
    end else if (taken_q) begin
      fit_log2_q  <= fit_log2_d;
      fit_off_q   <= fit_off_d;
      fit_start_q <= job_start_q + 9'(fit_off_d);
    end
  end

  // PHASE SEQUENCE
  assign est_phase = (phase_q == PH_FIT) || (phase_q == PH_AMP) || (phase_q == PH_SUB);
  assign fin       = (phase_q == PH_NEWTON) && nwt_fin_vld;

  always_comb begin
    phase_d = phase_q;
    unique case (phase_q)
      PH_IDLE: begin
        if (take) begin
          phase_d = PH_DECH;
        end
      end
      PH_DECH: begin
        if (dech_done) begin
          phase_d = PH_FFT;
        end
      end
      PH_FFT: begin
        if (fft_done) begin
          phase_d = PH_WIN;
        end
      end
      PH_WIN: begin
        if (nwt_win_vld) begin
          phase_d = PH_EXTR;
        end
      end
      PH_EXTR: begin
        if (extr_last) begin
          phase_d = PH_NEWTON;
        end
      end
      PH_NEWTON: begin
        if (nwt_fin_vld) begin
          phase_d = PH_FIT;
        end
      end
      PH_FIT: begin
        if (!seq_act_q && (smp_cnt_q == fit_span)) begin
          phase_d = PH_AMP;
        end
      end
      PH_AMP: begin
        if (cmac_amp_done) begin
          phase_d = PH_SUB;
        end
      end
      PH_SUB: begin
        if (!seq_act_q && (smp_cnt_q == len_q) && (&wr_fin_q)) begin
          phase_d = PH_FLUSH;
        end
      end
      PH_FLUSH: begin
        if (flush_end) begin
          phase_d = PH_IDLE;
        end
      end
      default: begin
        phase_d = PH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q      <= PH_IDLE;
      taken_q      <= 1'b0;
      fft_run_q    <= 1'b0;
      nwt_start_q  <= 1'b0;
      cmac_clr_q   <= 1'b0;
      eng_done_q   <= 1'b0;
    end else begin
      phase_q      <= phase_d;
      taken_q      <= take;
      fft_run_q    <= (phase_q == PH_DECH) && dech_done;
      nwt_start_q  <= (phase_q == PH_FFT) && fft_done;
      cmac_clr_q   <= fin;
      eng_done_q   <= (phase_q == PH_FLUSH) && flush_end;
    end
  end

  // CYCLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cyc_q <= '0;
    end else if (take) begin
      cyc_q <= '0;
    end else if ((phase_q != PH_IDLE) && (cyc_q != 16'hFFFF)) begin
      cyc_q <= cyc_q + 16'd1;
    end
  end

  // WINDOW
  always_comb begin
    unique case (win_len_q)
      2'd0:    win_n = 6'd8;
      2'd1:    win_n = 6'd16;
      2'd2:    win_n = 6'd32;
      default: win_n = 6'd24;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_known_q <= 1'b0;
      win_start_q <= '0;
      win_len_q   <= '0;
    end else if (take) begin
      win_known_q <= 1'b0;
    end else if ((phase_q == PH_WIN) && nwt_win_vld) begin
      win_known_q <= 1'b1;
      win_start_q <= nwt_win_start;
      win_len_q   <= nwt_win_len;
    end
  end

  // RAW PORT REQUESTS
  // The top adds ENG_RAW_PIPE stages each way, so only the last ENG_RDY_WIN
  // eng_req_rdy samples seen here still cover a request at the raw port.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      allow[p]  = rdy_in[p] || (|rdy_hist_q[p]);
      is_ref[p] = (job_ref_q[1] == 1'(p));
      wr_go[p]  = (wq_cnt_q[p] != '0) && allow[p];
      rsp_half[p] = is_ref[p] && ((rd_seg_q[p] == SEG_DECH) || (rd_seg_q[p] == SEG_EXTR));
      rsp_step[p] = rsp_half[p] ? RSP_CW'(1) : RSP_CW'(2);
      rd_go[p]  = !wr_go[p] && allow[p] && (rd_left_q[p] != '0) &&
                  (rsp_alloc_q[p] <= (RSP_CW'(RSP_HALVES) - rsp_step[p]));
    end
  end

  // next read segment: dechirp and phase reads on the reference port only
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      seg_load[p] = 1'b0;
      seg_next[p] = rd_seg_q[p];
      seg_base[p] = job_start_q;
      seg_cnt[p]  = len_q;
      if ((phase_q != PH_IDLE) && !taken_q && (rd_left_q[p] == '0)) begin
        unique case (rd_seg_q[p])
          SEG_NONE: begin
            seg_load[p] = 1'b1;
            if (is_ref[p]) begin
              seg_next[p] = SEG_DECH;
            end else begin
              seg_next[p] = SEG_FIT;
              seg_base[p] = fit_start_q;
              seg_cnt[p]  = fit_span;
            end
          end
          SEG_DECH: begin
            if (win_known_q) begin
              seg_load[p] = 1'b1;
              seg_next[p] = SEG_EXTR;
              seg_base[p] = win_start_q;
              seg_cnt[p]  = 8'(win_n);
            end
          end
          SEG_EXTR: begin
            seg_load[p] = (rsp_alloc_q[p] == '0);
            seg_next[p] = SEG_FIT;
            seg_base[p] = fit_start_q;
            seg_cnt[p]  = fit_span;
          end
          SEG_FIT: begin
            seg_load[p] = 1'b1;
            seg_next[p] = SEG_SUB;
          end
          default: begin
            seg_load[p] = 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        rdy_hist_q[p] <= '0;
        rd_seg_q[p]   <= SEG_SUB;
        rd_addr_q[p]  <= '0;
        rd_left_q[p]  <= '0;
        req_vld_q[p]  <= 1'b0;
        req_we_q[p]   <= 1'b0;
        req_addr_q[p] <= '0;
        wq_sent_q[p]  <= '0;
        wr_addr_q[p]  <= '0;
        wr_fin_q[p]   <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        rdy_hist_q[p] <= (ENG_RDY_WIN - 1)'({rdy_hist_q[p], rdy_in[p]});

        if (take) begin
          rd_seg_q[p]  <= SEG_NONE;
          rd_left_q[p] <= '0;
        end else if (seg_load[p]) begin
          rd_seg_q[p]  <= seg_next[p];
          rd_addr_q[p] <= seg_base[p];
          rd_left_q[p] <= seg_cnt[p];
        end else if (rd_go[p]) begin
          rd_addr_q[p] <= rd_addr_q[p] + 9'd1;
          rd_left_q[p] <= rd_left_q[p] - 8'd1;
        end

        req_vld_q[p] <= wr_go[p] || rd_go[p];
        if (wr_go[p] || rd_go[p]) begin
          req_we_q[p]   <= wr_go[p];
          req_addr_q[p] <= wr_go[p] ? wr_addr_q[p] : rd_addr_q[p];
        end
        if (wr_go[p]) begin
          wq_sent_q[p] <= wq_rp_q[p];
        end

        if (take) begin
          wr_addr_q[p] <= job_start;
          wr_fin_q[p]  <= 1'b0;
        end else if (wr_go[p]) begin
          wr_addr_q[p] <= wr_addr_q[p] + 9'd1;
          if (wr_addr_q[p] == job_end_q) begin
            wr_fin_q[p] <= 1'b1;
          end
        end
      end
    end
  end

  // RAW READ DATA
  // Dechirp and phase reads keep only the reference half, two per word, so
  // the reference port buffers twice as many of them. The buffer is empty
  // when the reference port moves on to full words (fit segment load).
  function automatic logic [RSP_PW-1:0] rsp_next(input logic [RSP_PW-1:0] ptr, input logic [RSP_CW-1:0] step);
    logic [RSP_PW:0] sum;
    sum = {1'b0, ptr} + (RSP_PW + 1)'(step);
    if (sum >= (RSP_PW + 1)'(RSP_HALVES)) begin
      sum = sum - (RSP_PW + 1)'(RSP_HALVES);
    end
    return sum[RSP_PW-1:0];
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rsp_head[p]  = {rsp_word[p][{rsp_rp_q[p][RSP_PW-1:1], 1'b1}], rsp_word[p][{rsp_rp_q[p][RSP_PW-1:1], 1'b0}]};
      rsp_avail[p] = (rsp_cnt_q[p] != '0);
    end
    rsp_pop[0] = (seq_act_q && (seq_ch_q == 2'd1)) || (is_ref[0] && (feed_pop || extr_go));
    rsp_pop[1] = seq_pop || (is_ref[1] && (feed_pop || extr_go));
  end

  assign ref_port  = job_ref_q[1];
  assign ref_avail = rsp_avail[ref_port];
  assign ref_x     = rsp_rp_q[ref_port][0] ? rsp_head[ref_port][63:32] : rsp_head[ref_port][31:0];

  // one gated half-word register per slot, written only when a response lands in it
  for (genvar p = 0; p < 2; p++) begin : g_rsp
    for (genvar i = 0; i < RSP_HALVES; i++) begin : g_half
      logic        wen;
      logic        gclk;
      logic [31:0] word_q;

      assign wen = rsp_vld_in[p] && (rsp_half[p] ? (rsp_wp_q[p] == RSP_PW'(i)) :
                                                   (rsp_wp_q[p][RSP_PW-1:1] == (RSP_PW - 1)'(i / 2)));

      rim_cg u_cg (
        .clk_i     (clk),
        .rst_ni    (rst_n),
        .en_i      (wen),
        .test_en_i (scan_en),
        .gclk_o    (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= '0;
        end else if (rsp_half[p]) begin
          word_q <= job_ref_q[0] ? rsp_dat_in[p][63:32] : rsp_dat_in[p][31:0];
        end else begin
          word_q <= rsp_dat_in[p][32 * (i % 2) +: 32];
        end
      end

      assign rsp_word[p][i] = word_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        rsp_wp_q[p]    <= '0;
        rsp_rp_q[p]    <= '0;
        rsp_cnt_q[p]   <= '0;
        rsp_alloc_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (seg_load[p] && (seg_next[p] == SEG_FIT)) begin
          rsp_wp_q[p] <= '0;
          rsp_rp_q[p] <= '0;
        end else begin
          if (rsp_vld_in[p]) begin
            rsp_wp_q[p] <= rsp_next(rsp_wp_q[p], rsp_step[p]);
          end
          if (rsp_pop[p]) begin
            rsp_rp_q[p] <= rsp_next(rsp_rp_q[p], rsp_step[p]);
          end
        end

        rsp_cnt_q[p]   <= rsp_cnt_q[p] + (rsp_vld_in[p] ? rsp_step[p] : '0) - (rsp_pop[p] ? rsp_step[p] : '0);
        rsp_alloc_q[p] <= rsp_alloc_q[p] + (rd_go[p] ? rsp_step[p] : '0) - (rsp_pop[p] ? rsp_step[p] : '0);
      end
    end
  end

  // DECHIRP FEED
  // rim_dechirp registers x_dat on take. Samples n >= L are zeros and need no
  // read; nothing is offered in the start cycle, which rim_dechirp ignores.
  assign x_vld    = (phase_q == PH_DECH) && !taken_q && !x_n_q[7] && (!x_real_q || ref_avail);
  assign x_take   = x_vld && dech_x_rdy;
  assign feed_pop = x_take && x_real_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_n_q    <= '0;
      x_real_q <= 1'b0;
    end else if (take) begin
      x_n_q    <= '0;
      x_real_q <= 1'b1;
    end else if (x_take) begin
      x_n_q    <= x_n_q + 8'd1;
      x_real_q <= ((x_n_q + 8'd1) < len_q);
    end
  end

  // PHASE EXTRACTION AND SYNTHESIS
  assign extr_go   = (phase_q == PH_EXTR) && (extr_in_q < win_n) && ref_avail;
  assign extr_wr   = (phase_q == PH_EXTR) && cor_out_vld;
  assign extr_last = extr_wr && (extr_out_q == (win_n - 6'd1));
  assign synth_wr  = est_phase && cor_out_vld;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extr_in_q   <= '0;
      extr_out_q  <= '0;
      synth_run_q <= 1'b0;
      synth_idx_q <= '0;
      wr_tick_q   <= '0;
    end else begin
      if (take) begin
        extr_in_q  <= '0;
        extr_out_q <= '0;
      end else begin
        if (extr_go) begin
          extr_in_q <= extr_in_q + 6'd1;
        end
        if (extr_wr) begin
          extr_out_q <= extr_out_q + 6'd1;
        end
      end

      if (fin) begin
        synth_run_q <= 1'b1;
        synth_idx_q <= '0;
      end else if (synth_run_q) begin
        synth_idx_q <= synth_idx_q + 7'd1;
        if ({1'b0, synth_idx_q} == (len_q - 8'd1)) begin
          synth_run_q <= 1'b0;
        end
      end

      // Counts s[n] writes, then cycles once all L are written, so that
      // wr_tick_q > a + ENG_BANK_GUARD means address a is safe to read.
      if (fin) begin
        wr_tick_q <= '0;
      end else if (synth_wr) begin
        wr_tick_q <= wr_tick_q + 8'd1;
      end else if (est_phase && (wr_tick_q >= len_q) && (wr_tick_q != 8'hFF)) begin
        wr_tick_q <= wr_tick_q + 8'd1;
      end
    end
  end

  // NEWTON PASSES
  // The next pass is started no earlier than the cycle after the last theta
  // of a pass left on th_vld, so a th_rdy that rim_newton drops in response to
  // that theta is not taken for a new pass.
  assign th_start = (phase_q == PH_NEWTON) && !th_busy_q && nwt_th_rdy &&
                    (th_pass_q < 2'(ENG_NEWTON_PASSES));
  assign th_rd_go = (th_rd_left_q != '0);
  assign th_vld   = (phase_q == PH_NEWTON) && fft_ext_rd_rvld;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      th_pass_q    <= '0;
      th_busy_q    <= 1'b0;
      th_rd_addr_q <= '0;
      th_rd_left_q <= '0;
      th_rx_q      <= '0;
    end else begin
      if (take) begin
        th_pass_q <= '0;
      end else if (th_start) begin
        th_pass_q <= th_pass_q + 2'd1;
      end

      if (th_start) begin
        th_busy_q    <= 1'b1;
        th_rd_addr_q <= '0;
        th_rd_left_q <= win_n;
        th_rx_q      <= '0;
      end else begin
        if (th_rd_go) begin
          th_rd_addr_q <= th_rd_addr_q + 5'd1;
          th_rd_left_q <= th_rd_left_q - 6'd1;
        end
        if (th_vld) begin
          th_rx_q <= th_rx_q + 6'd1;
          if (th_rx_q == (win_n - 6'd1)) begin
            th_busy_q <= 1'b0;
          end
        end
      end
    end
  end

  // S[N] READS
  assign s_go = est_phase && (s_left_q != '0) && (s_alloc_q < SQ_CW'(ENG_S_DEPTH)) &&
                (wr_tick_q > ({1'b0, s_addr_q} + 8'(ENG_BANK_GUARD)));
  assign s_push = est_phase && fft_ext_rd_rvld;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_sub_q   <= 1'b0;
      s_addr_q  <= '0;
      s_left_q  <= '0;
      s_wp_q    <= '0;
      s_rp_q    <= '0;
      s_cnt_q   <= '0;
      s_alloc_q <= '0;
    end else begin
      if (fin) begin
        s_sub_q  <= 1'b0;
        s_addr_q <= fit_off_q;
        s_left_q <= fit_span;
      end else if (s_go) begin
        s_addr_q <= s_addr_q + 7'd1;
        s_left_q <= s_left_q - 8'd1;
      end else if (est_phase && (s_left_q == '0) && !s_sub_q) begin
        s_sub_q  <= 1'b1;
        s_addr_q <= '0;
        s_left_q <= len_q;
      end

      if (s_push) begin
        s_wp_q <= (s_wp_q == SQ_PW'(ENG_S_DEPTH - 1)) ? '0 : s_wp_q + 1'b1;
      end
      if (seq_pop) begin
        s_rp_q <= (s_rp_q == SQ_PW'(ENG_S_DEPTH - 1)) ? '0 : s_rp_q + 1'b1;
      end
      s_cnt_q   <= s_cnt_q + SQ_CW'(s_push) - SQ_CW'(seq_pop);
      s_alloc_q <= s_alloc_q + SQ_CW'(s_go) - SQ_CW'(seq_pop);
    end
  end

  for (genvar e = 0; e < ENG_S_DEPTH; e++) begin : g_s
    logic        gclk;
    logic [31:0] word_q;

    rim_cg u_cg (
      .clk_i     (clk),
      .rst_ni    (rst_n),
      .en_i      (s_push && (s_wp_q == SQ_PW'(e))),
      .test_en_i (scan_en),
      .gclk_o    (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= fft_ext_rd_dat;
      end
    end

    assign s_word[e] = word_q;
  end

  // CHANNEL OPERATIONS
  // Four operations per sample, channels 0 to 3 in order. A sample starts on
  // the west word and s[n]; channel 2 waits for the east word, so the two
  // ports stall independently. The west word pops with channel 1, the east
  // word and s[n] with channel 3. Subtraction also needs a free residual word
  // on both ports, since cmac results cannot be held back.
  assign smp_need  = (phase_q == PH_FIT) ? fit_span : len_q;
  assign seq_room  = (phase_q == PH_FIT) ||
                     ((wq_alloc_q[0] < WQ_CW'(ENG_WR_DEPTH)) && (wq_alloc_q[1] < WQ_CW'(ENG_WR_DEPTH)));
  assign seq_start = ((phase_q == PH_FIT) || (phase_q == PH_SUB)) && !seq_act_q &&
                     (smp_cnt_q < smp_need) && rsp_avail[0] && (s_cnt_q != '0) && seq_room;
  assign seq_emit  = seq_start || (seq_act_q && (!seq_ch_q[1] || rsp_avail[1]));
  assign seq_pop   = seq_act_q && (seq_ch_q == 2'd3) && rsp_avail[1];
  assign emit_ch   = seq_act_q ? seq_ch_q : 2'd0;

  always_comb begin
    unique case (emit_ch)
      2'd0:    emit_x = rsp_head[0][31:0];
      2'd1:    emit_x = rsp_head[0][63:32];
      2'd2:    emit_x = rsp_head[1][31:0];
      default: emit_x = rsp_head[1][63:32];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_act_q  <= 1'b0;
      seq_ch_q   <= '0;
      smp_cnt_q  <= '0;
      amp_wait_q <= '0;
      cmac_amp_q <= 1'b0;
    end else begin
      if (seq_start) begin
        seq_act_q <= 1'b1;
        seq_ch_q  <= 2'd1;
      end else if (seq_emit) begin
        seq_ch_q <= seq_ch_q + 2'd1;
        if (seq_ch_q == 2'd3) begin
          seq_act_q <= 1'b0;
        end
      end

      if (fin || ((phase_q == PH_AMP) && cmac_amp_done)) begin
        smp_cnt_q <= '0;
      end else if (seq_start) begin
        smp_cnt_q <= smp_cnt_q + 8'd1;
      end

      // amp goes out CMAC_LAT + 2 cycles after the last accumulation
      if (phase_d == PH_AMP && phase_q == PH_FIT) begin
        amp_wait_q <= AMP_W'(CMAC_LAT);
      end else if (amp_wait_q != '0) begin
        amp_wait_q <= amp_wait_q - 1'b1;
      end
      cmac_amp_q <= (phase_q == PH_AMP) && (amp_wait_q == AMP_W'(1));
    end
  end

  // RESIDUAL WORDS
  // The result of channel 2p fills the low half of port p's open word, that
  // of channel 2p+1 the high half and closes it. eng_req_wdat reads the word
  // last sent, whose credit is already back: no result can reach that word
  // until CMAC_LAT cycles after a new sample starts.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      wq_push[p] = cmac_res_vld && (cmac_res_ch[1] == 1'(p)) && cmac_res_ch[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        wq_wp_q[p]    <= '0;
        wq_rp_q[p]    <= '0;
        wq_cnt_q[p]   <= '0;
        wq_alloc_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (wq_push[p]) begin
          wq_wp_q[p] <= (wq_wp_q[p] == WQ_PW'(ENG_WR_DEPTH - 1)) ? '0 : wq_wp_q[p] + 1'b1;
        end
        if (wr_go[p]) begin
          wq_rp_q[p] <= (wq_rp_q[p] == WQ_PW'(ENG_WR_DEPTH - 1)) ? '0 : wq_rp_q[p] + 1'b1;
        end
        wq_cnt_q[p]   <= wq_cnt_q[p] + WQ_CW'(wq_push[p]) - WQ_CW'(wr_go[p]);
        wq_alloc_q[p] <= wq_alloc_q[p] + WQ_CW'(seq_start && (phase_q == PH_SUB)) - WQ_CW'(wr_go[p]);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_wq
    for (genvar e = 0; e < ENG_WR_DEPTH; e++) begin : g_word
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic        gclk;
        logic [31:0] word_q;

        rim_cg u_cg (
          .clk_i     (clk),
          .rst_ni    (rst_n),
          .en_i      (cmac_res_vld && (cmac_res_ch == 2'(2 * p + h)) && (wq_wp_q[p] == WQ_PW'(e))),
          .test_en_i (scan_en),
          .gclk_o    (gclk)
        );

        always_ff @(posedge gclk or negedge rst_n) begin
          if (!rst_n) begin
            word_q <= '0;
          end else begin
            word_q <= cmac_res_dat;
          end
        end

        assign wq_word[p][e][h] = word_q;
      end
    end
  end

  // COMPLETION
  // The last write reaches the raw port's busy flag and comes back only after
  // ENG_BUSY_GUARD cycles; from then on both flags must read low twice.
  assign flush_end = (flush_wait_q == '0) && (busy_in == 2'b00) && flush_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_wait_q <= '0;
      flush_low_q  <= 1'b0;
    end else if (phase_q != PH_FLUSH) begin
      flush_wait_q <= BSY_W'(ENG_BUSY_GUARD);
      flush_low_q  <= 1'b0;
    end else if (flush_wait_q != '0) begin
      flush_wait_q <= flush_wait_q - 1'b1;
    end else begin
      flush_low_q <= (busy_in == 2'b00);
    end
  end

  // OUTPUTS
  assign job_ack        = taken_q;
  assign eng_done       = eng_done_q;
  assign eng_cycles     = cyc_q;

  assign west_req_vld   = req_vld_q[0];
  assign west_req_we    = req_we_q[0];
  assign west_req_set   = job_set_q;
  assign west_req_addr  = req_addr_q[0];
  assign west_req_wdat  = {wq_word[0][wq_sent_q[0]][1], wq_word[0][wq_sent_q[0]][0]};
  assign east_req_vld   = req_vld_q[1];
  assign east_req_we    = req_we_q[1];
  assign east_req_set   = job_set_q;
  assign east_req_addr  = req_addr_q[1];
  assign east_req_wdat  = {wq_word[1][wq_sent_q[1]][1], wq_word[1][wq_sent_q[1]][0]};

  assign dech_start     = taken_q;
  assign dech_ctr       = 6'((len_q - 8'd1) >> 1);
  assign dech_slope     = job_slope_q;
  assign dech_x_vld     = x_vld;
  assign dech_x_dat     = x_real_q ? ref_x : 32'd0;

  assign fft_run        = fft_run_q;
  // theta to bank 0 at i, s[n] to bank 1 at n - start, both from the CORDIC output registers
  assign fft_ext_wr_vld  = extr_wr || synth_wr;
  assign fft_ext_wr_bank = {1'b0, est_phase};
  assign fft_ext_wr_addr = cor_out_tag[7:0];
  assign fft_ext_wr_dat  = est_phase ? {cor_out_y, cor_out_x} : {16'd0, cor_out_theta};
  assign fft_ext_rd_vld  = th_rd_go || s_go;
  assign fft_ext_rd_bank = {1'b0, est_phase};
  assign fft_ext_rd_addr = est_phase ? {1'b0, s_addr_q} : {3'd0, th_rd_addr_q};

  assign cor_in_vld     = extr_go || synth_run_q;
  assign cor_in_mode    = synth_run_q;
  assign cor_in_x       = ref_x[15:0];
  assign cor_in_y       = ref_x[31:16];
  assign cor_in_phase   = nco_phase;
  assign cor_in_tag     = synth_run_q ? CORDIC_TAGW'(synth_idx_q) : CORDIC_TAGW'(extr_in_q);

  // peak_trial and peak_bin hold from fft done until the next run
  assign nwt_start      = nwt_start_q;
  assign nwt_seg_start  = job_start_q;
  assign nwt_seg_end    = job_end_q;
  assign nwt_peak_bin   = fft_peak_bin;
  assign nwt_slope      = job_slope_q[fft_peak_trial];
  assign nwt_c0_vld     = extr_wr && (cor_out_tag == CORDIC_TAGW'(win_n >> 1));
  assign nwt_c0_theta   = cor_out_theta;
  assign nwt_th_vld     = th_vld;
  assign nwt_th_dat     = fft_ext_rd_dat[15:0];

  // NCO start values pass straight from rim_newton, loaded with fin_vld
  assign nco_load       = fin;
  assign nco_phi        = nwt_phi_s;
  assign nco_dphi       = nwt_dphi_s;
  assign nco_ddphi      = nwt_ddphi;
  assign nco_step       = synth_run_q;

  assign cmac_clr       = cmac_clr_q;
  assign cmac_fit_log2  = fit_log2_q;
  assign cmac_op_vld    = seq_emit;
  assign cmac_op_sub    = (phase_q == PH_SUB);
  assign cmac_op_ch     = emit_ch;
  assign cmac_op_x      = emit_x;
  assign cmac_op_s      = s_word[s_rp_q];
  assign cmac_amp       = cmac_amp_q;

  // ASSERTIONS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      a_w_max: assert ((phase_q == PH_IDLE) || (cyc_q < 16'(W_MAX)))
        else $error("rim_eng: job exceeds W_MAX cycles");
      a_job_len: assert (!take || ((job_end >= job_start) &&
                                   ((job_end - job_start) >= 9'(L_MIN - 1)) &&
                                   ((job_end - job_start) <= 9'(SEG_LEN - 1))))
        else $error("rim_eng: job length outside 8..128");
      a_res_sub: assert (!cmac_res_vld || (phase_q == PH_SUB))
        else $error("rim_eng: cmac result outside the subtraction pass");
      a_cor_out: assert (!cor_out_vld || (phase_q == PH_EXTR) || est_phase)
        else $error("rim_eng: CORDIC output outside phase extraction and synthesis");
      a_ext_idle: assert (!(fft_ext_wr_vld || fft_ext_rd_vld) || !fft_busy)
        else $error("rim_eng: bank access while the FFT runs");
      a_ext_rvld: assert (!fft_ext_rd_rvld || (phase_q == PH_NEWTON) || est_phase)
        else $error("rim_eng: bank read data without a read");
      a_fin: assert (!nwt_fin_vld || ((phase_q == PH_NEWTON) && !th_busy_q &&
                                      (th_pass_q == 2'(ENG_NEWTON_PASSES))))
        else $error("rim_eng: fin_vld before the third Newton pass ended");
      a_rsp_west: assert (!rsp_vld_in[0] || (rsp_alloc_q[0] != rsp_cnt_q[0]))
        else $error("rim_eng: west response without a read");
      a_rsp_east: assert (!rsp_vld_in[1] || (rsp_alloc_q[1] != rsp_cnt_q[1]))
        else $error("rim_eng: east response without a read");
    end
  end

endmodule

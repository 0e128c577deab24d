// Stream sequencer: framing, strobe, drain schedule, burst merge, fill classes, candidate outcome, job acceptance and status; res_vld DRAIN_LEAD cycles after a drain issue (specification, Stream timing and Detection).
module rim_seq
  import rim_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // SAMPLE AND RESIDUAL VALID PINS
  input  logic                      smp_vld,
  output logic                      res_vld,

  // CONFIGURATION AND STATUS (rim_ring)
  input  cfg_t                      cfg,
  output logic [N_STATUS-1:0][15:0] status,

  // DETECTOR CONFIGURATION (both raw ports)
  output logic [7:0]                thr_on,
  output logic [7:0]                thr_off,
  output logic [15:0]               floor_min,
  output logic [2:0]                floor_shift,

  // DETECTION (raw port 0 west, 1 east; channel c in bit c)
  input  logic [1:0]                det_vld,
  input  logic [3:0]                det_burst,
  input  logic [3:0][16:0]          det_avg,

  // FILL, DRAIN AND BLANKING (both raw ports)
  output logic [7:0]                fill_mask,
  output logic [7:0]                fill_zero,
  output logic                      drain_vld,
  output logic                      drain_set,
  output logic [8:0]                drain_addr,
  output logic                      blank_vld,
  output logic                      blank_set,
  output logic [8:0]                blank_start,
  output logic [8:0]                blank_end,

  // JOB (rim_eng)
  output logic                      job_vld,
  input  logic                      job_ack,
  output logic                      job_set,
  output logic [8:0]                job_start,
  output logic [8:0]                job_end,
  output logic [1:0]                job_ref,
  output logic [7:0][15:0]          job_slope,
  input  logic                      eng_done,
  input  logic [15:0]               eng_cycles
);

  localparam logic [1:0] C_IDLE = 2'd0;   // no merged burst yet in this chirp
  localparam logic [1:0] C_OPEN = 2'd1;   // candidate run in progress
  localparam logic [1:0] C_WAIT = 2'd2;   // candidate closed, waiting for its ready cycle
  localparam logic [1:0] C_DONE = 2'd3;   // candidate handed to the engine or blanked

  // INPUT REGISTER
  logic smp_vld_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_vld_q <= 1'b0;
    end else begin
      smp_vld_q <= smp_vld;
    end
  end

  // TIME
  logic [TIME_W-1:0] time_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= '0;
    end else begin
      time_q <= time_q + 1'b1;
    end
  end

  // FRAMING
  // Same rules and registers as the framing of rim_rawport.
  logic [8:0]        cnt_q;       // samples of the open chirp, 0: none open
  logic [6:0]        gap_q;       // cycles since the last valid sample, saturating
  logic [11:0]       since_q;     // cycles since the last accepted sample 0, saturating
  logic              have_q;
  logic              acc_q;
  logic              set_q;       // raw set of the open accepted chirp
  logic              nset_q;      // raw set of the next accepted chirp
  logic [2:0]        slot_q;      // valid samples since reset, mod 8
  logic [TIME_W-1:0] due_q;       // time of the first drain decision of the open accepted chirp
  logic [11:0]       age_q;       // cycles since sample 0 of the open accepted chirp, saturating
  logic              first;
  logic              accept0;
  logic              new_chirp;   // sample 0 of an accepted chirp
  logic              early;       // sample 0 of a chirp that is not accepted
  logic              store;       // sample of an accepted chirp
  logic              short_close;
  logic              full_close;  // sample 511 of an accepted chirp
  logic              acc_close;   // an accepted chirp closes

  always_comb begin
    first       = (cnt_q == 9'd0);
    accept0     = !have_q || (since_q >= INTERVAL[11:0]);
    new_chirp   = smp_vld_q && first && accept0;
    early       = smp_vld_q && first && !accept0;
    store       = smp_vld_q && (first ? accept0 : acc_q);
    short_close = !smp_vld_q && (cnt_q != 9'd0) && (gap_q == GAP_MAX[6:0]);
    full_close  = store && (cnt_q == 9'd511);
    acc_close   = full_close || (short_close && acc_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_q   <= 9'd0;
      gap_q   <= GAP_SAT[6:0];
      since_q <= INTERVAL[11:0];
      have_q  <= 1'b0;
      acc_q   <= 1'b0;
      set_q   <= 1'b0;
      nset_q  <= 1'b0;
      slot_q  <= 3'd0;
      due_q   <= '0;
      age_q   <= 12'd0;
    end else begin
      if (smp_vld_q) begin
        cnt_q  <= cnt_q + 9'd1;
        gap_q  <= 7'd1;
        slot_q <= slot_q + 3'd1;
      end else begin
        if (short_close) begin
          cnt_q <= 9'd0;
        end
        if (gap_q != GAP_SAT[6:0]) begin
          gap_q <= gap_q + 7'd1;
        end
      end
      if (smp_vld_q && first) begin
        acc_q <= accept0;
      end
      if (new_chirp) begin
        since_q <= 12'd1;
        have_q  <= 1'b1;
        set_q   <= nset_q;
        nset_q  <= !nset_q;
        due_q   <= time_q + TIME_W'(DRAIN_START);
        age_q   <= 12'd1;
      end else begin
        if (since_q != INTERVAL[11:0]) begin
          since_q <= since_q + 12'd1;
        end
        if (age_q != 12'hFFF) begin
          age_q <= age_q + 12'd1;
        end
      end
    end
  end

  // STROBE
  // Samples 1 to 3 choose the rotation; later samples are checked against
  // the slot that the rotation gives. exp_q is the slot of the next sample.
  logic [1:0]  rot_q;
  logic        s1_5_q;
  logic        s1_6_q;
  logic        s2_11_q;
  logic        s2_12_q;
  logic [11:0] exp_q;
  logic [1:0]  rot_d;
  logic [1:0]  off_inc;
  logic [3:0]  rot_hit;
  logic        s3_17;
  logic        s3_18;
  logic [2:0]  step;

  always_comb begin
    s3_17      = (age_q == 12'd17);
    s3_18      = (age_q == 12'd18);
    rot_hit[0] = s1_5_q && s2_11_q && s3_17;
    rot_hit[1] = s1_6_q && s2_12_q && s3_18;
    rot_hit[2] = s1_6_q && s2_12_q && s3_17;
    rot_hit[3] = s1_6_q && s2_11_q && s3_17;
    rot_d      = rot_hit[1] ? 2'd1 : rot_hit[2] ? 2'd2 : rot_hit[3] ? 2'd3 : 2'd0;
    step       = (cnt_q[1:0] == (2'd0 - rot_q)) ? 3'd5 : 3'd6;
    off_inc    = 2'd0;
    if (store && (cnt_q == 9'd3) && (rot_hit == 4'd0)) begin
      off_inc = 2'({1'b0, !s1_5_q}) + 2'({1'b0, !s2_11_q}) + 2'({1'b0, !s3_17});
    end else if (store && (cnt_q >= 9'd4)) begin
      off_inc = {1'b0, (age_q != exp_q)};
    end else if (short_close && acc_q && (cnt_q == 9'd2)) begin
      off_inc = {1'b0, !s1_5_q};
    end else if (short_close && acc_q && (cnt_q == 9'd3)) begin
      off_inc = 2'({1'b0, !s1_5_q}) + 2'({1'b0, !s2_11_q});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_q   <= 2'd0;
      s1_5_q  <= 1'b0;
      s1_6_q  <= 1'b0;
      s2_11_q <= 1'b0;
      s2_12_q <= 1'b0;
      exp_q   <= 12'd0;
    end else if (new_chirp) begin
      rot_q <= 2'd0;
    end else if (store) begin
      if (cnt_q == 9'd1) begin
        s1_5_q <= (age_q == 12'd5);
        s1_6_q <= (age_q == 12'd6);
      end
      if (cnt_q == 9'd2) begin
        s2_11_q <= (age_q == 12'd11);
        s2_12_q <= (age_q == 12'd12);
      end
      if (cnt_q == 9'd3) begin
        rot_q <= rot_d;
        exp_q <= 12'd23;
      end
      if (cnt_q >= 9'd4) begin
        exp_q <= exp_q + {9'd0, step};
      end
    end
  end

  // ACTIVE CONFIGURATION
  // Copied from cfg in the cycle the sample 0 of an accepted chirp leaves the input register.
  cfg_t act_q;
  logic act_gclk;

  rim_cg u_act_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (new_chirp),
    .test_en_i (scan_en),
    .gclk_o    (act_gclk)
  );

  // Reset to zero: every accepted chirp loads it at its sample 0 before any use.
  always_ff @(posedge act_gclk or negedge rst_n) begin
    if (!rst_n) begin
      act_q <= '0;
    end else begin
      act_q <= cfg;
    end
  end

  assign thr_on      = act_q.thr_on;
  assign thr_off     = act_q.thr_off;
  assign floor_min   = act_q.floor_min;
  assign floor_shift = act_q.floor_shift;

  // SAMPLE TAGS
  // Delayed to meet each sample's detection result from the raw ports.
  logic [SEQ_DET_LAT-1:0]      tag_vld_q;
  logic [SEQ_DET_LAT-1:0]      tag_first_q;
  logic [SEQ_DET_LAT-1:0][2:0] tag_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_vld_q   <= '0;
      tag_first_q <= '0;
      tag_slot_q  <= '0;
    end else begin
      tag_vld_q   <= {tag_vld_q[SEQ_DET_LAT-2:0], store};
      tag_first_q <= {tag_first_q[SEQ_DET_LAT-2:0], first};
      tag_slot_q  <= {tag_slot_q[SEQ_DET_LAT-2:0], slot_q};
    end
  end

  // DETECTION REGISTERS
  logic [1:0]       dv_q;
  logic             det_gclk;
  logic [3:0]       db_q;
  logic [3:0][16:0] da_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dv_q <= 2'd0;
    end else begin
      dv_q <= det_vld;
    end
  end

  // The results are read only under dv, so they load on the tag one stage
  // earlier. It equals det_vld (a_det_align) and is local, while det_vld
  // comes from the raw ports across the strip.
  rim_cg u_det_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (tag_vld_q[SEQ_DET_LAT-2]),
    .test_en_i (scan_en),
    .gclk_o    (det_gclk)
  );

  always_ff @(posedge det_gclk or negedge rst_n) begin
    if (!rst_n) begin
      db_q <= 4'd0;
      da_q <= '0;
    end else begin
      db_q <= det_burst;
      da_q <= det_avg;
    end
  end

  // MERGE
  logic             dv;
  logic             dfirst;
  logic [2:0]       dslot;
  logic [8:0]       dn_q;         // index of the next detection result
  logic             run_q;        // merged burst at the previous sample
  logic [3:0]       pb_q;         // per-channel burst at the previous sample
  logic [6:0]       hm_q;         // history, newest first: merged burst
  logic [6:0]       hz_q;         // zero as a candidate sample past start + 127
  logic [6:0]       hc_q;         // candidate closed before the sample
  logic [6:0]       hv_q;         // valid
  logic [2:0]       hslot_q;      // slot of the newest sample in the history
  (* fsm_encoding = "none" *) logic [1:0] cst_q; // candidate state; encoding kept for the rtl check
  logic             lat_q;        // the open run is a later merged burst
  logic [7:0]       rl_q;         // candidate run position, saturating
  logic [8:0]       cand_start_q; // start = n_a - DET_START
  logic [8:0]       cand_ist_q;   // istart = n_a - INTF_ONSET, or start when n_a = DET_START
  logic [8:0]       cand_end_q;   // end = n_b
  logic             cand_new_q;   // candidate started in the previous cycle
  logic [8:0]       cur;
  logic             mrg;
  logic             prev_run;
  logic [3:0]       prev_pb;
  logic [1:0]       cst_base;
  logic             rise;
  logic             fall;
  logic             cont;
  logic             cur_z;
  logic             cur_c;
  logic             is_last;
  logic             end_short;    // short close of an accepted chirp
  logic [1:0]       cst_d;
  logic             lat_d;
  logic [7:0]       rl_d;
  logic [8:0]       cstart_d;
  logic [8:0]       cist_d;
  logic [8:0]       cend_d;
  logic             pk_init;      // first sample of the candidate run
  logic             pk_upd;       // later sample of the candidate run
  logic             cand_new;
  logic             later_close;
  logic             closed_end;
  logic [3:0]       on_evt;
  logic             fire;

  always_comb begin
    dv        = tag_vld_q[SEQ_DET_LAT-1];
    dfirst    = tag_first_q[SEQ_DET_LAT-1];
    dslot     = tag_slot_q[SEQ_DET_LAT-1];
    end_short = short_close && acc_q;
    cur       = dfirst ? 9'd0 : dn_q;
    mrg       = |db_q;
    prev_run  = !dfirst && run_q;
    prev_pb   = dfirst ? 4'd0 : pb_q;
    cst_base  = dfirst ? C_IDLE : cst_q;
    rise      = mrg && !prev_run;
    fall      = !mrg && prev_run;
    cont      = mrg && prev_run;
    is_last   = (cur == 9'd511);
    // A candidate sample LONG_KEEP - DET_START or more after the run start lies at start + LONG_KEEP or later.
    cur_z     = cont && (cst_base == C_OPEN) && (rl_q >= 8'(LONG_KEEP - DET_START - 1));
    cur_c     = (cst_base == C_WAIT) || (cst_base == C_DONE) || (fall && (cst_base == C_OPEN));
    on_evt    = dv ? (db_q & ~prev_pb) : 4'd0;
  end

  always_comb begin
    cst_d       = cst_q;
    lat_d       = lat_q;
    rl_d        = rl_q;
    cstart_d    = cand_start_q;
    cist_d      = cand_ist_q;
    cend_d      = cand_end_q;
    pk_init     = 1'b0;
    pk_upd      = 1'b0;
    cand_new    = 1'b0;
    later_close = 1'b0;
    closed_end  = 1'b0;
    if (dv) begin
      cst_d = cst_base;
      lat_d = !dfirst && lat_q;
      if (rise) begin
        if (cst_base == C_IDLE) begin
          cst_d    = C_OPEN;
          cstart_d = cur - 9'(DET_START);
          // A burst already present when detection starts keeps its first samples.
          cist_d   = (cur == 9'(DET_START)) ? cur - 9'(DET_START) : cur - 9'(INTF_ONSET);
          rl_d     = 8'd0;
          pk_init  = 1'b1;
          cand_new = 1'b1;
        end else begin
          lat_d = 1'b1;
        end
      end else if (cont) begin
        if (cst_base == C_OPEN) begin
          if (rl_q != 8'hFF) begin
            rl_d = rl_q + 8'd1;
          end
          pk_upd = 1'b1;
        end
      end else if (fall) begin
        if (cst_base == C_OPEN) begin
          cst_d  = C_WAIT;
          cend_d = cur - 9'd1;
        end
        if (lat_d) begin
          lat_d       = 1'b0;
          later_close = 1'b1;
        end
      end
      if (is_last && mrg) begin
        closed_end = 1'b1;
        if (cst_d == C_OPEN) begin
          cst_d  = C_WAIT;
          cend_d = cur;
        end
        if (lat_d) begin
          lat_d       = 1'b0;
          later_close = 1'b1;
        end
      end
    end else if (end_short && run_q) begin
      closed_end = 1'b1;
      if (cst_q == C_OPEN) begin
        cst_d  = C_WAIT;
        cend_d = dn_q - 9'd1;
      end
      if (lat_q) begin
        lat_d       = 1'b0;
        later_close = 1'b1;
      end
    end
    if (fire) begin
      cst_d = C_DONE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_q         <= 9'd0;
      run_q        <= 1'b0;
      pb_q         <= 4'd0;
      hm_q         <= 7'd0;
      hz_q         <= 7'd0;
      hc_q         <= 7'd0;
      hv_q         <= 7'd0;
      hslot_q      <= 3'd0;
      cst_q        <= C_IDLE;
      lat_q        <= 1'b0;
      rl_q         <= 8'd0;
      cand_start_q <= 9'd0;
      cand_ist_q   <= 9'd0;
      cand_end_q   <= 9'd0;
      cand_new_q   <= 1'b0;
    end else begin
      if (dv) begin
        dn_q    <= cur + 9'd1;
        run_q   <= mrg;
        pb_q    <= db_q;
        hm_q    <= dfirst ? {6'd0, mrg}   : {hm_q[5:0], mrg};
        hz_q    <= dfirst ? {6'd0, cur_z} : {hz_q[5:0], cur_z};
        hc_q    <= dfirst ? {6'd0, cur_c} : {hc_q[5:0], cur_c};
        hv_q    <= dfirst ? 7'd1          : {hv_q[5:0], 1'b1};
        hslot_q <= dslot;
      end
      cst_q        <= cst_d;
      lat_q        <= lat_d;
      rl_q         <= rl_d;
      cand_start_q <= cstart_d;
      cand_ist_q   <= cist_d;
      cand_end_q   <= cend_d;
      cand_new_q   <= cand_new;
    end
  end

  // FILL REQUESTS
  // Window of eight samples, newest at position 0. Sample n is requested with
  // the detection of n + 7; the chirp end requests every sample still waiting.
  logic [7:0] wm;
  logic [7:0] wz;
  logic [7:0] wc;
  logic [7:0] want;
  logic [7:0] pos_zero;
  logic [2:0] wslot;
  logic [7:0] any_m;
  logic [7:0] mask_d;
  logic [7:0] zero_d;

  always_comb begin
    want = 8'd0;
    if (dv) begin
      wm    = {hm_q, mrg};
      wz    = {hz_q, cur_z};
      wc    = {hc_q, cur_c};
      wslot = dslot;
      if (is_last) begin
        want = 8'hFF;
      end else if (!dfirst && hv_q[6]) begin
        want = 8'h80;
      end
    end else begin
      wm    = {1'b0, hm_q};
      wz    = {1'b0, hz_q};
      wc    = {1'b0, hc_q};
      wslot = hslot_q;
      if (end_short) begin
        want = {1'b0, hv_q};
      end
    end
    for (int p = 0; p < 8; p++) begin
      any_m[p]    = |(wm & ((8'd2 << p) - 8'd1));
      pos_zero[p] = wz[p] || (wc[p] && any_m[p]);
    end
    mask_d = 8'd0;
    zero_d = 8'd0;
    for (int p = 0; p < 8; p++) begin
      mask_d[3'(wslot - p[2:0])] = want[p];
      zero_d[3'(wslot - p[2:0])] = want[p] && pos_zero[p];
    end
  end

  logic [7:0] fill_mask_q;
  logic [7:0] fill_zero_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_mask_q <= 8'd0;
      fill_zero_q <= 8'd0;
    end else begin
      fill_mask_q <= mask_d;
      fill_zero_q <= zero_d;
    end
  end

  assign fill_mask = fill_mask_q;
  assign fill_zero = fill_zero_q;

  // READY MARKERS
  // T_r is READY_DELAY cycles after the arrival of sample end + 7, after the
  // arrival of sample 511, or after the short close, whichever applies first.
  // Markers are taken from the input register and decided TR_DELAY cycles
  // later, one cycle before T_r, so the job and blanking registers rise at T_r.
  logic [TR_DELAY-1:0] mk_end_q;   // arrival of sample end + 7
  logic [TR_DELAY-1:0] mk_full_q;  // arrival of sample 511
  logic [TR_DELAY-1:0] mk_short_q; // short close
  logic                mk_end;

  always_comb begin
    mk_end = store && (cst_q == C_WAIT) && ({1'b0, cnt_q} == ({1'b0, cand_end_q} + 10'(DET_START)));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mk_end_q   <= '0;
      mk_full_q  <= '0;
      mk_short_q <= '0;
    end else begin
      mk_end_q   <= {mk_end_q[TR_DELAY-2:0], mk_end};
      mk_full_q  <= {mk_full_q[TR_DELAY-2:0], full_close};
      mk_short_q <= {mk_short_q[TR_DELAY-2:0], end_short};
    end
  end

  // REFERENCE CHANNEL
  // The channel with the largest peak is the one that holds the largest avg
  // of the run; on equal values the lowest index wins, within a sample and
  // across samples. The largest avg of each sample is registered first.
  logic [16:0] smax;
  logic [1:0]  sref;
  logic [16:0] m01;
  logic [16:0] m23;
  logic [1:0]  c01;
  logic [1:0]  c23;
  logic [16:0] smax_q;
  logic [1:0]  sref_q;
  logic        pk_init_q;
  logic        pk_upd_q;
  logic [16:0] pk_q;           // largest avg of the candidate run so far
  logic [1:0]  ref_q;

  always_comb begin
    c01  = (da_q[1] > da_q[0]) ? 2'd1 : 2'd0;
    m01  = (da_q[1] > da_q[0]) ? da_q[1] : da_q[0];
    c23  = (da_q[3] > da_q[2]) ? 2'd3 : 2'd2;
    m23  = (da_q[3] > da_q[2]) ? da_q[3] : da_q[2];
    sref = (m23 > m01) ? c23 : c01;
    smax = (m23 > m01) ? m23 : m01;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smax_q    <= 17'd0;
      sref_q    <= 2'd0;
      pk_init_q <= 1'b0;
      pk_upd_q  <= 1'b0;
      pk_q      <= 17'd0;
      ref_q     <= 2'd0;
    end else begin
      smax_q    <= smax;
      sref_q    <= sref;
      pk_init_q <= pk_init;
      pk_upd_q  <= pk_upd;
      if (pk_init_q || (pk_upd_q && (smax_q > pk_q))) begin
        pk_q  <= smax_q;
        ref_q <= sref_q;
      end else if (pk_upd_q && (smax_q == pk_q) && (sref_q < ref_q)) begin
        ref_q <= sref_q;
      end
    end
  end

  // CANDIDATE RANGES
  // Registered one cycle after the candidate registers, so the decision finds
  // them ready: iend = max(istart, end - INTF_TAIL), Li and the long blanking end.
  logic [8:0]  iend_q;
  logic [9:0]  li_q;
  logic [8:0]  long_end_q;
  logic [8:0]  iend;
  logic [9:0]  keep_end;

  always_comb begin
    iend     = ((cand_end_q >= 9'(INTF_TAIL)) && ((cand_end_q - 9'(INTF_TAIL)) > cand_ist_q))
               ? (cand_end_q - 9'(INTF_TAIL)) : cand_ist_q;
    keep_end = {1'b0, cand_start_q} + 10'(LONG_KEEP - 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iend_q     <= 9'd0;
      li_q       <= 10'd0;
      long_end_q <= 9'd0;
    end else begin
      iend_q     <= iend;
      li_q       <= {1'b0, iend} - {1'b0, cand_ist_q} + 10'd1;
      long_end_q <= (keep_end < {1'b0, cand_end_q}) ? keep_end[8:0] : cand_end_q;
    end
  end

  // OUTCOME AND ACCEPTANCE
  // At cycle t = T_r - 1, with rem_q = max(R - t, 0) and age_q = t - S_N - 1:
  // T_s - T_r = max(rem_q - 1, 0) and D - T_r = slot(istart) + LATENCY - DRAIN_LEAD - 2 - age_q.
  logic [13:0] rem_q;
  logic [13:0] rhs_q;          // slot(istart) + LATENCY - DRAIN_LEAD - 2 - W_MAX
  logic [13:0] rem_dec;
  logic        is_long;
  logic        is_short;
  logic        fits;
  logic        slot_free;
  logic        take;
  logic        overrun;
  logic        job_vld_q;
  logic [11:0] ist_slot;

  always_comb begin
    fire      = (cst_q == C_WAIT) && (mk_end_q[TR_DELAY-1]
                || (mk_full_q[TR_DELAY-1] && (cand_end_q >= 9'(CHIRP_LEN - DET_START)))
                || mk_short_q[TR_DELAY-1]);
    rem_dec   = (rem_q == 14'd0) ? 14'd0 : rem_q - 14'd1;
    is_long   = (li_q > 10'(SEG_LEN));
    is_short  = (li_q < 10'(L_MIN));
    fits      = ({1'b0, rem_dec} + {3'd0, age_q}) <= {1'b0, rhs_q};
    slot_free = !job_vld_q || job_ack;
    take      = fire && !is_long && !is_short && slot_free && fits;
    overrun   = fire && !is_long && !is_short && !take;
    ist_slot  = ({5'd0, cand_ist_q[8:2]} << 4) + ({5'd0, cand_ist_q[8:2]} << 2)
                + ({5'd0, cand_ist_q[8:2]} << 1) + {5'd0, cand_ist_q[8:2]}
                + {7'd0, ROT_OFF[rot_q][cand_ist_q[1:0]]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem_q <= 14'd0;
      rhs_q <= 14'd0;
    end else begin
      rem_q <= take ? (rem_dec + 14'(W_MAX)) : rem_dec;
      if (cand_new_q) begin
        rhs_q <= {2'd0, ist_slot} + 14'(LATENCY - DRAIN_LEAD - 2 - W_MAX);
      end
    end
  end

  // JOB SLOT
  logic       job_gclk;
  logic       job_set_q;
  logic [8:0] job_start_q;
  logic [8:0] job_end_q;
  logic [1:0] job_ref_q;
  logic [7:0][15:0] job_slope_q;

  rim_cg u_job_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (take),
    .test_en_i (scan_en),
    .gclk_o    (job_gclk)
  );

  always_ff @(posedge job_gclk or negedge rst_n) begin
    if (!rst_n) begin
      job_set_q   <= 1'b0;
      job_start_q <= 9'd0;
      job_end_q   <= 9'd0;
      job_ref_q   <= 2'd0;
      job_slope_q <= '0;
    end else begin
      job_set_q   <= set_q;
      job_start_q <= cand_ist_q;
      job_end_q   <= iend_q;
      job_ref_q   <= ref_q;
      job_slope_q <= act_q.slope;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_vld_q <= 1'b0;
    end else begin
      job_vld_q <= take || (job_vld_q && !job_ack);
    end
  end

  assign job_vld   = job_vld_q;
  assign job_set   = job_set_q;
  assign job_start = job_start_q;
  assign job_end   = job_end_q;
  assign job_ref   = job_ref_q;
  assign job_slope = job_slope_q;

  // BLANKING JOB
  logic       blank_vld_q;
  logic       blank_set_q;
  logic [8:0] blank_start_q;
  logic [8:0] blank_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_vld_q   <= 1'b0;
      blank_set_q   <= 1'b0;
      blank_start_q <= 9'd0;
      blank_end_q   <= 9'd0;
    end else begin
      blank_vld_q <= fire && !take;
      if (fire) begin
        blank_set_q   <= set_q;
        blank_start_q <= cand_start_q;
        blank_end_q   <= is_long ? long_end_q : cand_end_q;
      end
    end
  end

  assign blank_vld   = blank_vld_q;
  assign blank_set   = blank_set_q;
  assign blank_start = blank_start_q;
  assign blank_end   = blank_end_q;

  // DRAIN DESCRIPTORS
  // Accepted chirps wait here from their close to their first drain read.
  logic [1:0]             dq_vld_q;
  logic [1:0][TIME_W-1:0] dq_due_q;
  logic [1:0][1:0]        dq_rot_q;
  logic [1:0][8:0]        dq_last_q;
  logic [1:0]             dq_set_q;
  logic                   drain_go;

  always_comb begin
    drain_go = dq_vld_q[0] && (time_q == dq_due_q[0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_vld_q  <= 2'd0;
      dq_due_q  <= '0;
      dq_rot_q  <= '0;
      dq_last_q <= '0;
      dq_set_q  <= 2'd0;
    end else begin
      if (drain_go) begin
        dq_vld_q[0]  <= dq_vld_q[1];
        dq_due_q[0]  <= dq_due_q[1];
        dq_rot_q[0]  <= dq_rot_q[1];
        dq_last_q[0] <= dq_last_q[1];
        dq_set_q[0]  <= dq_set_q[1];
        dq_vld_q[1]  <= 1'b0;
      end
      if (acc_close) begin
        if (!dq_vld_q[0] || (drain_go && !dq_vld_q[1])) begin
          dq_vld_q[0]  <= 1'b1;
          dq_due_q[0]  <= due_q;
          dq_rot_q[0]  <= rot_q;
          dq_last_q[0] <= full_close ? 9'd511 : (cnt_q - 9'd1);
          dq_set_q[0]  <= set_q;
        end else begin
          dq_vld_q[1]  <= 1'b1;
          dq_due_q[1]  <= due_q;
          dq_rot_q[1]  <= rot_q;
          dq_last_q[1] <= full_close ? 9'd511 : (cnt_q - 9'd1);
          dq_set_q[1]  <= set_q;
        end
      end
    end
  end

  // DRAIN SCHEDULE
  // One read per slot: slot(k + 1) - slot(k) is 5 at the rotation's short gap, else 6.
  logic                       dr_act_q;
  logic [8:0]                 dr_k_q;
  logic [8:0]                 dr_last_q;
  logic [1:0]                 dr_rot_q;
  logic                       dr_set_q;
  logic [2:0]                 dr_cd_q;
  logic                       dr_fire;
  logic [8:0]                 iss_k;
  logic                       iss_set;
  logic [8:0]                 iss_last;
  logic [1:0]                 iss_rot;
  logic [2:0]                 iss_step;
  logic [DRAIN_PAD:0]         drn_vld_q;
  logic [DRAIN_PAD:0]         drn_set_q;
  logic [DRAIN_PAD:0][8:0]    drn_addr_q;
  logic [DRAIN_LEAD-DRAIN_PAD-1:0] rv_q;

  always_comb begin
    dr_fire  = drain_go || (dr_act_q && (dr_cd_q == 3'd0));
    iss_k    = drain_go ? 9'd0 : dr_k_q;
    iss_set  = drain_go ? dq_set_q[0] : dr_set_q;
    iss_last = drain_go ? dq_last_q[0] : dr_last_q;
    iss_rot  = drain_go ? dq_rot_q[0] : dr_rot_q;
    iss_step = (iss_k[1:0] == (2'd0 - iss_rot)) ? 3'd5 : 3'd6;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_act_q  <= 1'b0;
      dr_k_q    <= 9'd0;
      dr_last_q <= 9'd0;
      dr_rot_q  <= 2'd0;
      dr_set_q  <= 1'b0;
      dr_cd_q   <= 3'd0;
    end else if (dr_fire) begin
      dr_act_q  <= (iss_k != iss_last);
      dr_k_q    <= iss_k + 9'd1;
      dr_last_q <= iss_last;
      dr_rot_q  <= iss_rot;
      dr_set_q  <= iss_set;
      dr_cd_q   <= iss_step - 3'd1;
    end else if (dr_act_q) begin
      dr_cd_q <= dr_cd_q - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_vld_q  <= '0;
      drn_set_q  <= '0;
      drn_addr_q <= '0;
      rv_q       <= '0;
    end else begin
      drn_vld_q  <= {drn_vld_q[DRAIN_PAD-1:0], dr_fire};
      drn_set_q  <= {drn_set_q[DRAIN_PAD-1:0], iss_set};
      drn_addr_q <= {drn_addr_q[DRAIN_PAD-1:0], iss_k};
      rv_q       <= {rv_q[DRAIN_LEAD-DRAIN_PAD-2:0], drn_vld_q[DRAIN_PAD]};
    end
  end

  assign drain_vld  = drn_vld_q[DRAIN_PAD];
  assign drain_set  = drn_set_q[DRAIN_PAD];
  assign drain_addr = drn_addr_q[DRAIN_PAD];
  assign res_vld    = rv_q[DRAIN_LEAD-DRAIN_PAD-1];

  // STATUS COUNTERS
  // Increments are registered first, so the counters' adders stay off the decision paths.
  logic [N_STATUS-1:0][15:0] cnt_st_q;
  logic [N_STATUS-1:0][1:0]  inc;
  logic [N_STATUS-1:0][1:0]  inc_q;

  always_comb begin
    inc = '0;
    for (int c = 0; c < 4; c++) begin
      inc[S_BURSTS0 + c] = {1'b0, on_evt[c]};
    end
    inc[S_REMOVED]     = {1'b0, eng_done};
    inc[S_BLANK_LATER] = {1'b0, later_close};
    inc[S_BLANK_LONG]  = {1'b0, fire && is_long};
    inc[S_BLANK_SHORT] = {1'b0, fire && is_short};
    inc[S_OVERRUN]     = {1'b0, overrun};
    inc[S_CLOSED_END]  = {1'b0, closed_end};
    inc[S_OFF_STROBE]  = off_inc;
    inc[S_FRAME_SHORT] = {1'b0, short_close};
    inc[S_FRAME_EARLY] = {1'b0, early};
    inc[S_CHIRPS]      = {1'b0, new_chirp};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_q <= '0;
    end else begin
      inc_q <= inc;
    end
  end

  // A counter changes only on an increment or, for the two engine-time words, on eng_done.
  logic sts_gclk;

  rim_cg u_sts_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      ((|inc_q) || eng_done),
    .test_en_i (scan_en),
    .gclk_o    (sts_gclk)
  );

  always_ff @(posedge sts_gclk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_st_q <= '0;
    end else begin
      for (int i = 0; i < N_STATUS; i++) begin
        if ((i != S_ENG_LAST) && (i != S_ENG_MAX)) begin
          if ({1'b0, cnt_st_q[i]} + {15'd0, inc_q[i]} > 17'h0FFFF) begin
            cnt_st_q[i] <= 16'hFFFF;
          end else begin
            cnt_st_q[i] <= cnt_st_q[i] + {14'd0, inc_q[i]};
          end
        end
      end
      if (eng_done) begin
        cnt_st_q[S_ENG_LAST] <= eng_cycles;
        if (eng_cycles > cnt_st_q[S_ENG_MAX]) begin
          cnt_st_q[S_ENG_MAX] <= eng_cycles;
        end
      end
    end
  end

  assign status = cnt_st_q;

  // ASSERTIONS
  a_det_align: assert property (@(posedge clk) disable iff (!rst_n)
    (dv_q[0] == dv) && (dv_q[1] == dv))
    else $error("rim_seq: detection results out of step with the framing");

  a_short_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(end_short && dv))
    else $error("rim_seq: short close while a detection result arrives");

  a_cand_boundary: assert property (@(posedge clk) disable iff (!rst_n)
    !(dv && dfirst && ((cst_q == C_OPEN) || (cst_q == C_WAIT))))
    else $error("rim_seq: candidate of the last chirp still open at sample 0");

  a_config_held: assert property (@(posedge clk) disable iff (!rst_n)
    !(new_chirp && (cst_q == C_WAIT)))
    else $error("rim_seq: active set replaced before the candidate was ready");

  a_eng_time: assert property (@(posedge clk) disable iff (!rst_n)
    !(eng_done && (eng_cycles > 16'(W_MAX))))
    else $error("rim_seq: engine job longer than W_MAX");

  a_ack: assert property (@(posedge clk) disable iff (!rst_n)
    !(job_ack && !job_vld_q))
    else $error("rim_seq: job_ack without a job");

  a_desc_full: assert property (@(posedge clk) disable iff (!rst_n)
    !(acc_close && dq_vld_q[1] && !drain_go))
    else $error("rim_seq: drain descriptor queue overflow");

  a_desc_late: assert property (@(posedge clk) disable iff (!rst_n)
    !(acc_close && ((time_q - due_q + TIME_W'(DRAIN_START)) >= TIME_W'(DRAIN_START))))
    else $error("rim_seq: chirp closed after its drain start");

  a_drain_overlap: assert property (@(posedge clk) disable iff (!rst_n)
    !(drain_go && dr_act_q))
    else $error("rim_seq: drain of two chirps at once");

endmodule

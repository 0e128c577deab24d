// Raw port of one channel pair: input and output registers, two envelope detectors with their shared floor and threshold arithmetic, fill buffer, blanker, engine queue and an arbiter per raw macro; res_dat RAW_RD_LAT + 1 cycles after a drain request arrives (specification, Stream timing, Raw buffers and Envelope detector).
module rim_rawport
  import rim_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SAMPLE AND RESIDUAL PINS
  input  logic             smp_vld,
  input  logic [63:0]      smp_dat,          // {ch(2p+1), ch(2p)}
  output logic [63:0]      res_dat,

  // DETECTOR CONFIGURATION (rim_seq)
  input  logic [7:0]       thr_on,
  input  logic [7:0]       thr_off,
  input  logic [15:0]      floor_min,
  input  logic [2:0]       floor_shift,

  // DETECTION (to rim_seq)
  output logic             det_vld,
  output logic [1:0]       det_burst,        // channel 2p+i in bit i
  output logic [1:0][16:0] det_avg,

  // FILL, DRAIN AND BLANKING (rim_seq)
  input  logic [7:0]       fill_mask,        // fill buffer slots whose class is final
  input  logic [7:0]       fill_zero,        // class of those slots, 1: written as zero
  input  logic             drain_vld,
  input  logic             drain_set,
  input  logic [8:0]       drain_addr,
  input  logic             blank_vld,
  input  logic             blank_set,
  input  logic [8:0]       blank_start,
  input  logic [8:0]       blank_end,

  // ENGINE PORT (rim_eng)
  input  logic             eng_req_vld,
  input  logic             eng_req_we,
  input  logic             eng_req_set,
  input  logic [8:0]       eng_req_addr,
  input  logic [63:0]      eng_req_wdat,
  output logic             eng_req_rdy,
  output logic             eng_rsp_vld,
  output logic [63:0]      eng_rsp_dat,
  output logic             eng_busy
);

  // INPUT REGISTERS
  logic        smp_vld_q;
  logic [63:0] smp_dat_q;
  logic [7:0]  thr_on_q;
  logic [7:0]  thr_off_q;
  logic [15:0] floor_min_q;
  logic [2:0]  floor_shift_q;
  logic [7:0]  fill_mask_q;
  logic [7:0]  fill_zero_q;
  logic        drn_vld_q;
  logic        drn_set_q;
  logic [8:0]  drn_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_vld_q     <= 1'b0;
      smp_dat_q     <= 64'd0;
      thr_on_q      <= THR_ON_RST;
      thr_off_q     <= THR_OFF_RST;
      floor_min_q   <= FLOOR_MIN_RST;
      floor_shift_q <= FLOOR_SHIFT_RST;
      fill_mask_q   <= 8'd0;
      fill_zero_q   <= 8'd0;
      drn_vld_q     <= 1'b0;
      drn_set_q     <= 1'b0;
      drn_addr_q    <= 9'd0;
    end else begin
      smp_vld_q     <= smp_vld;
      smp_dat_q     <= smp_dat;
      thr_on_q      <= thr_on;
      thr_off_q     <= thr_off;
      floor_min_q   <= floor_min;
      floor_shift_q <= floor_shift;
      fill_mask_q   <= fill_mask;
      fill_zero_q   <= fill_zero;
      drn_vld_q     <= drain_vld;
      drn_set_q     <= drain_set;
      drn_addr_q    <= drain_addr;
    end
  end

  // FRAMING
  // Same rules and registers as the framing of rim_seq, on the same input
  // sequence, so both agree on sample 0, acceptance, index, set and slot.
  logic [8:0]  cnt_q;        // samples of the open chirp, 0: none open
  logic [6:0]  gap_q;        // cycles since the last valid sample, saturating
  logic [11:0] since_q;      // cycles since the last accepted sample 0, saturating
  logic        have_q;       // a chirp was accepted since reset
  logic        acc_q;        // the open chirp is accepted
  logic        set_q;        // raw set of the open accepted chirp
  logic        nset_q;       // raw set of the next accepted chirp
  logic [2:0]  slot_q;       // valid samples since reset, mod 8
  logic        first;
  logic        accept0;
  logic        store;
  logic        short_close;

  always_comb begin
    first       = (cnt_q == 9'd0);
    accept0     = !have_q || (since_q >= INTERVAL[11:0]);
    store       = smp_vld_q && (first ? accept0 : acc_q);
    short_close = !smp_vld_q && (cnt_q != 9'd0) && (gap_q == GAP_MAX[6:0]);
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
      if (smp_vld_q && first && accept0) begin
        since_q <= 12'd1;
        have_q  <= 1'b1;
        set_q   <= nset_q;
        nset_q  <= !nset_q;
      end else if (since_q != INTERVAL[11:0]) begin
        since_q <= since_q + 12'd1;
      end
    end
  end

  // ENVELOPE DETECTORS
  // u_det1 takes its floor update one cycle after its decision, so that one
  // floor update, one floor_eff and one multiplier serve both detectors.
  logic        det1_vld;
  logic        in_ge7;
  logic        in_eq7;
  logic [20:0] floor0;
  logic [20:0] floor1;
  logic [16:0] dec_avg0;
  logic [16:0] dec_avg1;       // unused: u_det1 updates its floor from out_avg
  logic [20:0] floor_upd;
  logic [20:0] lvl0_q;
  logic [20:0] lvl1_q;

  always_comb begin
    in_ge7 = (cnt_q >= DET_START[8:0]);
    in_eq7 = (cnt_q == DET_START[8:0]);
  end

  rim_envdet #(
    .LATE_FLOOR (1'b0)
  ) u_det0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_vld    (store),
    .in_first  (first),
    .in_ge7    (in_ge7),
    .in_eq7    (in_eq7),
    .in_dat    (smp_dat_q[31:0]),
    .floor     (floor0),
    .dec_avg   (dec_avg0),
    .floor_upd (floor_upd),
    .lvl       (lvl0_q),
    .out_vld   (det_vld),
    .out_burst (det_burst[0]),
    .out_avg   (det_avg[0])
  );

  rim_envdet #(
    .LATE_FLOOR (1'b1)
  ) u_det1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_vld    (store),
    .in_first  (first),
    .in_ge7    (in_ge7),
    .in_eq7    (in_eq7),
    .in_dat    (smp_dat_q[63:32]),
    .floor     (floor1),
    .dec_avg   (dec_avg1),
    .floor_upd (floor_upd),
    .lvl       (lvl1_q),
    .out_vld   (det1_vld),
    .out_burst (det_burst[1]),
    .out_avg   (det_avg[1])
  );

  // FLOOR UPDATE
  // u_det0 in its decision cycle D, u_det1 in D + 1 with the average it holds.
  // The result stays in 0 .. FLOOR_MAX for inputs in range; the clip is kept as specified.
  logic [16:0]        fu_avg;
  logic [20:0]        fu_floor;
  logic signed [22:0] fu_diff;
  logic signed [22:0] fu_step;
  logic signed [22:0] fu_sum;

  always_comb begin
    fu_avg   = det1_vld ? det_avg[1] : dec_avg0;
    fu_floor = det1_vld ? floor1 : floor0;
    fu_diff  = $signed({2'b00, fu_avg, 4'd0}) - $signed({2'b00, fu_floor});
    fu_step  = fu_diff >>> floor_shift_q;
    fu_sum   = $signed({2'b00, fu_floor}) + fu_step;
    if (fu_sum < 23'sd0) begin
      floor_upd = 21'd0;
    end else if (fu_sum > $signed({2'b00, FLOOR_MAX})) begin
      floor_upd = FLOOR_MAX;
    end else begin
      floor_upd = fu_sum[20:0];
    end
  end

  // THRESHOLD LEVELS
  // floor_eff, then floor_eff * THR of the detector's state plus the rounding
  // of its compare, registered in turn. u_det0's floor is final after D, so
  // its level is loaded at the end of D + 2; u_det1's floor is final after
  // D + 1, its level is loaded at the end of D + 3. A sample SMP_GAP_MIN cycles
  // after the last is decided in D + 4 or later.
  logic        fe_sel;         // floor_eff of u_det1 in this cycle (D + 2)
  logic        fe_sel_q;       // feff_q holds u_det1's floor_eff (D + 3)
  logic [20:0] fe_floor;
  logic [16:0] feff_q;
  logic        mul_burst;
  logic [7:0]  mul_thr;
  logic [24:0] mul_p;
  logic        det1_vld_q;

  always_comb begin
    fe_sel    = det1_vld_q;
    fe_floor  = fe_sel ? floor1 : floor0;
    mul_burst = fe_sel_q ? det_burst[1] : det_burst[0];
    mul_thr   = mul_burst ? thr_off_q : thr_on_q;
    mul_p     = ({8'd0, feff_q} * {17'd0, mul_thr}) + (mul_burst ? 25'd15 : 25'd16);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det1_vld_q <= 1'b0;
      fe_sel_q   <= 1'b0;
      feff_q     <= 17'd0;
      lvl0_q     <= 21'd0;
      lvl1_q     <= 21'd0;
    end else begin
      det1_vld_q <= det1_vld;
      fe_sel_q   <= fe_sel;
      feff_q     <= (fe_floor[20:4] > {1'b0, floor_min_q}) ? fe_floor[20:4] : {1'b0, floor_min_q};
      if (fe_sel_q) begin
        lvl1_q <= mul_p[24:4];
      end else begin
        lvl0_q <= mul_p[24:4];
      end
    end
  end

  // FILL SKID
  // Every stored sample waits here until its fill buffer entry is free. The
  // entry of sample k + 8 is still pending while the class of sample k waits
  // for the merged detection of k + 7, so the skid is the ninth word.
  logic        skid_vld_q;
  logic [63:0] skid_dat_q;
  logic [2:0]  skid_slot_q;
  logic        skid_move;
  logic        skid_gclk;
  logic [7:0]  full_q;       // entry holds a sample not yet written
  logic [7:0]  fill_take;    // entry written to its macro in this cycle

  rim_cg u_skid_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (store),
    .test_en_i (scan_en),
    .gclk_o    (skid_gclk)
  );

  always_ff @(posedge skid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      skid_dat_q  <= 64'd0;
      skid_slot_q <= 3'd0;
    end else begin
      skid_dat_q  <= smp_dat_q;
      skid_slot_q <= slot_q;
    end
  end

  always_comb begin
    skid_move = skid_vld_q && (!full_q[skid_slot_q] || fill_take[skid_slot_q]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_vld_q <= 1'b0;
    end else begin
      skid_vld_q <= store || (skid_vld_q && !skid_move);
    end
  end

  // FILL BUFFER
  // Entries are written to their macro in sample order from sample 0, so the
  // address of the oldest entry is a count of fill writes and the set is that
  // of the open chirp; an accepted sample 0 finds the buffer empty.
  logic [63:0] ent_dat  [FILL_SLOTS];
  logic [7:0]  ent_we;
  logic [7:0]  req_q;        // class final, waiting for its macro
  logic [7:0]  zero_q;
  logic [7:0]  req_vec;
  logic [7:0]  zero_vec;
  logic [2:0]  ptr_q;        // oldest requested entry
  logic [8:0]  wadr_q;       // sample index of that entry

  always_comb begin
    for (int e = 0; e < FILL_SLOTS; e++) begin
      ent_we[e] = skid_move && (skid_slot_q == e[2:0]);
    end
  end

  for (genvar e = 0; e < FILL_SLOTS; e++) begin : g_fill
    logic        ent_gclk;
    logic [63:0] dat_q;

    rim_cg u_cg (
      .clk_i     (clk),
      .rst_ni    (rst_n),
      .en_i      (ent_we[e]),
      .test_en_i (scan_en),
      .gclk_o    (ent_gclk)
    );

    always_ff @(posedge ent_gclk or negedge rst_n) begin
      if (!rst_n) begin
        dat_q <= 64'd0;
      end else begin
        dat_q <= skid_dat_q;
      end
    end

    assign ent_dat[e] = dat_q;
  end

  always_comb begin
    req_vec  = req_q | fill_mask_q;
    zero_vec = (zero_q & ~fill_mask_q) | (fill_zero_q & fill_mask_q);
  end

  logic        fill_want;
  logic        fill_set;
  logic [8:0]  fill_addr;
  logic [63:0] fill_wdat;
  logic        fill_grant;

  always_comb begin
    fill_want = req_vec[ptr_q];
    fill_set  = set_q;
    fill_addr = wadr_q;
    // One-hot AND-OR select: fewer cells than a mux tree at this width.
    fill_wdat = 64'd0;
    for (int e = 0; e < FILL_SLOTS; e++) begin
      fill_wdat = fill_wdat | (ent_dat[e] & {64{(ptr_q == e[2:0]) && !zero_vec[e]}});
    end
    fill_take = fill_grant ? (8'd1 << ptr_q) : 8'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 8'd0;
      req_q  <= 8'd0;
      zero_q <= 8'd0;
      ptr_q  <= 3'd0;
      wadr_q <= 9'd0;
    end else begin
      full_q <= (full_q & ~fill_take) | ent_we;
      req_q  <= req_vec & ~fill_take;
      zero_q <= zero_vec;
      if (store && first) begin
        ptr_q  <= slot_q;
        wadr_q <= 9'd0;
      end else if (fill_grant) begin
        ptr_q  <= ptr_q + 3'd1;
        wadr_q <= wadr_q + 9'd1;
      end
    end
  end

  // BLANKER
  logic       blk_act_q;
  logic       blk_set_q;
  logic [8:0] blk_addr_q;
  logic [8:0] blk_end_q;
  logic       blk_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_act_q  <= 1'b0;
      blk_set_q  <= 1'b0;
      blk_addr_q <= 9'd0;
      blk_end_q  <= 9'd0;
    end else if (blank_vld) begin
      blk_act_q  <= 1'b1;
      blk_set_q  <= blank_set;
      blk_addr_q <= blank_start;
      blk_end_q  <= blank_end;
    end else if (blk_grant) begin
      blk_act_q  <= (blk_addr_q != blk_end_q);
      blk_addr_q <= blk_addr_q + 9'd1;
    end
  end

  // ENGINE REQUEST QUEUE
  logic        q_we   [ENG_QUEUE];
  logic        q_set  [ENG_QUEUE];
  logic [8:0]  q_addr [ENG_QUEUE];
  logic [63:0] q_wdat [ENG_QUEUE];
  logic [2:0]  wptr_q;
  logic [2:0]  rptr_q;
  logic [3:0]  qcnt_q;
  logic [3:0]  qcnt_d;
  logic        eng_grant;
  logic        head_we;
  logic        head_set;
  logic [8:0]  head_addr;
  logic [63:0] head_wdat;

  for (genvar e = 0; e < ENG_QUEUE; e++) begin : g_queue
    logic        q_gclk;
    logic        we_q;
    logic        qset_q;
    logic [8:0]  addr_q;
    logic [63:0] wdat_q;

    rim_cg u_cg (
      .clk_i     (clk),
      .rst_ni    (rst_n),
      .en_i      (eng_req_vld && (wptr_q == e[2:0])),
      .test_en_i (scan_en),
      .gclk_o    (q_gclk)
    );

    always_ff @(posedge q_gclk or negedge rst_n) begin
      if (!rst_n) begin
        we_q   <= 1'b0;
        qset_q <= 1'b0;
        addr_q <= 9'd0;
        wdat_q <= 64'd0;
      end else begin
        we_q   <= eng_req_we;
        qset_q <= eng_req_set;
        addr_q <= eng_req_addr;
        wdat_q <= eng_req_wdat;
      end
    end

    assign q_we[e]   = we_q;
    assign q_set[e]  = qset_q;
    assign q_addr[e] = addr_q;
    assign q_wdat[e] = wdat_q;
  end

  always_comb begin
    // One-hot AND-OR select, as for the fill buffer.
    head_we   = 1'b0;
    head_set  = 1'b0;
    head_addr = 9'd0;
    head_wdat = 64'd0;
    for (int e = 0; e < ENG_QUEUE; e++) begin
      head_we   = head_we   | (q_we[e]   & (rptr_q == e[2:0]));
      head_set  = head_set  | (q_set[e]  & (rptr_q == e[2:0]));
      head_addr = head_addr | (q_addr[e] & {9{rptr_q == e[2:0]}});
      head_wdat = head_wdat | (q_wdat[e] & {64{rptr_q == e[2:0]}});
    end
    qcnt_d    = qcnt_q + {3'd0, eng_req_vld} - {3'd0, eng_grant};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr_q <= 3'd0;
      rptr_q <= 3'd0;
      qcnt_q <= 4'd0;
    end else begin
      if (eng_req_vld) begin
        wptr_q <= wptr_q + 3'd1;
      end
      if (eng_grant) begin
        rptr_q <= rptr_q + 3'd1;
      end
      qcnt_q <= qcnt_d;
    end
  end

  // ARBITERS
  // Per macro: drain read, then fill write, then blanking write, then engine.
  // The grants are one-hot, so address and data are AND-OR selected; both are
  // zero in a cycle without access.
  logic [1:0]  drain_on;
  logic [1:0]  fill_on;
  logic [1:0]  blk_on;
  logic [1:0]  eng_on;
  logic [1:0]  mem_req;
  logic [1:0]  mem_we;
  logic [8:0]  mem_addr [2];
  logic [63:0] mem_wdat [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      drain_on[s] = drn_vld_q && (drn_set_q == s[0]);
      fill_on[s]  = fill_want && (fill_set == s[0]) && !drain_on[s];
      blk_on[s]   = blk_act_q && (blk_set_q == s[0]) && !drain_on[s] && !fill_on[s];
      eng_on[s]   = (qcnt_q != 4'd0) && (head_set == s[0]) && !drain_on[s] && !fill_on[s] && !blk_on[s];
      mem_req[s]  = drain_on[s] || fill_on[s] || blk_on[s] || eng_on[s];
      mem_we[s]   = fill_on[s] || blk_on[s] || (eng_on[s] && head_we);
      mem_addr[s] = (drn_addr_q & {9{drain_on[s]}}) | (fill_addr & {9{fill_on[s]}})
                    | (blk_addr_q & {9{blk_on[s]}}) | (head_addr & {9{eng_on[s]}});
      mem_wdat[s] = (fill_wdat & {64{fill_on[s]}}) | (head_wdat & {64{eng_on[s]}});
    end
    fill_grant = |fill_on;
    blk_grant  = |blk_on;
    eng_grant  = |eng_on;
  end

  // RAW MACROS
  logic [63:0] rdat_a;
  logic [63:0] rdat_b;

  rim_sram_raw u_raw_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[0]),
    .we      (mem_we[0]),
    .addr    (mem_addr[0]),
    .wdat    (mem_wdat[0]),
    .rdat    (rdat_a)
  );

  rim_sram_raw u_raw_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[1]),
    .we      (mem_we[1]),
    .addr    (mem_addr[1]),
    .wdat    (mem_wdat[1]),
    .rdat    (rdat_b)
  );

  // READ TAGS
  // One stage per cycle of the macro wrapper, so stage RAW_RD_LAT-1 meets its read data.
  logic [RAW_RD_LAT-1:0] drn_tag_q;
  logic [RAW_RD_LAT-1:0] drn_tset_q;
  logic [RAW_RD_LAT-1:0] eng_tag_q;
  logic [RAW_RD_LAT-1:0] eng_tset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_tag_q  <= '0;
      drn_tset_q <= '0;
      eng_tag_q  <= '0;
      eng_tset_q <= '0;
    end else begin
      drn_tag_q  <= {drn_tag_q[RAW_RD_LAT-2:0], drn_vld_q};
      drn_tset_q <= {drn_tset_q[RAW_RD_LAT-2:0], drn_set_q};
      eng_tag_q  <= {eng_tag_q[RAW_RD_LAT-2:0], eng_grant && !head_we};
      eng_tset_q <= {eng_tset_q[RAW_RD_LAT-2:0], head_set};
    end
  end

  // OUTPUT REGISTERS
  logic [63:0] res_q;
  logic        rsp_vld_q;
  logic [63:0] rsp_dat_q;
  logic        rsp_set_q;    // eng_tset_q[RAW_RD_LAT-1] of the last cycle
  logic        rdy_q;
  logic        busy_q;
  logic        response_sel;
  logic        response_load;
  logic        response_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_q     <= 64'd0;
      rsp_vld_q <= 1'b0;
      rsp_set_q <= 1'b0;
      rdy_q     <= 1'b0;
      busy_q    <= 1'b0;
    end else begin
      if (drn_tag_q[RAW_RD_LAT-1]) begin
        res_q <= drn_tset_q[RAW_RD_LAT-1] ? rdat_b : rdat_a;
      end else begin
        res_q <= 64'd0;
      end
      rsp_vld_q <= eng_tag_q[RAW_RD_LAT-1];
      rsp_set_q <= eng_tset_q[RAW_RD_LAT-1];
      rdy_q     <= (qcnt_d <= 4'(ENG_QUEUE - ENG_RDY_FREE));
      busy_q    <= eng_req_vld || (qcnt_d != 4'd0) || eng_grant || (|eng_tag_q);
    end
  end

  // eng_rsp_dat follows the selected macro's read data in every cycle, valid
  // or not. That data changes only in the cycle a read tag reaches the last
  // stage, so the gate opens then and when the selection changes.
  always_comb begin
    response_sel  = eng_tset_q[RAW_RD_LAT-1];
    response_load = eng_tag_q[RAW_RD_LAT-1] || (response_sel != rsp_set_q)
                    || (drn_tag_q[RAW_RD_LAT-1] && (drn_tset_q[RAW_RD_LAT-1] == response_sel));
  end

  rim_cg u_response_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (response_load),
    .test_en_i (scan_en),
    .gclk_o    (response_gclk)
  );

  always_ff @(posedge response_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_dat_q <= 64'd0;
    end else begin
      rsp_dat_q <= response_sel ? rdat_b : rdat_a;
    end
  end

  assign res_dat     = res_q;
  assign eng_rsp_vld = rsp_vld_q;
  assign eng_rsp_dat = rsp_dat_q;
  assign eng_req_rdy = rdy_q;
  assign eng_busy    = busy_q;

  // ASSERTIONS
  for (genvar s = 0; s < 2; s++) begin : g_check
    a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
      (2'(drain_on[s]) + 2'(fill_on[s]) + 2'(blk_on[s]) + 2'(eng_on[s])) <= 2'd1)
      else $error("rim_rawport: two accesses to one raw macro in a cycle");
  end

  a_skid_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    !(store && skid_vld_q && !skid_move))
    else $error("rim_rawport: fill skid overwritten while pending");

  a_entry_overwrite: assert property (@(posedge clk) disable iff (!rst_n)
    (ent_we & full_q & ~fill_take) == 8'd0)
    else $error("rim_rawport: fill buffer entry overwritten while pending");

  a_fill_present: assert property (@(posedge clk) disable iff (!rst_n)
    (fill_mask_q & ~full_q) == 8'd0)
    else $error("rim_rawport: fill request for an empty entry");

  a_fill_order: assert property (@(posedge clk) disable iff (!rst_n)
    (req_vec == 8'd0) || fill_want)
    else $error("rim_rawport: fill requests out of order");

  a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(eng_req_vld && (qcnt_q == 4'(ENG_QUEUE)) && !eng_grant))
    else $error("rim_rawport: engine request queue overflow");

  a_blank_busy: assert property (@(posedge clk) disable iff (!rst_n)
    !(blank_vld && blk_act_q))
    else $error("rim_rawport: blanking job while the blanker is busy");

  a_sample_gap: assert property (@(posedge clk) disable iff (!rst_n)
    !(store && (gap_q < 7'(SMP_GAP_MIN))))
    else $error("rim_rawport: stored samples closer than SMP_GAP_MIN cycles");

  a_new_chirp_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(store && first) || ((req_vec == 8'd0) && (full_q == 8'd0) && !skid_vld_q))
    else $error("rim_rawport: fill buffer not empty at sample 0");

  a_det_align: assert property (@(posedge clk) disable iff (!rst_n)
    det_vld == det1_vld)
    else $error("rim_rawport: detectors out of step");

endmodule

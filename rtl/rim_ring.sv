// Register-ring node with staging, commit and status crossings; bytes leave one ring_clk cycle after they arrive (specification, Register ring).
module rim_ring
  import rim_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      scan_en,

  input  logic                      ring_in_vld,
  input  logic [7:0]                ring_in_dat,
  output logic                      ring_out_vld,
  output logic [7:0]                ring_out_dat,

  output cfg_t                      cfg,
  input  logic [N_STATUS-1:0][15:0] status
);

  // RING DOMAIN SIGNALS
  logic [1:0]                pos_q;      // byte position in the frame
  logic                      hit_q;      // frame addressed to this node
  logic                      rw_q;
  logic [6:0]                addr_q;
  logic [7:0]                wr_lo_q;    // data[7:0] of the frame
  logic [7:0]                rd_hi_q;    // data[15:8] of a read
  logic                      ring_out_vld_q;
  logic [7:0]                ring_out_dat_q;
  logic                      byte_id;
  logic                      byte_cmd;
  logic                      byte_lo;
  logic                      byte_hi;
  logic                      rd_frame;
  logic                      wr_hit;
  logic [15:0]               wr_dat;
  logic [15:0]               rd_dat;
  logic [7:0]                out_dat;
  cfg_t                      stage_q;
  logic                      apply_wr;
  logic                      apply_pend_q;
  logic                      resend_q;
  logic                      core_run_s;
  logic                      cfg_resend;
  logic                      cfg_req_q;
  logic                      cfg_ack_s;
  logic                      cfg_busy;
  logic                      cfg_send;
  logic                      cfg_hold_gclk;
  cfg_t                      cfg_hold_q;
  logic                      sts_req_s;
  logic                      sts_ack_q;
  logic                      sts_take;
  logic                      sts_cap_gclk;
  logic [N_STATUS-1:0][15:0] sts_cap_q;

  // CORE DOMAIN SIGNALS
  logic                      core_run_q;  // low while the core is in reset
  logic                      cfg_req_s;
  logic                      cfg_ack_q;
  logic                      cfg_take;
  logic                      cfg_gclk;
  cfg_t                      cfg_q;
  logic [STATUS_CNT_W-1:0]   sts_cnt_q;
  logic                      sts_req_q;
  logic                      sts_ack_s;
  logic                      sts_busy;
  logic                      sts_wrap;
  logic                      sts_due_q;
  logic                      sts_copy;
  logic                      sts_hold_gclk;
  logic [N_STATUS-1:0][15:0] sts_hold_q;

  // ---------------------------------------------------------------------------
  // RING DOMAIN
  // ---------------------------------------------------------------------------

  // FRAME DECODE
  always_comb begin
    byte_id  = ring_in_vld & (pos_q == 2'd0);
    byte_cmd = ring_in_vld & (pos_q == 2'd1);
    byte_lo  = ring_in_vld & (pos_q == 2'd2);
    byte_hi  = ring_in_vld & (pos_q == 2'd3);
    rd_frame = hit_q & ~rw_q;
    wr_hit   = byte_hi & hit_q & rw_q;
    wr_dat   = {ring_in_dat, wr_lo_q};
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pos_q   <= 2'd0;
      hit_q   <= 1'b0;
      rw_q    <= 1'b0;
      addr_q  <= 7'd0;
      wr_lo_q <= 8'd0;
      rd_hi_q <= 8'd0;
    end else begin
      pos_q <= 2'd0;
      if (ring_in_vld) begin
        pos_q <= pos_q + 2'd1;
      end
      if (byte_id) begin
        hit_q <= (ring_in_dat == RING_NODE_ID);
      end
      if (byte_cmd) begin
        rw_q   <= ring_in_dat[7];
        addr_q <= ring_in_dat[6:0];
      end
      if (byte_lo) begin
        wr_lo_q <= ring_in_dat;
        rd_hi_q <= rd_dat[15:8];
      end
    end
  end

  // READ MUX
  // Both data bytes of a read come from one sample of the register, taken
  // with the low byte, so a status update between them cannot tear the value.
  always_comb begin
    rd_dat = 16'd0;
    if (addr_q == A_ID) begin
      rd_dat = RIM_ID;
    end
    if (addr_q == A_THR) begin
      rd_dat = {stage_q.thr_off, stage_q.thr_on};
    end
    if (addr_q == A_FLOOR_MIN) begin
      rd_dat = stage_q.floor_min;
    end
    if (addr_q == A_FLOOR_SHIFT) begin
      rd_dat = {13'd0, stage_q.floor_shift};
    end
    if (addr_q[6:3] == A_SLOPE0[6:3]) begin
      rd_dat = stage_q.slope[addr_q[2:0]];
    end
    if (addr_q[6:4] == A_STATUS0[6:4]) begin
      rd_dat = sts_cap_q[addr_q[3:0]];
    end
  end

  // FORWARD
  always_comb begin
    out_dat = 8'd0;
    if (ring_in_vld) begin
      out_dat = ring_in_dat;
    end
    if (byte_lo & rd_frame) begin
      out_dat = rd_dat[7:0];
    end
    if (byte_hi & rd_frame) begin
      out_dat = rd_hi_q;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_vld_q <= 1'b0;
      ring_out_dat_q <= 8'd0;
    end else begin
      ring_out_vld_q <= ring_in_vld;
      ring_out_dat_q <= out_dat;
    end
  end

  assign ring_out_vld = ring_out_vld_q;
  assign ring_out_dat = ring_out_dat_q;

  // STAGING REGISTERS
  logic stage_gclk;

  rim_cg u_stage_cg (
    .clk_i     (ring_clk),
    .rst_ni    (ring_rst_n),
    .en_i      (wr_hit),
    .test_en_i (scan_en),
    .gclk_o    (stage_gclk)
  );

  always_ff @(posedge stage_gclk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_q <= CFG_RST;
    end else begin
      if (addr_q == A_THR) begin
        stage_q.thr_on  <= wr_dat[7:0];
        stage_q.thr_off <= wr_dat[15:8];
      end
      if (addr_q == A_FLOOR_MIN) begin
        stage_q.floor_min <= wr_dat;
      end
      if (addr_q == A_FLOOR_SHIFT) begin
        stage_q.floor_shift <= wr_dat[2:0];
      end
      if (addr_q[6:3] == A_SLOPE0[6:3]) begin
        stage_q.slope[addr_q[2:0]] <= wr_dat;
      end
    end
  end

  // COMMIT REQUEST
  // A core reset clears the core's acknowledge and can swallow a toggle, and
  // a ring reset leaves the core with any toggle parity. After either, once
  // the core runs, the held set is sent once more: the core then holds the
  // last set sent (the reset set after a ring reset).
  rim_sync u_core_run_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_run_q),
    .q     (core_run_s)
  );

  always_comb begin
    apply_wr   = wr_hit & (addr_q == A_APPLY) & (wr_dat == 16'h0001);
    cfg_busy   = (cfg_req_q ^ cfg_ack_s) | ~core_run_s;
    cfg_resend = resend_q & ~cfg_busy;
    cfg_send   = apply_pend_q & ~resend_q & ~cfg_busy;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      apply_pend_q <= 1'b0;
      resend_q     <= 1'b1;
      cfg_req_q    <= 1'b0;
    end else begin
      apply_pend_q <= apply_wr | (apply_pend_q & ~cfg_send);
      resend_q     <= ~core_run_s | (resend_q & ~cfg_resend);
      if (cfg_send | cfg_resend) begin
        cfg_req_q <= ~cfg_req_q;
      end
    end
  end

  // Held from the send until the acknowledge returns.
  rim_cg u_cfg_hold_cg (
    .clk_i     (ring_clk),
    .rst_ni    (ring_rst_n),
    .en_i      (cfg_send),
    .test_en_i (scan_en),
    .gclk_o    (cfg_hold_gclk)
  );

  always_ff @(posedge cfg_hold_gclk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_hold_q <= CFG_RST;
    end else begin
      cfg_hold_q <= stage_q;
    end
  end

  rim_sync u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack_q),
    .q     (cfg_ack_s)
  );

  // STATUS CAPTURE
  rim_sync u_sts_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (sts_req_q),
    .q     (sts_req_s)
  );

  always_comb begin
    sts_take = sts_req_s ^ sts_ack_q;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sts_ack_q <= 1'b0;
    end else begin
      sts_ack_q <= sts_req_s;
    end
  end

  rim_cg u_sts_cap_cg (
    .clk_i     (ring_clk),
    .rst_ni    (ring_rst_n),
    .en_i      (sts_take),
    .test_en_i (scan_en),
    .gclk_o    (sts_cap_gclk)
  );

  always_ff @(posedge sts_cap_gclk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sts_cap_q <= '0;
    end else begin
      sts_cap_q <= sts_hold_q;
    end
  end

  // ---------------------------------------------------------------------------
  // CORE DOMAIN
  // ---------------------------------------------------------------------------

  // CORE RUNNING
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run_q <= 1'b0;
    end else begin
      core_run_q <= 1'b1;
    end
  end

  // COMMIT CAPTURE
  rim_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_req_q),
    .q     (cfg_req_s)
  );

  always_comb begin
    cfg_take = cfg_req_s ^ cfg_ack_q;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_s;
    end
  end

  rim_cg u_cfg_cg (
    .clk_i     (clk),
    .rst_ni    (core_rst_n),
    .en_i      (cfg_take),
    .test_en_i (scan_en),
    .gclk_o    (cfg_gclk)
  );

  always_ff @(posedge cfg_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_q <= CFG_RST;
    end else begin
      cfg_q <= cfg_hold_q;
    end
  end

  assign cfg = cfg_q;

  // STATUS COPY
  rim_sync u_sts_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (sts_ack_q),
    .q     (sts_ack_s)
  );

  // The period counter runs freely; a copy that falls due while the previous
  // one is unacknowledged waits for the acknowledge, the next stays on time.
  always_comb begin
    sts_busy = sts_req_q ^ sts_ack_s;
    sts_wrap = (sts_cnt_q == STATUS_CNT_W'(STATUS_PERIOD - 1));
    sts_copy = (sts_wrap | sts_due_q) & ~sts_busy;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_cnt_q <= '0;
      sts_due_q <= 1'b0;
      sts_req_q <= 1'b0;
    end else begin
      sts_cnt_q <= sts_cnt_q + 1'b1;
      if (sts_wrap) begin
        sts_cnt_q <= '0;
      end
      sts_due_q <= (sts_wrap | sts_due_q) & sts_busy;
      if (sts_copy) begin
        sts_req_q <= ~sts_req_q;
      end
    end
  end

  rim_cg u_sts_hold_cg (
    .clk_i     (clk),
    .rst_ni    (core_rst_n),
    .en_i      (sts_copy),
    .test_en_i (scan_en),
    .gclk_o    (sts_hold_gclk)
  );

  always_ff @(posedge sts_hold_gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_hold_q <= '0;
    end else begin
      sts_hold_q <= status;
    end
  end

endmodule

// Envelope detector of one channel: magnitude, eight-sample moving sum, burst state and noise floor, with the floor update and threshold level computed in the raw port; out_vld DET_LAT cycles after in_vld (specification, Envelope detector).
module rim_envdet
  import rim_pkg::*;
#(
  parameter bit LATE_FLOOR = 1'b0     // 1: floor update taken one cycle after the decision
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_vld,         // sample of an accepted chirp
  input  logic        in_first,       // sample 0
  input  logic        in_ge7,         // index >= DET_START
  input  logic        in_eq7,         // index == DET_START
  input  logic [31:0] in_dat,         // {Q, I}

  // FLOOR AND THRESHOLD (shared arithmetic of the raw port)
  output logic [20:0] floor,          // floor_q
  output logic [16:0] dec_avg,        // avg of the sample under decision
  input  logic [20:0] floor_upd,      // floor_q + ((16*avg - floor_q) >>> FLOOR_SHIFT), clipped
  input  logic [20:0] lvl,            // (floor_eff * THR + (burst ? 15 : 16)) >> 4, registered

  output logic        out_vld,
  output logic        out_burst,      // in_burst[n], state after the sample
  output logic [16:0] out_avg
);

  // STAGE 1: MAGNITUDE
  // |x| = (x ^ sign) + sign; both signs enter the sum as carries.
  logic [16:0] mag;

  always_comb begin
    mag = {1'b0, in_dat[15:0] ^ {16{in_dat[15]}}} + {1'b0, in_dat[31:16] ^ {16{in_dat[31]}}}
          + {16'd0, in_dat[15]} + {16'd0, in_dat[31]};
  end

  logic        s1_vld_q;
  logic        s1_first_q;
  logic        s1_ge7_q;
  logic        s1_eq7_q;
  logic [16:0] mag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_vld_q <= 1'b0;
    end else begin
      s1_vld_q <= in_vld;
    end
  end

  // Stage 1 and stage 2 data share one gate, open while either stage takes a
  // sample. A stage loaded in the other stage's cycle holds no sample, and its
  // words are read only under its own valid.
  logic stage_gclk;

  rim_cg u_stage_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (in_vld | s1_vld_q),
    .test_en_i (scan_en),
    .gclk_o    (stage_gclk)
  );

  always_ff @(posedge stage_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_first_q <= 1'b0;
      s1_ge7_q   <= 1'b0;
      s1_eq7_q   <= 1'b0;
      mag_q      <= 17'd0;
    end else begin
      s1_first_q <= in_first;
      s1_ge7_q   <= in_ge7;
      s1_eq7_q   <= in_eq7;
      mag_q      <= mag;
    end
  end

  // STAGE 2: MOVING SUM
  // part_q is the sum of the seven magnitudes before the current one. The
  // window is not cleared at sample 0: below index 7 its oldest word belongs
  // to an earlier chirp and is masked, so the sum covers only this chirp.
  logic [16:0] win_q [7];
  logic [18:0] part_q;
  logic [19:0] sum;
  logic [18:0] part_d;
  logic [16:0] oldest;

  always_comb begin
    oldest = s1_ge7_q ? win_q[6] : 17'd0;
    sum    = (s1_first_q ? 20'd0 : {1'b0, part_q}) + {3'd0, mag_q};
    part_d = sum[18:0] - {2'd0, oldest};
  end

  logic win_gclk;

  rim_cg u_win_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (s1_vld_q),
    .test_en_i (scan_en),
    .gclk_o    (win_gclk)
  );

  always_ff @(posedge win_gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 7; i++) begin
        win_q[i] <= 17'd0;
      end
      part_q <= 19'd0;
    end else begin
      win_q[0] <= mag_q;
      for (int i = 1; i < 7; i++) begin
        win_q[i] <= win_q[i-1];
      end
      part_q <= part_d;
    end
  end

  logic        s2_vld_q;
  logic        s2_first_q;
  logic        s2_ge7_q;
  logic        s2_eq7_q;
  logic [16:0] avg_s2_q;       // sum >> 3

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_vld_q <= 1'b0;
    end else begin
      s2_vld_q <= s1_vld_q;
    end
  end

  always_ff @(posedge stage_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_first_q <= 1'b0;
      s2_ge7_q   <= 1'b0;
      s2_eq7_q   <= 1'b0;
      avg_s2_q   <= 17'd0;
    end else begin
      s2_first_q <= s1_first_q;
      s2_ge7_q   <= s1_ge7_q;
      s2_eq7_q   <= s1_eq7_q;
      avg_s2_q   <= sum[19:3];
    end
  end

  // STAGE 3: DECISION AND FLOOR
  // 16*avg > P is avg >= (P + 16) >> 4, and 16*avg < P is avg < (P + 15) >> 4,
  // so one compare with the level of the current state decides. With
  // LATE_FLOOR the floor update is written in the cycle after the decision
  // (upd_q), when the raw port's shared floor arithmetic serves this detector.
  logic [20:0] floor_q;
  logic        burst_q;
  logic [16:0] avg;
  logic        above;
  logic        burst_d;
  logic [20:0] floor_d;
  logic        held_q;
  logic        held_d;
  logic        upd_q;
  logic        upd_d;
  logic [16:0] avg_q;

  always_comb begin
    avg   = avg_s2_q;
    above = {4'd0, avg} >= lvl;
  end

  always_comb begin
    burst_d = burst_q;
    floor_d = upd_q ? floor_upd : floor_q;
    held_d  = held_q;
    upd_d   = 1'b0;
    if (s2_vld_q) begin
      if (s2_first_q) begin
        burst_d = 1'b0;
        held_d  = 1'b0;
        // Floor reload of DR-5: every decided sample of the last chirp was in a burst.
        if (held_q) begin
          floor_d = {avg_q, 4'd0};
        end
      end else if (s2_ge7_q) begin
        if (!burst_q) begin
          if (above) begin
            burst_d = 1'b1;
          end else if (LATE_FLOOR) begin
            upd_d = 1'b1;
          end else begin
            floor_d = floor_upd;
          end
        end else if (!above) begin
          burst_d = 1'b0;
        end
        held_d = (s2_eq7_q | held_q) & burst_d;
      end
    end
  end

  logic out_vld_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q   <= FLOOR_MAX;
      burst_q   <= 1'b0;
      held_q    <= 1'b0;
      upd_q     <= 1'b0;
      out_vld_q <= 1'b0;
    end else begin
      floor_q   <= floor_d;
      burst_q   <= burst_d;
      held_q    <= held_d;
      upd_q     <= upd_d;
      out_vld_q <= s2_vld_q;
    end
  end

  // The last sample's average stays here until the next chirp's sample 0 reads it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_q <= 17'd0;
    end else if (s2_vld_q) begin
      avg_q <= avg;
    end
  end

  assign floor     = floor_q;
  assign dec_avg   = avg_s2_q;
  assign out_vld   = out_vld_q;
  assign out_burst = burst_q;
  assign out_avg   = avg_q;

  // ASSERTIONS
  a_gap: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_vld && (s1_vld_q || s2_vld_q || out_vld_q)))
    else $error("rim_envdet: samples closer than SMP_GAP_MIN cycles");

endmodule

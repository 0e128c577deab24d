// Envelope detector of one channel: magnitude, eight-sample moving sum, noise floor and hysteresis; out_vld DET_LAT cycles after in_vld (specification, Envelope detector).
module rim_envdet
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_vld,         // sample of an accepted chirp
  input  logic        in_first,       // sample 0
  input  logic        in_ge7,         // index >= DET_START
  input  logic        in_eq7,         // index == DET_START
  input  logic [31:0] in_dat,         // {Q, I}

  input  logic [7:0]  thr_on,
  input  logic [7:0]  thr_off,
  input  logic [15:0] floor_min,
  input  logic [2:0]  floor_shift,

  output logic        out_vld,
  output logic        out_burst,      // in_burst[n], state after the sample
  output logic [16:0] out_avg
);

  // STAGE 1: MAGNITUDE
  logic [15:0] abs_i;
  logic [15:0] abs_q;
  logic [16:0] mag;

  always_comb begin
    abs_i = in_dat[15] ? (~in_dat[15:0] + 16'd1) : in_dat[15:0];
    abs_q = in_dat[31] ? (~in_dat[31:16] + 16'd1) : in_dat[31:16];
    mag   = {1'b0, abs_i} + {1'b0, abs_q};
  end

  logic        s1_vld_q;
  logic        s1_first_q;
  logic        s1_ge7_q;
  logic        s1_eq7_q;
  logic [16:0] mag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_vld_q   <= 1'b0;
      s1_first_q <= 1'b0;
      s1_ge7_q   <= 1'b0;
      s1_eq7_q   <= 1'b0;
      mag_q      <= 17'd0;
    end else begin
      s1_vld_q   <= in_vld;
      s1_first_q <= in_first;
      s1_ge7_q   <= in_ge7;
      s1_eq7_q   <= in_eq7;
      mag_q      <= mag;
    end
  end

  // STAGE 2: MOVING SUM
  // part_q is the sum of the seven magnitudes before the current one; sample 0
  // clears the window, so the sum covers only this chirp's samples.
  logic [16:0] win_q [7];
  logic [18:0] part_q;
  logic [19:0] sum;
  logic [18:0] part_d;
  logic [16:0] oldest;

  always_comb begin
    oldest = s1_first_q ? 17'd0 : win_q[6];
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
        win_q[i] <= s1_first_q ? 17'd0 : win_q[i-1];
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
      s2_vld_q   <= 1'b0;
      s2_first_q <= 1'b0;
      s2_ge7_q   <= 1'b0;
      s2_eq7_q   <= 1'b0;
      avg_s2_q   <= 17'd0;
    end else begin
      s2_vld_q   <= s1_vld_q;
      s2_first_q <= s1_first_q;
      s2_ge7_q   <= s1_ge7_q;
      s2_eq7_q   <= s1_eq7_q;
      avg_s2_q   <= sum[19:3];
    end
  end

  // THRESHOLD PRODUCT
  // Registered twice from floor_q (floor_eff, then the product), so a sample
  // finds the product of the state after the previous one if they are at
  // least three cycles apart.
  logic [20:0] floor_q;
  logic        burst_q;
  logic [16:0] feff_q;
  logic [24:0] prod_q;
  logic [16:0] feff;
  logic [7:0]  thr_sel;

  always_comb begin
    feff    = (floor_q[20:4] > {1'b0, floor_min}) ? floor_q[20:4] : {1'b0, floor_min};
    thr_sel = burst_q ? thr_off : thr_on;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feff_q <= 17'd0;
      prod_q <= 25'd0;
    end else begin
      feff_q <= feff;
      prod_q <= {8'd0, feff_q} * {17'd0, thr_sel};
    end
  end

  // STAGE 3: DECISION AND FLOOR
  logic [16:0]        avg;
  logic [20:0]        avg16;
  logic               on_hit;
  logic               off_hit;
  logic signed [22:0] diff;
  logic signed [22:0] step;
  logic signed [22:0] floor_sum;
  logic [20:0]        floor_upd;
  logic               burst_d;
  logic [20:0]        floor_d;
  logic               held_q;
  logic               held_d;
  logic [16:0]        avg_q;

  always_comb begin
    avg       = avg_s2_q;
    avg16     = {avg, 4'd0};
    on_hit    = {4'd0, avg16} > prod_q;
    off_hit   = {4'd0, avg16} < prod_q;
    diff      = $signed({2'b00, avg16}) - $signed({2'b00, floor_q});
    step      = diff >>> floor_shift;
    floor_sum = $signed({2'b00, floor_q}) + step;
    if (floor_sum < 23'sd0) begin
      floor_upd = 21'd0;
    end else if (floor_sum > $signed({2'b00, FLOOR_MAX})) begin
      floor_upd = FLOOR_MAX;
    end else begin
      floor_upd = floor_sum[20:0];
    end
  end

  always_comb begin
    burst_d = burst_q;
    floor_d = floor_q;
    held_d  = held_q;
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
          if (on_hit) begin
            burst_d = 1'b1;
          end else begin
            floor_d = floor_upd;
          end
        end else if (off_hit) begin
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
      out_vld_q <= 1'b0;
    end else begin
      floor_q   <= floor_d;
      burst_q   <= burst_d;
      held_q    <= held_d;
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

  assign out_vld   = out_vld_q;
  assign out_burst = burst_q;
  assign out_avg   = avg_q;

  // ASSERTIONS
  a_gap: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_vld && (s1_vld_q || s2_vld_q)))
    else $error("rim_envdet: samples closer than three cycles");

endmodule

// Fit window, coarse start division and three Gauss-Newton iterations on one shared multiplier, 15 cycles to win_vld (specification: Estimation, Window to Newton iterations).
module rim_newton
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [8:0]  seg_start,
  input  logic [8:0]  seg_end,
  input  logic [6:0]  peak_bin,
  input  logic [15:0] slope,

  output logic        win_vld,
  output logic [8:0]  win_start,
  output logic [1:0]  win_len,     // 0: N = 8, 1: 16, 2: 32, 3: 24

  input  logic        c0_vld,
  input  logic [15:0] c0_theta,

  output logic        th_rdy,
  input  logic        th_vld,
  input  logic [15:0] th_dat,

  output logic        fin_vld,
  output logic [31:0] phi_s,
  output logic [31:0] dphi_s,
  output logic [31:0] ddphi
);

  // JOB REGISTERS
  logic [8:0]         seg_start_q;
  logic [8:0]         seg_end_q;
  logic signed [6:0]  bin_q;       // m_s
  logic signed [15:0] slope_q;     // K_c
  logic [1:0]         len_q;
  logic [7:0]         ctr_q;       // (L - 1) >> 1
  logic               neg_q;       // sign of m_s * K_c
  logic               zero_q;      // K_c = 0

  // WINDOW SEQUENCE
  typedef enum logic [2:0] {
    WS_IDLE,
    WS_DIV,
    WS_CLIP,
    WS_CENTRE,
    WS_WIN
  } win_state_e;

  win_state_e         win_state_q;
  logic [3:0]         div_step_q;
  logic [19:0]        rem_q;       // 2*|m_s|*4096 + |K_c|, then the remainder
  logic [26:0]        div_q;       // 2*|K_c| * 2^step
  logic [10:0]        quo_q;
  logic signed [11:0] shift_q;     // q
  logic [8:0]         centre_q;    // t_c
  logic [8:0]         win_start_q;
  logic               win_vld_q;
  logic signed [9:0]  us_q;        // u_s = 2*(seg_start - t_c) + 1
  logic signed [9:0]  cv_q;        // 2*(t_c - seg_start - ctr) - 1

  // NEWTON STATE
  logic [31:0]        c0_q;
  logic [31:0]        c1_q;
  logic [31:0]        c2_q;
  logic [31:0]        phi_q;
  logic [31:0]        dphi_q;
  logic [16:0]        usq_q;       // u_s^2
  logic [15:0]        theta_c_q;   // theta[t_c]
  logic               theta_c_got_q;
  logic               fin_vld_q;

  // WINDOW SIZE AND DIVIDER INPUTS
  logic [9:0]         seg_len;
  logic [7:0]         seg_ctr;
  logic [1:0]         len_next;
  logic [6:0]         bin_abs;
  logic [15:0]        slope_abs;

  always_comb begin
    seg_len    = {1'b0, seg_end} - {1'b0, seg_start} + 10'd1;
    seg_ctr    = 8'((seg_end - seg_start) >> 1);
    len_next  = 2'd0;
    if (seg_len >= 10'd32) begin
      len_next = 2'd2;
    end else if (seg_len >= 10'd24) begin
      len_next = 2'd3;
    end else if (seg_len >= 10'd16) begin
      len_next = 2'd1;
    end
    bin_abs   = peak_bin[6] ? 7'(-peak_bin) : peak_bin;
    slope_abs = slope[15] ? 16'(-slope) : slope;
  end

  // WINDOW CONSTANTS
  logic [4:0]          half_n;      // N/2
  logic signed [17:0]  u_first;     // 1 - N
  logic signed [17:0]  u_first_sq;  // (N - 1)^2
  logic signed [17:0]  u_first_dd;  // 4*(1 - N) + 4
  logic signed [17:0]  g00;
  logic signed [17:0]  g02;
  logic signed [17:0]  g11;
  logic signed [17:0]  g20;
  logic signed [17:0]  g22;
  logic [4:0]          q0;
  logic [4:0]          q1;
  logic [4:0]          q2;

  // N = 32 unless the window code selects another size
  always_comb begin
    half_n     = 5'd16;
    u_first    = -18'sd31;
    u_first_sq = 18'sd961;
    u_first_dd = -18'sd120;
    g00        = NEWTON_G00[2];
    g02        = NEWTON_G02[2];
    g11        = NEWTON_G11[2];
    g20        = NEWTON_G20[2];
    g22        = NEWTON_G22[2];
    q0         = NEWTON_Q0[2];
    q1         = NEWTON_Q1[2];
    q2         = NEWTON_Q2[2];
    case (len_q)
      2'd0: begin
        half_n     = 5'd4;
        u_first    = -18'sd7;
        u_first_sq = 18'sd49;
        u_first_dd = -18'sd24;
        g00        = NEWTON_G00[0];
        g02        = NEWTON_G02[0];
        g11        = NEWTON_G11[0];
        g20        = NEWTON_G20[0];
        g22        = NEWTON_G22[0];
        q0         = NEWTON_Q0[0];
        q1         = NEWTON_Q1[0];
        q2         = NEWTON_Q2[0];
      end
      2'd1: begin
        half_n     = 5'd8;
        u_first    = -18'sd15;
        u_first_sq = 18'sd225;
        u_first_dd = -18'sd56;
        g00        = NEWTON_G00[1];
        g02        = NEWTON_G02[1];
        g11        = NEWTON_G11[1];
        g20        = NEWTON_G20[1];
        g22        = NEWTON_G22[1];
        q0         = NEWTON_Q0[1];
        q1         = NEWTON_Q1[1];
        q2         = NEWTON_Q2[1];
      end
      2'd3: begin
        half_n     = 5'd12;
        u_first    = -18'sd23;
        u_first_sq = 18'sd529;
        u_first_dd = -18'sd88;
        g00        = NEWTON_G00[3];
        g02        = NEWTON_G02[3];
        g11        = NEWTON_G11[3];
        g20        = NEWTON_G20[3];
        g22        = NEWTON_G22[3];
        q0         = NEWTON_Q0[3];
        q1         = NEWTON_Q1[3];
        q2         = NEWTON_Q2[3];
      end
      default: begin
      end
    endcase
  end

  // WINDOW DATAPATH
  logic [19:0]        div_diff;
  logic               div_ge;
  logic [10:0]        shift_mag;
  logic signed [11:0] centre_raw;   // seg_start + ctr - q
  logic signed [11:0] centre_lo;    // seg_start + N/2
  logic signed [11:0] centre_hi;    // seg_end - N/2 + 1
  logic signed [11:0] centre_max;
  logic [8:0]         centre_min;
  logic [9:0]         us_double;
  logic [9:0]         cv_double;

  always_comb begin
    div_ge     = ({7'd0, rem_q} >= div_q);
    div_diff   = rem_q - div_q[19:0];
    shift_mag  = (quo_q > 11'd1024) ? 11'd1024 : quo_q;
    centre_raw = $signed({3'd0, seg_start_q}) + $signed({4'd0, ctr_q}) - shift_q;
    centre_lo  = $signed({3'd0, seg_start_q}) + $signed({7'd0, half_n});
    centre_hi  = $signed({3'd0, seg_end_q}) - $signed({7'd0, half_n}) + 12'sd1;
    centre_max = (centre_raw > centre_lo) ? centre_raw : centre_lo;
    centre_min = (centre_max < centre_hi) ? centre_max[8:0] : centre_hi[8:0];
    us_double  = {seg_start_q, 1'b1} - {centre_q, 1'b0};
    cv_double  = {centre_q, 1'b0} - {seg_start_q, 1'b0} - {1'b0, ctr_q, 1'b0} - 10'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_state_q <= WS_IDLE;
      seg_start_q <= '0;
      seg_end_q   <= '0;
      bin_q       <= '0;
      slope_q     <= '0;
      len_q       <= '0;
      neg_q       <= 1'b0;
      zero_q      <= 1'b0;
      div_step_q  <= '0;
      rem_q       <= '0;
      div_q       <= '0;
      quo_q       <= '0;
      shift_q     <= '0;
      centre_q    <= '0;
      win_start_q <= '0;
      win_vld_q   <= 1'b0;
      us_q        <= '0;
      cv_q        <= '0;
      ctr_q       <= '0;
    end else begin
      win_vld_q <= 1'b0;
      if (start) begin
        win_state_q <= WS_DIV;
        seg_start_q <= seg_start;
        seg_end_q   <= seg_end;
        bin_q       <= peak_bin;
        slope_q     <= slope;
        len_q       <= len_next;
        ctr_q       <= seg_ctr;
        neg_q       <= peak_bin[6] ^ slope[15];
        zero_q      <= (slope == 16'd0);
        div_step_q  <= 4'd10;
        rem_q       <= {bin_abs, 13'd0} + {4'd0, slope_abs};
        div_q       <= {slope_abs, 11'd0};
        quo_q       <= '0;
      end else begin
        unique case (win_state_q)
          WS_DIV: begin
            // Quotient bits 10..0 only: a quotient of 2048 or more leaves every bit set,
            // 2047, and is clipped to 1024 like any quotient above 1024.
            if (div_ge) begin
              rem_q <= div_diff;
            end
            quo_q <= {quo_q[9:0], div_ge};
            div_q <= {1'b0, div_q[26:1]};
            div_step_q <= div_step_q - 4'd1;
            if (div_step_q == 4'd0) begin
              win_state_q <= WS_CLIP;
            end
          end
          WS_CLIP: begin
            if (zero_q) begin
              shift_q <= '0;
            end else if (neg_q) begin
              shift_q <= -$signed({1'b0, shift_mag});
            end else begin
              shift_q <= $signed({1'b0, shift_mag});
            end
            win_state_q <= WS_CENTRE;
          end
          WS_CENTRE: begin
            centre_q    <= centre_min;
            win_state_q <= WS_WIN;
          end
          WS_WIN: begin
            win_start_q <= centre_q - {4'd0, half_n};
            win_vld_q   <= 1'b1;
            us_q        <= $signed(us_double);
            cv_q        <= $signed(cv_double);
            win_state_q <= WS_IDLE;
          end
          default: begin
            win_state_q <= WS_IDLE;
          end
        endcase
      end
    end
  end

  // MICRO-OPERATIONS
  // Every step is acc = (first ? 0 : acc) + a*b + c; the last step of a group writes
  // bits [sh+31:sh] of the sum into its destination, sh = Q for a Newton update, else 0.
  typedef enum logic [2:0] {
    A_SLOPE,    // K_c * 2^11
    A_US,
    A_C1,
    A_C2,
    A_S0,
    A_S1,
    A_S2
  } a_sel_e;

  typedef enum logic [3:0] {
    B_MINUS1,
    B_CV,       // 2*(t_c - seg_start - ctr) - 1
    B_US,
    B_USQ,
    B_USDD,     // 4*u_s + 4
    B_U0,
    B_U0SQ,
    B_U0DD,
    B_G00,
    B_G02,
    B_G11,
    B_G20,
    B_G22
  } b_sel_e;

  typedef enum logic [2:0] {
    C_ZERO,
    C_BIN,      // m_s * 2^24
    C_THETA,    // theta[t_c] * 2^16
    C_C0,
    C_C1X2,
    C_UPD0,     // c0 * 2^Q0 + 2^(Q0-1)
    C_UPD1,
    C_UPD2
  } c_sel_e;

  typedef enum logic [2:0] {
    D_C0,
    D_C1,
    D_C2,
    D_PHI,
    D_DPHI,
    D_USQ
  } d_sel_e;

  typedef struct packed {
    logic   mul;        // 0: completion step
    a_sel_e a_sel;
    b_sel_e b_sel;
    c_sel_e c_sel;
    d_sel_e dest;
    logic   first;
    logic   last;
    logic   update;     // c += rounded Newton step
    logic   need_theta;
    logic   need_s0;    // S0 final
    logic   need_sums;  // S0, S1 and S2 final
    logic   arm;        // open the theta pass
    logic   loop;       // end of an iteration
  } uop_t;

  localparam logic [3:0] PC_SETUP = 4'd4;
  localparam logic [3:0] PC_FINAL = 4'd12;

  logic [3:0] pc_q;
  logic       run_q;
  logic [1:0] iter_q;
  uop_t       uop;

  always_comb begin
    uop = '{mul: 1'b1, a_sel: A_C2, b_sel: B_MINUS1, c_sel: C_ZERO, dest: D_C0, first: 1'b1,
            last: 1'b1, update: 1'b0, need_theta: 1'b0, need_s0: 1'b0, need_sums: 1'b0,
            arm: 1'b0, loop: 1'b0};
    unique case (pc_q)
      // c1 = K_c * 2^11 * (2*(t_c - seg_start - ctr) - 1) + m_s * 2^24
      4'd0: begin
        uop.a_sel = A_SLOPE;
        uop.b_sel = B_CV;
        uop.c_sel = C_BIN;
        uop.dest  = D_C1;
      end
      4'd1: begin
        uop.a_sel = A_US;
        uop.b_sel = B_US;
        uop.dest  = D_USQ;
      end
      // c0 = theta[t_c] * 2^16 - c1 - c2
      4'd2: begin
        uop.a_sel      = A_C1;
        uop.b_sel      = B_MINUS1;
        uop.c_sel      = C_THETA;
        uop.last       = 1'b0;
        uop.need_theta = 1'b1;
      end
      4'd3: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_MINUS1;
        uop.first = 1'b0;
      end
      // phase and step at u = 1 - N
      4'd4: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_U0DD;
        uop.c_sel = C_C1X2;
        uop.dest  = D_DPHI;
      end
      4'd5: begin
        uop.a_sel = A_C1;
        uop.b_sel = B_U0;
        uop.dest  = D_PHI;
        uop.last  = 1'b0;
      end
      4'd6: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_U0SQ;
        uop.c_sel = C_C0;
        uop.dest  = D_PHI;
        uop.first = 1'b0;
        uop.arm   = 1'b1;
      end
      // Newton updates; c0 last, since only one later step reads it
      4'd7: begin
        uop.a_sel     = A_S0;
        uop.b_sel     = B_G20;
        uop.c_sel     = C_UPD2;
        uop.dest      = D_C2;
        uop.last      = 1'b0;
        uop.update    = 1'b1;
        uop.need_s0   = 1'b1;
      end
      4'd8: begin
        uop.a_sel     = A_S2;
        uop.b_sel     = B_G22;
        uop.dest      = D_C2;
        uop.first     = 1'b0;
        uop.update    = 1'b1;
        uop.need_sums = 1'b1;
      end
      4'd9: begin
        uop.a_sel  = A_S1;
        uop.b_sel  = B_G11;
        uop.c_sel  = C_UPD1;
        uop.dest   = D_C1;
        uop.update = 1'b1;
      end
      4'd10: begin
        uop.a_sel  = A_S0;
        uop.b_sel  = B_G00;
        uop.c_sel  = C_UPD0;
        uop.dest   = D_C0;
        uop.last   = 1'b0;
        uop.update = 1'b1;
      end
      4'd11: begin
        uop.a_sel  = A_S2;
        uop.b_sel  = B_G02;
        uop.dest   = D_C0;
        uop.first  = 1'b0;
        uop.update = 1'b1;
        uop.loop   = 1'b1;
      end
      // NCO start values at u_s
      4'd12: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_USDD;
        uop.c_sel = C_C1X2;
        uop.dest  = D_DPHI;
      end
      4'd13: begin
        uop.a_sel = A_C1;
        uop.b_sel = B_US;
        uop.dest  = D_PHI;
        uop.last  = 1'b0;
      end
      4'd14: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_USQ;
        uop.c_sel = C_C0;
        uop.dest  = D_PHI;
        uop.first = 1'b0;
      end
      default: begin
        uop.mul = 1'b0;
      end
    endcase
  end

  // SCOREBOARD
  // pend_q[d] is set while a group that writes destination d is in flight.
  logic [5:0] pend_q;
  logic [5:0] pend_set;
  logic [5:0] pend_clr;
  logic       s0_ready;
  logic       sums_ready;
  logic       src_busy;
  logic       issue;
  logic       finish;

  always_comb begin
    src_busy = 1'b0;
    unique case (uop.a_sel)
      A_C1:    src_busy = src_busy | pend_q[D_C1];
      A_C2:    src_busy = src_busy | pend_q[D_C2];
      default: src_busy = src_busy;
    endcase
    if (uop.b_sel == B_USQ) begin
      src_busy = src_busy | pend_q[D_USQ];
    end
    unique case (uop.c_sel)
      C_C0, C_UPD0: src_busy = src_busy | pend_q[D_C0];
      C_C1X2, C_UPD1: src_busy = src_busy | pend_q[D_C1];
      C_UPD2:  src_busy = src_busy | pend_q[D_C2];
      default: src_busy = src_busy;
    endcase
    if (uop.need_theta && !theta_c_got_q) begin
      src_busy = 1'b1;
    end
    if (uop.need_s0 && !s0_ready) begin
      src_busy = 1'b1;
    end
    if (uop.need_sums && !sums_ready) begin
      src_busy = 1'b1;
    end
    issue    = run_q && !start && uop.mul && !src_busy;
    finish   = run_q && !start && !uop.mul && !pend_q[D_PHI] && !pend_q[D_DPHI];
    pend_set = '0;
    if (issue) begin
      pend_set[uop.dest] = 1'b1;
    end
  end

  // OPERAND SELECTION
  logic signed [31:0] s0_ext;
  logic signed [31:0] s1_ext;
  logic signed [31:0] s2_ext;
  logic signed [20:0] s0_q;
  logic signed [24:0] s1_q;
  logic signed [29:0] s2_q;
  logic [31:0]        op_a;
  logic [17:0]        op_b;

  always_comb begin
    s0_ext = 32'(s0_q);
    s1_ext = 32'(s1_q);
    s2_ext = 32'(s2_q);
    op_a   = '0;
    unique case (uop.a_sel)
      A_SLOPE: op_a = {{5{slope_q[15]}}, slope_q, 11'd0};
      A_US:    op_a = 32'(us_q);
      A_C1:    op_a = c1_q;
      A_C2:    op_a = c2_q;
      A_S0:    op_a = s0_ext;
      A_S1:    op_a = s1_ext;
      A_S2:    op_a = s2_ext;
      default: op_a = '0;
    endcase
    op_b = '0;
    unique case (uop.b_sel)
      B_MINUS1: op_b = '1;
      B_CV:     op_b = 18'(cv_q);
      B_US:     op_b = 18'(us_q);
      B_USQ:    op_b = {1'b0, usq_q};
      B_USDD:   op_b = 18'($signed({us_q, 2'b00})) + 18'd4;
      B_U0:     op_b = u_first;
      B_U0SQ:   op_b = u_first_sq;
      B_U0DD:   op_b = u_first_dd;
      B_G00:    op_b = g00;
      B_G02:    op_b = g02;
      B_G11:    op_b = g11;
      B_G20:    op_b = g20;
      B_G22:    op_b = g22;
      default:  op_b = '0;
    endcase
  end

  // SHARED MULTIPLIER
  // Operand register, four partial products of the 32x18 product, the 48-bit sum with
  // the addend, then the write-back of the last step of a group.
  logic               m1_vld_q;
  logic [31:0]        m1_a_q;
  logic [17:0]        m1_b_q;
  c_sel_e             m1_c_sel_q;
  d_sel_e             m1_dest_q;
  logic               m1_first_q;
  logic               m1_last_q;
  logic               m1_update_q;

  logic               m2_vld_q;
  logic signed [25:0] m2_ll_q;     // a[15:0] * b[8:0], both unsigned
  logic signed [25:0] m2_lh_q;     // a[15:0] * b[17:9]
  logic signed [25:0] m2_hl_q;     // a[31:16] * b[8:0]
  logic [22:0]        m2_hh_q;     // a[31:16] * b[17:9], bits 22..0 suffice below 2^48
  c_sel_e             m2_c_sel_q;
  d_sel_e             m2_dest_q;
  logic               m2_first_q;
  logic               m2_last_q;
  logic               m2_update_q;

  logic               m3_vld_q;
  d_sel_e             m3_dest_q;
  logic               m3_last_q;
  logic               m3_update_q;
  logic [47:0]        acc_q;

  logic signed [25:0] prod_ll;
  logic signed [25:0] prod_lh;
  logic signed [25:0] prod_hl;
  logic [22:0]        prod_hh;

  always_comb begin
    prod_ll = $signed({1'b0, m1_a_q[15:0]}) * $signed({1'b0, m1_b_q[8:0]});
    prod_lh = $signed({1'b0, m1_a_q[15:0]}) * $signed(m1_b_q[17:9]);
    prod_hl = $signed(m1_a_q[31:16]) * $signed({1'b0, m1_b_q[8:0]});
    prod_hh = 23'($signed(m1_a_q[31:16]) * $signed(m1_b_q[17:9]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_vld_q    <= 1'b0;
      m1_a_q      <= '0;
      m1_b_q      <= '0;
      m1_c_sel_q  <= C_ZERO;
      m1_dest_q   <= D_C0;
      m1_first_q  <= 1'b0;
      m1_last_q   <= 1'b0;
      m1_update_q <= 1'b0;
      m2_vld_q    <= 1'b0;
      m2_ll_q     <= '0;
      m2_lh_q     <= '0;
      m2_hl_q     <= '0;
      m2_hh_q     <= '0;
      m2_c_sel_q  <= C_ZERO;
      m2_dest_q   <= D_C0;
      m2_first_q  <= 1'b0;
      m2_last_q   <= 1'b0;
      m2_update_q <= 1'b0;
      m3_vld_q    <= 1'b0;
      m3_dest_q   <= D_C0;
      m3_last_q   <= 1'b0;
      m3_update_q <= 1'b0;
    end else begin
      m1_vld_q <= issue;
      if (issue) begin
        m1_a_q      <= op_a;
        m1_b_q      <= op_b;
        m1_c_sel_q  <= uop.c_sel;
        m1_dest_q   <= uop.dest;
        m1_first_q  <= uop.first;
        m1_last_q   <= uop.last;
        m1_update_q <= uop.update;
      end
      m2_vld_q <= m1_vld_q && !start;
      if (m1_vld_q) begin
        m2_ll_q     <= prod_ll;
        m2_lh_q     <= prod_lh;
        m2_hl_q     <= prod_hl;
        m2_hh_q     <= prod_hh;
        m2_c_sel_q  <= m1_c_sel_q;
        m2_dest_q   <= m1_dest_q;
        m2_first_q  <= m1_first_q;
        m2_last_q   <= m1_last_q;
        m2_update_q <= m1_update_q;
      end
      m3_vld_q <= m2_vld_q && !start;
      if (m2_vld_q) begin
        m3_dest_q   <= m2_dest_q;
        m3_last_q   <= m2_last_q;
        m3_update_q <= m2_update_q;
      end
    end
  end

  // ACCUMULATOR AND WRITE-BACK
  // The addend is read when its step reaches the accumulator; the scoreboard has
  // already held the step until no group in flight writes that register.
  logic [31:0] upd_src;
  logic [4:0]  upd_shift;
  logic [47:0] addend;
  logic [47:0] acc_base;
  logic [47:0] acc_next;
  logic        set_vld;     // last step of a group that sets its destination
  logic [31:0] set_value;
  logic        upd_vld;     // last step of a Newton update, one cycle later
  logic [4:0]  upd_shift_wb;
  logic [31:0] upd_value;

  always_comb begin
    upd_src   = c2_q;
    upd_shift = q2;
    unique case (m2_c_sel_q)
      C_UPD0: begin
        upd_src   = c0_q;
        upd_shift = q0;
      end
      C_UPD1: begin
        upd_src   = c1_q;
        upd_shift = q1;
      end
      default: begin
        upd_src   = c2_q;
        upd_shift = q2;
      end
    endcase
    addend = '0;
    unique case (m2_c_sel_q)
      C_BIN:   addend = {16'd0, bin_q[6], bin_q, 24'd0};
      C_THETA: addend = {16'd0, theta_c_q, 16'd0};
      C_C0:    addend = {16'd0, c0_q};
      C_C1X2:  addend = {16'd0, c1_q[30:0], 1'b0};
      C_UPD0, C_UPD1, C_UPD2: addend = ({16'd0, upd_src} << upd_shift) | (48'd1 << (upd_shift - 5'd1));
      default: addend = '0;
    endcase
    acc_base = m2_first_q ? 48'd0 : acc_q;
    acc_next = acc_base + {{22{m2_ll_q[25]}}, m2_ll_q} + {{13{m2_lh_q[25]}}, m2_lh_q, 9'd0}
             + {{6{m2_hl_q[25]}}, m2_hl_q, 16'd0} + {m2_hh_q, 25'd0} + addend;
    set_vld   = m2_vld_q && m2_last_q && !m2_update_q;
    set_value = acc_next[31:0];
    upd_shift_wb = q2;
    unique case (m3_dest_q)
      D_C0:    upd_shift_wb = q0;
      D_C1:    upd_shift_wb = q1;
      default: upd_shift_wb = q2;
    endcase
    upd_vld   = m3_vld_q && m3_last_q && m3_update_q;
    upd_value = acc_q[{1'b0, upd_shift_wb} +: 32];
    pend_clr  = '0;
    if (set_vld) begin
      pend_clr[m2_dest_q] = 1'b1;
    end
    if (upd_vld) begin
      pend_clr[m3_dest_q] = 1'b1;
    end
  end

  // THETA PASS
  logic               pass_q;      // the pass is open
  logic [5:0]         pass_cnt_q;
  logic signed [5:0]  pass_u_q;
  logic [9:0]         pass_usq_q;
  logic               th_take;
  logic [15:0]        th_r;
  logic [9:0]         usq_step;

  logic               ra_vld_q;
  logic               ra_first_q;
  logic signed [15:0] ra_r_q;
  logic signed [5:0]  ra_u_q;
  logic [9:0]         ra_usq_q;

  logic               rb_vld_q;
  logic               rb_first_q;
  logic signed [21:0] rb_ur_q;
  logic signed [25:0] rb_usqr_q;

  logic signed [21:0] ur_prod;
  logic signed [25:0] usqr_prod;

  always_comb begin
    th_take    = th_vld && th_rdy;
    th_r       = th_dat - phi_q[31:16] - {15'd0, (phi_q[15:0] > 16'h8000)};
    usq_step   = pass_usq_q + 10'($signed({pass_u_q, 2'b00})) + 10'd4;
    ur_prod    = ra_u_q * ra_r_q;
    usqr_prod  = $signed({1'b0, ra_usq_q}) * ra_r_q;
    s0_ready   = !pass_q && !ra_vld_q;
    sums_ready = !pass_q && !ra_vld_q && !rb_vld_q;
  end

  assign th_rdy = pass_q && !pend_q[D_PHI] && !pend_q[D_DPHI];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q     <= 1'b0;
      pass_cnt_q <= '0;
      pass_u_q   <= '0;
      pass_usq_q <= '0;
      ra_vld_q   <= 1'b0;
      ra_first_q <= 1'b0;
      ra_r_q     <= '0;
      ra_u_q     <= '0;
      ra_usq_q   <= '0;
      rb_vld_q   <= 1'b0;
      rb_first_q <= 1'b0;
      rb_ur_q    <= '0;
      rb_usqr_q  <= '0;
      s0_q       <= '0;
      s1_q       <= '0;
      s2_q       <= '0;
    end else begin
      if (start) begin
        pass_q <= 1'b0;
      end else if (issue && uop.arm) begin
        pass_q     <= 1'b1;
        pass_cnt_q <= '0;
        pass_u_q   <= u_first[5:0];
        pass_usq_q <= u_first_sq[9:0];
      end else if (th_take) begin
        pass_cnt_q <= pass_cnt_q + 6'd1;
        pass_u_q   <= pass_u_q + 6'sd2;
        pass_usq_q <= usq_step;
        if (pass_cnt_q == {half_n, 1'b0} - 6'd1) begin
          pass_q <= 1'b0;
        end
      end

      // residual
      ra_vld_q <= th_take && !start;
      if (th_take) begin
        ra_first_q <= (pass_cnt_q == 6'd0);
        ra_r_q     <= $signed(th_r);
        ra_u_q     <= pass_u_q;
        ra_usq_q   <= pass_usq_q;
      end

      // weighted residuals
      rb_vld_q <= ra_vld_q && !start;
      if (ra_vld_q) begin
        rb_first_q <= ra_first_q;
        rb_ur_q    <= ur_prod;
        rb_usqr_q  <= usqr_prod;
        s0_q       <= (ra_first_q ? 21'sd0 : s0_q) + 21'(ra_r_q);
      end

      // sums
      if (rb_vld_q) begin
        s1_q <= (rb_first_q ? 25'sd0 : s1_q) + 25'(rb_ur_q);
        s2_q <= (rb_first_q ? 30'sd0 : s2_q) + 30'(rb_usqr_q);
      end
    end
  end

  // SEQUENCER AND STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q         <= 1'b0;
      pc_q          <= '0;
      iter_q        <= '0;
      pend_q        <= '0;
      acc_q         <= '0;
      c0_q          <= '0;
      c1_q          <= '0;
      c2_q          <= '0;
      phi_q         <= '0;
      dphi_q        <= '0;
      usq_q         <= '0;
      theta_c_q     <= '0;
      theta_c_got_q <= 1'b0;
      fin_vld_q     <= 1'b0;
    end else begin
      fin_vld_q <= 1'b0;
      if (start) begin
        assert (seg_len >= 10'(L_MIN) && seg_len <= 10'(SEG_LEN))
          else $error("rim_newton: segment length %0d outside %0d..%0d", seg_len, L_MIN, SEG_LEN);
        run_q         <= 1'b0;
        pend_q        <= '0;
        theta_c_got_q <= 1'b0;
        c2_q          <= {{6{slope[15]}}, slope, 10'd0};
      end else begin
        if (win_state_q == WS_WIN) begin
          run_q  <= 1'b1;
          pc_q   <= '0;
          iter_q <= '0;
        end
        if (issue) begin
          if (uop.loop) begin
            iter_q <= iter_q + 2'd1;
            pc_q   <= (iter_q == 2'd2) ? PC_FINAL : PC_SETUP;
          end else begin
            pc_q <= pc_q + 4'd1;
          end
        end
        if (finish) begin
          run_q     <= 1'b0;
          fin_vld_q <= 1'b1;
        end
        pend_q <= (pend_q & ~pend_clr) | pend_set;

        if (c0_vld) begin
          theta_c_q     <= c0_theta;
          theta_c_got_q <= 1'b1;
        end

        assert (!th_vld || th_rdy)
          else $error("rim_newton: theta while th_rdy is low");

        if (m2_vld_q) begin
          acc_q <= acc_next;
        end
        // A set and an update never meet on one register: c0 and c1 are set only
        // before the first pass, when no update is in flight.
        if (upd_vld && m3_dest_q == D_C0) begin
          c0_q <= upd_value;
        end else if (set_vld && m2_dest_q == D_C0) begin
          c0_q <= set_value;
        end
        if (upd_vld && m3_dest_q == D_C1) begin
          c1_q <= upd_value;
        end else if (set_vld && m2_dest_q == D_C1) begin
          c1_q <= set_value;
        end
        if (upd_vld && m3_dest_q == D_C2) begin
          c2_q <= upd_value;
        end
        if (set_vld && m2_dest_q == D_USQ) begin
          usq_q <= set_value[16:0];
        end
        if (set_vld && m2_dest_q == D_PHI) begin
          phi_q <= set_value;
        end else if (th_take) begin
          phi_q <= phi_q + dphi_q;
        end
        if (set_vld && m2_dest_q == D_DPHI) begin
          dphi_q <= set_value;
        end else if (th_take) begin
          dphi_q <= dphi_q + {c2_q[28:0], 3'd0};
        end
      end
    end
  end

  // OUTPUTS
  assign win_vld   = win_vld_q;
  assign win_start = win_start_q;
  assign win_len   = len_q;
  assign fin_vld   = fin_vld_q;
  assign phi_s     = phi_q;
  assign dphi_s    = dphi_q;
  assign ddphi     = {c2_q[28:0], 3'd0};

endmodule

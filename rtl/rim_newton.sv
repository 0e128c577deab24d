// Fit window, coarse start division and three Gauss-Newton iterations on one shared multiplier, 15 cycles to win_vld (specification: Estimation, Window to Newton iterations).
module rim_newton
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  // ARITHMETIC
  // Ripple-carry adders where the path has the time; the flow maps + onto
  // Kogge-Stone adders.
  function automatic logic [31:0] add_rc(input logic [31:0] a, input logic [31:0] b, input logic ci);
    logic [31:0] sum;
    logic        c;
    c = ci;
    for (int i = 0; i < 32; i++) begin
      sum[i] = a[i] ^ b[i] ^ c;
      c      = (a[i] & b[i]) | (c & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  // a < b for signed values whose difference fits 16 bits
  function automatic logic less(input logic [15:0] a, input logic [15:0] b);
    logic c;
    c = 1'b1;
    for (int i = 0; i < 15; i++) begin
      c = (a[i] & ~b[i]) | (c & (a[i] ^ ~b[i]));
    end
    return a[15] ^ ~b[15] ^ c;
  endfunction

  // every NEWTON_Q within 7 below its extraction bit
  function automatic logic qx_fits();
    logic ok;
    ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      ok = ok && (int'(NEWTON_Q0[k]) <= NEWTON_QX0) && (int'(NEWTON_Q0[k]) + 7 >= NEWTON_QX0);
      ok = ok && (int'(NEWTON_Q1[k]) <= NEWTON_QX) && (int'(NEWTON_Q1[k]) + 7 >= NEWTON_QX);
      ok = ok && (int'(NEWTON_Q2[k]) <= NEWTON_QX) && (int'(NEWTON_Q2[k]) + 7 >= NEWTON_QX);
    end
    return ok;
  endfunction

  // carry-save step: {carry, sum}
  function automatic logic [69:0] csa(input logic [34:0] x, input logic [34:0] y, input logic [34:0] z);
    logic [33:0] maj;
    maj = (x[33:0] & y[33:0]) | (x[33:0] & z[33:0]) | (y[33:0] & z[33:0]);
    return {maj, 1'b0, x ^ y ^ z};
  endfunction

  // Signed 17 x 18 product: radix-4 Booth rows with the sign-extension constants
  // in a tenth row, a carry-save tree and the final sum.
  function automatic logic [34:0] mul_booth(input logic [16:0] a, input logic [17:0] b);
    logic [34:0] pp [10];
    logic [34:0] k;
    logic [2:0]  g;
    logic [17:0] m;
    logic        neg;
    logic [69:0] l1a;
    logic [69:0] l1b;
    logic [69:0] l1c;
    logic [69:0] l2a;
    logic [69:0] l2b;
    logic [69:0] l3;
    logic [69:0] l4;
    logic [69:0] l5;
    k = '0;
    for (int i = 0; i < 9; i++) begin
      g   = {b[2*i+1], b[2*i], (i == 0) ? 1'b0 : b[(i == 0) ? 0 : 2*i-1]};  // index legal for i = 0
      neg = g[2] & ~(g[1] & g[0]);
      unique case (g)
        3'b001, 3'b010, 3'b101, 3'b110: m = {a[16], a};
        3'b011, 3'b100:                 m = {a, 1'b0};
        default:                        m = '0;
      endcase
      m     = m ^ {18{neg}};
      pp[i] = '0;
      for (int j = 0; j < 18; j++) begin
        pp[i][2*i+j] = (j == 17) ? ~m[j] : m[j];
      end
      k      = k - (35'd1 << (2 * i + 17));
      k[2*i] = neg;
    end
    pp[9] = k;
    l1a = csa(pp[0], pp[1], pp[2]);
    l1b = csa(pp[3], pp[4], pp[5]);
    l1c = csa(pp[6], pp[7], pp[9]);
    l2a = csa(l1a[34:0], l1a[69:35], l1b[34:0]);
    l2b = csa(l1b[69:35], l1c[34:0], l1c[69:35]);
    l3  = csa(l2a[34:0], l2a[69:35], l2b[34:0]);
    l4  = csa(l3[34:0], l3[69:35], l2b[69:35]);
    l5  = csa(l4[34:0], l4[69:35], pp[8]);
    return l5[34:0] + l5[69:35];
  endfunction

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
  logic [29:0]        div_q;       // {remainder, numerator bits not yet taken}, then quotient bits
  logic [16:0]        dvs_q;       // 2*|K_c|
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
  logic [9:0]         seg_diff;
  logic [9:0]         seg_len;
  logic [7:0]         seg_ctr;
  logic [1:0]         len_next;
  logic [6:0]         bin_abs;
  logic [15:0]        slope_abs;
  logic [19:0]        div_num;     // 2*|m_s|*4096 + |K_c|

  always_comb begin
    // Prefix adders on the start path: it begins at the engine's job and peak registers.
    seg_diff  = 10'({1'b0, seg_end} - {1'b0, seg_start});
    seg_len   = seg_diff + 10'd1;
    seg_ctr   = seg_diff[8:1];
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
    div_num   = 20'({bin_abs, 13'd0}) + 20'(slope_abs);
  end

  // WINDOW CONSTANTS
  logic [4:0]          half_n;      // N/2
  logic signed [17:0]  u_first;     // 1 - N
  logic signed [17:0]  u_first_sq;  // (N - 1)^2
  logic signed [17:0]  u_first_dd;  // 4*(1 - N) + 4
  logic signed [17:0]  g00;
  logic signed [17:0]  g02;
  logic signed [17:0]  g11_neg;     // -G11
  logic signed [17:0]  g20;
  logic signed [17:0]  g22;
  logic [2:0]          sh0;         // NEWTON_QX0 - Q0
  logic [2:0]          sh1;         // NEWTON_QX - Q1
  logic [2:0]          sh2;         // NEWTON_QX - Q2

  // N = 32 unless the window code selects another size
  always_comb begin
    half_n     = 5'd16;
    u_first    = -18'sd31;
    u_first_sq = 18'sd961;
    u_first_dd = -18'sd120;
    g00        = NEWTON_G00[2];
    g02        = NEWTON_G02[2];
    g11_neg    = -NEWTON_G11[2];
    g20        = NEWTON_G20[2];
    g22        = NEWTON_G22[2];
    sh0        = 3'(NEWTON_QX0 - NEWTON_Q0[2]);
    sh1        = 3'(NEWTON_QX - NEWTON_Q1[2]);
    sh2        = 3'(NEWTON_QX - NEWTON_Q2[2]);
    case (len_q)
      2'd0: begin
        half_n     = 5'd4;
        u_first    = -18'sd7;
        u_first_sq = 18'sd49;
        u_first_dd = -18'sd24;
        g00        = NEWTON_G00[0];
        g02        = NEWTON_G02[0];
        g11_neg    = -NEWTON_G11[0];
        g20        = NEWTON_G20[0];
        g22        = NEWTON_G22[0];
        sh0        = 3'(NEWTON_QX0 - NEWTON_Q0[0]);
        sh1        = 3'(NEWTON_QX - NEWTON_Q1[0]);
        sh2        = 3'(NEWTON_QX - NEWTON_Q2[0]);
      end
      2'd1: begin
        half_n     = 5'd8;
        u_first    = -18'sd15;
        u_first_sq = 18'sd225;
        u_first_dd = -18'sd56;
        g00        = NEWTON_G00[1];
        g02        = NEWTON_G02[1];
        g11_neg    = -NEWTON_G11[1];
        g20        = NEWTON_G20[1];
        g22        = NEWTON_G22[1];
        sh0        = 3'(NEWTON_QX0 - NEWTON_Q0[1]);
        sh1        = 3'(NEWTON_QX - NEWTON_Q1[1]);
        sh2        = 3'(NEWTON_QX - NEWTON_Q2[1]);
      end
      2'd3: begin
        half_n     = 5'd12;
        u_first    = -18'sd23;
        u_first_sq = 18'sd529;
        u_first_dd = -18'sd88;
        g00        = NEWTON_G00[3];
        g02        = NEWTON_G02[3];
        g11_neg    = -NEWTON_G11[3];
        g20        = NEWTON_G20[3];
        g22        = NEWTON_G22[3];
        sh0        = 3'(NEWTON_QX0 - NEWTON_Q0[3]);
        sh1        = 3'(NEWTON_QX - NEWTON_Q1[3]);
        sh2        = 3'(NEWTON_QX - NEWTON_Q2[3]);
      end
      default: begin
      end
    endcase
  end

  // WINDOW DATAPATH
  // Restoring division, one quotient bit a cycle, bits 10 down to 0. The partial
  // remainder never exceeds the numerator bits taken so far, below 2^19 before the
  // last step; a quotient of 2048 or more leaves every bit set, 2047, and is clipped
  // to 1024 like any quotient above 1024.
  logic [20:0]        div_diff;
  logic [19:0]        div_rem;
  logic [10:0]        shift_mag;
  logic [15:0]        centre_raw;   // seg_start + ctr - q
  logic [15:0]        centre_lo;    // seg_start + N/2
  logic [15:0]        centre_hi;    // seg_end - N/2 + 1
  logic [15:0]        centre_max;
  logic [8:0]         centre_min;
  logic [9:0]         us_double;
  logic [9:0]         cv_double;

  always_comb begin
    div_rem    = {div_q[29:11], div_q[10]};
    div_diff   = 21'(add_rc({12'd0, div_rem}, ~{15'd0, dvs_q}, 1'b1));
    shift_mag  = (div_q[10] && (div_q[9:0] != 10'd0)) ? 11'd1024 : div_q[10:0];
    // 16-bit two's complement: every difference below keeps its sign in bit 15
    centre_raw = 16'(add_rc(add_rc(32'(seg_start_q), 32'(ctr_q), 1'b0), ~32'(shift_q), 1'b1));
    centre_lo  = 16'(add_rc(32'(seg_start_q), 32'(half_n), 1'b0));
    centre_hi  = 16'(add_rc(32'(seg_end_q), ~32'(5'(half_n - 5'd1)), 1'b1));
    centre_max = less(centre_lo, centre_raw) ? centre_raw : centre_lo;
    centre_min = less(centre_max, centre_hi) ? centre_max[8:0] : centre_hi[8:0];
    us_double  = {9'(add_rc({23'd0, seg_start_q}, ~{23'd0, centre_q}, 1'b1)), 1'b1};
    cv_double  = {9'(add_rc(add_rc({23'd0, centre_q}, ~{23'd0, seg_start_q}, 1'b1), ~{24'd0, ctr_q}, 1'b0)), 1'b1};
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
      div_q       <= '0;
      dvs_q       <= '0;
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
        div_q       <= {10'd0, div_num};
        dvs_q       <= {slope_abs, 1'b0};
      end else begin
        unique case (win_state_q)
          WS_DIV: begin
            // div_q shifts left one bit a step; the quotient bit enters at bit 0
            if (!div_diff[20]) begin
              div_q <= {div_diff[18:0], div_q[9:0], 1'b1};
            end else begin
              div_q <= {div_q[28:0], 1'b0};
            end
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
            win_start_q <= 9'(add_rc({23'd0, centre_q}, ~{27'd0, half_n}, 1'b1));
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
  // bits [sh+31:sh] of the sum into its destination: sh = 0, or for a Newton update
  // sh = QX and c = c_i * 2^QX + 2^(QX-1), the sums scaled by 2^(QX-Q_i):
  // (2^(QX-Q)*G*S + 2^(QX-1)) >> QX = (G*S + 2^(Q-1)) >> Q.
  // The pass leaves S0, T1 = sum (N-1-i)*r and T2 = sum (N-1-i)*(N-2-i)/2 * r; with
  // u0 = 1 - N:  S1 = -(u0*S0 + 2*T1),  S2 = u0^2*S0 + (4*u0 + 4)*T1 + 8*T2.
  typedef enum logic [2:0] {
    A_SLOPE,    // K_c * 2^11
    A_US,
    A_C1,
    A_C2,
    A_S0,
    A_S1,       // T1, then -S1
    A_S2        // T2, then S2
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
    B_G11N,     // -G11
    B_G20,
    B_G22
  } b_sel_e;

  typedef enum logic [3:0] {
    C_ZERO,
    C_BIN,      // m_s * 2^24
    C_THETA,    // theta[t_c] * 2^16
    C_C0,
    C_C1X2,
    C_T1X2,     // 2*T1
    C_T2X8,     // 8*T2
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
    D_USQ,
    D_S1,
    D_S2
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
    logic   need_sums;  // S0, T1 and T2 final
    logic   arm;        // open the theta pass
    logic   loop;       // end of an iteration
  } uop_t;

  localparam logic [4:0] PC_SETUP = 5'd4;
  localparam logic [4:0] PC_FINAL = 5'd15;

  logic [4:0] pc_q;
  logic       run_q;
  logic [1:0] iter_q;
  uop_t       uop;

  always_comb begin
    uop = '{mul: 1'b1, a_sel: A_C2, b_sel: B_MINUS1, c_sel: C_ZERO, dest: D_C0, first: 1'b1,
            last: 1'b1, update: 1'b0, need_theta: 1'b0, need_sums: 1'b0, arm: 1'b0, loop: 1'b0};
    unique case (pc_q)
      // c1 = K_c * 2^11 * (2*(t_c - seg_start - ctr) - 1) + m_s * 2^24
      5'd0: begin
        uop.a_sel = A_SLOPE;
        uop.b_sel = B_CV;
        uop.c_sel = C_BIN;
        uop.dest  = D_C1;
      end
      5'd1: begin
        uop.a_sel = A_US;
        uop.b_sel = B_US;
        uop.dest  = D_USQ;
      end
      // c0 = theta[t_c] * 2^16 - c1 - c2
      5'd2: begin
        uop.a_sel      = A_C1;
        uop.b_sel      = B_MINUS1;
        uop.c_sel      = C_THETA;
        uop.last       = 1'b0;
        uop.need_theta = 1'b1;
      end
      5'd3: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_MINUS1;
        uop.first = 1'b0;
      end
      // phase and step at u = 1 - N
      5'd4: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_U0DD;
        uop.c_sel = C_C1X2;
        uop.dest  = D_DPHI;
      end
      5'd5: begin
        uop.a_sel = A_C1;
        uop.b_sel = B_U0;
        uop.dest  = D_PHI;
        uop.last  = 1'b0;
      end
      5'd6: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_U0SQ;
        uop.c_sel = C_C0;
        uop.dest  = D_PHI;
        uop.first = 1'b0;
        uop.arm   = 1'b1;
      end
      // S2 and -S1 from the pass sums
      5'd7: begin
        uop.a_sel     = A_S0;
        uop.b_sel     = B_U0SQ;
        uop.c_sel     = C_T2X8;
        uop.dest      = D_S2;
        uop.last      = 1'b0;
        uop.need_sums = 1'b1;
      end
      5'd8: begin
        uop.a_sel = A_S1;
        uop.b_sel = B_U0DD;
        uop.dest  = D_S2;
        uop.first = 1'b0;
      end
      5'd9: begin
        uop.a_sel = A_S0;
        uop.b_sel = B_U0;
        uop.c_sel = C_T1X2;
        uop.dest  = D_S1;
      end
      // Newton updates; c0 last, since only one later step reads it
      5'd10: begin
        uop.a_sel  = A_S0;
        uop.b_sel  = B_G20;
        uop.c_sel  = C_UPD2;
        uop.dest   = D_C2;
        uop.last   = 1'b0;
        uop.update = 1'b1;
      end
      5'd11: begin
        uop.a_sel  = A_S2;
        uop.b_sel  = B_G22;
        uop.dest   = D_C2;
        uop.first  = 1'b0;
        uop.update = 1'b1;
      end
      5'd12: begin
        uop.a_sel  = A_S1;
        uop.b_sel  = B_G11N;
        uop.c_sel  = C_UPD1;
        uop.dest   = D_C1;
        uop.update = 1'b1;
      end
      5'd13: begin
        uop.a_sel  = A_S0;
        uop.b_sel  = B_G00;
        uop.c_sel  = C_UPD0;
        uop.dest   = D_C0;
        uop.last   = 1'b0;
        uop.update = 1'b1;
      end
      5'd14: begin
        uop.a_sel  = A_S2;
        uop.b_sel  = B_G02;
        uop.dest   = D_C0;
        uop.first  = 1'b0;
        uop.update = 1'b1;
        uop.loop   = 1'b1;
      end
      // NCO start values at u_s
      5'd15: begin
        uop.a_sel = A_C2;
        uop.b_sel = B_USDD;
        uop.c_sel = C_C1X2;
        uop.dest  = D_DPHI;
      end
      5'd16: begin
        uop.a_sel = A_C1;
        uop.b_sel = B_US;
        uop.dest  = D_PHI;
        uop.last  = 1'b0;
      end
      5'd17: begin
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
  logic [7:0] pend_q;
  logic [7:0] pend_set;
  logic [7:0] pend_clr;
  logic       sums_ready;
  logic       src_busy;
  logic       m1_lo_q;     // the multiplier takes the low half of m1_a_q this cycle
  logic       issue;
  logic       finish;

  always_comb begin
    src_busy = 1'b0;
    unique case (uop.a_sel)
      A_C1:    src_busy = src_busy | pend_q[D_C1];
      A_C2:    src_busy = src_busy | pend_q[D_C2];
      A_S1:    src_busy = src_busy | pend_q[D_S1];
      A_S2:    src_busy = src_busy | pend_q[D_S2];
      default: src_busy = src_busy;
    endcase
    if (uop.b_sel == B_USQ) begin
      src_busy = src_busy | pend_q[D_USQ];
    end
    unique case (uop.c_sel)
      C_C0, C_UPD0:   src_busy = src_busy | pend_q[D_C0];
      C_C1X2, C_UPD1: src_busy = src_busy | pend_q[D_C1];
      C_UPD2:         src_busy = src_busy | pend_q[D_C2];
      default:        src_busy = src_busy;
    endcase
    if (uop.need_theta && !theta_c_got_q) begin
      src_busy = 1'b1;
    end
    if (uop.need_sums && !sums_ready) begin
      src_busy = 1'b1;
    end
    // one step every two cycles: the multiplier holds m1 for both halves
    issue    = run_q && !start && uop.mul && !src_busy && !m1_lo_q;
    finish   = run_q && !start && !uop.mul && !pend_q[D_PHI] && !pend_q[D_DPHI];
    pend_set = '0;
    if (issue) begin
      pend_set[uop.dest] = 1'b1;
    end
  end

  // OPERAND SELECTION
  logic signed [20:0] s0_q;
  logic signed [24:0] s1_q;
  logic signed [29:0] s2_q;
  logic [31:0]        op_a;
  logic [2:0]         op_a_sh;
  logic [17:0]        op_b;

  always_comb begin
    op_a = '0;
    unique case (uop.a_sel)
      A_SLOPE: op_a = {{5{slope_q[15]}}, slope_q, 11'd0};
      A_US:    op_a = 32'(us_q);
      A_C1:    op_a = c1_q;
      A_C2:    op_a = c2_q;
      A_S0:    op_a = 32'(s0_q);
      A_S1:    op_a = 32'(s1_q);
      A_S2:    op_a = 32'(s2_q);
      default: op_a = '0;
    endcase
    // a Newton update scales its sums by 2^(QX - Q), so that every update of one
    // coefficient rounds and extracts at the same bit
    op_a_sh = '0;
    if (uop.update) begin
      unique case (uop.dest)
        D_C0:    op_a_sh = sh0;
        D_C1:    op_a_sh = sh1;
        default: op_a_sh = sh2;
      endcase
    end
    op_a = op_a << op_a_sh;
    op_b = '0;
    unique case (uop.b_sel)
      B_MINUS1: op_b = '1;
      B_CV:     op_b = 18'(cv_q);
      B_US:     op_b = 18'(us_q);
      B_USQ:    op_b = {1'b0, usq_q};
      B_USDD:   op_b = 18'(add_rc(32'($signed({us_q, 2'b00})), 32'd4, 1'b0));
      B_U0:     op_b = u_first;
      B_U0SQ:   op_b = u_first_sq;
      B_U0DD:   op_b = u_first_dd;
      B_G00:    op_b = g00;
      B_G02:    op_b = g02;
      B_G11N:   op_b = g11_neg;
      B_G20:    op_b = g20;
      B_G22:    op_b = g22;
      default:  op_b = '0;
    endcase
  end

  // SHARED MULTIPLIER
  // Operand register, then a 17 x 18 product a cycle: the low half of a (unsigned),
  // then the high half (signed), added at 2^0 and 2^16 into the accumulator, which
  // keeps bits up to NEWTON_QX + 31, the highest that a step writes.
  // The addend goes in with the low half; the high half ends the step.
  logic               m1_hi_q;
  logic [16:0]        m1_a_q;      // the half of a that the multiplier takes
  logic [15:0]        m1_a_hi_q;
  logic [17:0]        m1_b_q;
  c_sel_e             m1_c_sel_q;
  d_sel_e             m1_dest_q;
  logic               m1_first_q;
  logic               m1_last_q;
  logic               m1_update_q;

  logic               m2_vld_q;
  logic               m2_hi_q;
  logic [34:0]        m2_p_q;
  c_sel_e             m2_c_sel_q;
  d_sel_e             m2_dest_q;
  logic               m2_first_q;
  logic               m2_last_q;
  logic               m2_update_q;

  logic               m3_vld_q;
  d_sel_e             m3_dest_q;
  logic               m3_last_q;
  logic               m3_update_q;
  localparam int unsigned AW = NEWTON_QX + 32;

  logic [AW-1:0]      acc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_lo_q     <= 1'b0;
      m1_hi_q     <= 1'b0;
      m1_a_q      <= '0;
      m1_a_hi_q   <= '0;
      m1_b_q      <= '0;
      m1_c_sel_q  <= C_ZERO;
      m1_dest_q   <= D_C0;
      m1_first_q  <= 1'b0;
      m1_last_q   <= 1'b0;
      m1_update_q <= 1'b0;
      m2_vld_q    <= 1'b0;
      m3_vld_q    <= 1'b0;
      m3_dest_q   <= D_C0;
      m3_last_q   <= 1'b0;
      m3_update_q <= 1'b0;
    end else begin
      m1_lo_q <= issue;
      m1_hi_q <= m1_lo_q && !start;
      if (issue) begin
        m1_a_q      <= {1'b0, op_a[15:0]};
        m1_a_hi_q   <= op_a[31:16];
        m1_b_q      <= op_b;
        m1_c_sel_q  <= uop.c_sel;
        m1_dest_q   <= uop.dest;
        m1_first_q  <= uop.first;
        m1_last_q   <= uop.last;
        m1_update_q <= uop.update;
      end else if (m1_lo_q) begin
        m1_a_q <= {m1_a_hi_q[15], m1_a_hi_q};
      end
      m2_vld_q    <= (m1_lo_q || m1_hi_q) && !start;
      m3_vld_q    <= m2_vld_q && m2_hi_q && !start;
      if (m2_vld_q && m2_hi_q) begin
        m3_dest_q   <= m2_dest_q;
        m3_last_q   <= m2_last_q;
        m3_update_q <= m2_update_q;
      end
    end
  end

  // PRODUCT STAGE
  // Loads with both halves of a step, also in a start cycle that drops the step,
  // because no reader takes m2 while m2_vld_q is low.
  logic product_load;
  logic product_gclk;

  assign product_load = m1_lo_q || m1_hi_q;

  rim_cg u_product_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (product_load),
    .test_en_i (scan_en),
    .gclk_o    (product_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      m2_hi_q     <= 1'b0;
      m2_p_q      <= '0;
      m2_c_sel_q  <= C_ZERO;
      m2_dest_q   <= D_C0;
      m2_first_q  <= 1'b0;
      m2_last_q   <= 1'b0;
      m2_update_q <= 1'b0;
    end else begin
      m2_hi_q     <= m1_hi_q;
      m2_p_q      <= mul_booth(m1_a_q, m1_b_q);
      m2_c_sel_q  <= m1_c_sel_q;
      m2_dest_q   <= m1_dest_q;
      m2_first_q  <= m1_first_q;
      m2_last_q   <= m1_last_q;
      m2_update_q <= m1_update_q;
    end
  end

  // ACCUMULATOR AND WRITE-BACK
  // The addend is read when its step reaches the accumulator; the scoreboard has
  // already held the step until no group in flight writes that register.
  logic [AW-1:0] addend;
  logic [AW-1:0] acc_base;
  logic [AW-1:0] acc_prod;
  logic [AW-1:0] acc_add;
  logic [AW-2:0] acc_maj;
  logic [AW-1:0] acc_next;
  logic        set_vld;     // last step of a group that sets its destination
  logic [31:0] set_value;
  logic        upd_vld;     // last step of a Newton update, one cycle later
  logic [31:0] upd_value;

  always_comb begin
    addend = '0;
    unique case (m2_c_sel_q)
      C_BIN:   addend = AW'({bin_q[6], bin_q, 24'd0});
      C_THETA: addend = AW'({theta_c_q, 16'd0});
      C_C0:    addend = AW'(c0_q);
      C_C1X2:  addend = AW'({c1_q[30:0], 1'b0});
      C_T1X2:  addend = AW'({s1_q, 1'b0});
      C_T2X8:  addend = AW'({s2_q, 3'd0});
      C_UPD0:  addend = AW'({c0_q, 1'b1, (NEWTON_QX0-1)'(0)});
      C_UPD1:  addend = AW'({c1_q, 1'b1, (NEWTON_QX-1)'(0)});
      C_UPD2:  addend = AW'({c2_q, 1'b1, (NEWTON_QX-1)'(0)});
      default: addend = '0;
    endcase
    if (m2_hi_q) begin
      acc_base = acc_q;
      acc_prod = {m2_p_q[AW-17:0], 16'd0};
    end else begin
      acc_base = m2_first_q ? '0 : acc_q;
      acc_prod = AW'($signed(m2_p_q));
    end
    acc_add   = m2_hi_q ? '0 : addend;
    acc_maj   = (acc_base[AW-2:0] & acc_prod[AW-2:0]) | (acc_base[AW-2:0] & acc_add[AW-2:0])
              | (acc_prod[AW-2:0] & acc_add[AW-2:0]);
    acc_next  = (acc_base ^ acc_prod ^ acc_add) + {acc_maj, 1'b0};
    set_vld   = m2_vld_q && m2_hi_q && m2_last_q && !m2_update_q;
    set_value = acc_next[31:0];
    upd_vld   = m3_vld_q && m3_last_q && m3_update_q;
    upd_value = (m3_dest_q == D_C0) ? acc_q[NEWTON_QX0+31:NEWTON_QX0] : acc_q[NEWTON_QX+31:NEWTON_QX];
    pend_clr  = '0;
    if (set_vld) begin
      pend_clr[m2_dest_q] = 1'b1;
    end
    if (upd_vld) begin
      pend_clr[m3_dest_q] = 1'b1;
    end
  end

  // THETA PASS
  // Three running sums, each adding the previous value of the one before it.
  logic               pass_q;      // the pass is open
  logic [5:0]         pass_cnt_q;
  logic               th_take;
  logic [15:0]        th_r;
  logic               ra_vld_q;
  logic               ra_first_q;
  logic signed [15:0] ra_r_q;

  always_comb begin
    th_take    = th_vld && th_rdy;
    // r = theta - phi_hi - (phi_lo > 2^15), the rounding of (theta*2^16 - phi + 2^15) >> 16
    th_r       = 16'(add_rc({16'd0, th_dat}, {16'd0, ~phi_q[31:16]},
                            !(phi_q[15] && (phi_q[14:0] != 15'd0))));
    sums_ready = !pass_q && !ra_vld_q;
  end

  assign th_rdy = pass_q && !pend_q[D_PHI] && !pend_q[D_DPHI];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q     <= 1'b0;
      pass_cnt_q <= '0;
      ra_vld_q   <= 1'b0;
      ra_first_q <= 1'b0;
      ra_r_q     <= '0;
    end else begin
      if (start) begin
        pass_q <= 1'b0;
      end else if (issue && uop.arm) begin
        pass_q     <= 1'b1;
        pass_cnt_q <= '0;
      end else if (th_take) begin
        pass_cnt_q <= pass_cnt_q + 6'd1;
        if (pass_cnt_q == {half_n, 1'b0} - 6'd1) begin
          pass_q <= 1'b0;
        end
      end

      // residual
      ra_vld_q <= th_take && !start;
      if (th_take) begin
        ra_first_q <= (pass_cnt_q == 6'd0);
        ra_r_q     <= $signed(th_r);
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
      usq_q         <= '0;
      s0_q          <= '0;
      s1_q          <= '0;
      s2_q          <= '0;
      theta_c_q     <= '0;
      theta_c_got_q <= 1'b0;
      fin_vld_q     <= 1'b0;
    end else begin
      fin_vld_q <= 1'b0;
      if (start) begin
        assert (seg_len >= 10'(L_MIN) && seg_len <= 10'(SEG_LEN))
          else $error("rim_newton: segment length %0d outside %0d..%0d", seg_len, L_MIN, SEG_LEN);
        assert (qx_fits())
          else $error("rim_newton: NEWTON_QX0 or NEWTON_QX below a NEWTON_Q constant");
        run_q         <= 1'b0;
        pend_q        <= '0;
        theta_c_got_q <= 1'b0;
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
            pc_q <= pc_q + 5'd1;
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
        assert (win_state_q != WS_DIV || div_step_q == 4'd0 || div_diff[20] || !div_diff[19])
          else $error("rim_newton: division remainder out of range");

        if (set_vld && m2_dest_q == D_USQ) begin
          usq_q <= set_value[16:0];
        end

        // running sums of the pass, then -S1 and S2 from the multiplier
        if (ra_vld_q && ra_first_q) begin
          s0_q <= 21'(ra_r_q);
          s1_q <= '0;
          s2_q <= '0;
        end else if (ra_vld_q) begin
          s0_q <= 21'(add_rc(32'(s0_q), 32'(ra_r_q), 1'b0));
          s1_q <= 25'(add_rc(32'(s1_q), 32'(s0_q), 1'b0));
          s2_q <= 30'(add_rc(32'(s2_q), 32'(s1_q), 1'b0));
        end else if (set_vld && m2_dest_q == D_S1) begin
          s1_q <= set_value[24:0];
        end else if (set_vld && m2_dest_q == D_S2) begin
          s2_q <= set_value[29:0];
        end
      end
    end
  end

  // COEFFICIENTS AND ACCUMULATOR
  // Written only while the sequencer runs, and c2 also on start.
  logic coefficient_load;
  logic coefficient_gclk;

  assign coefficient_load = run_q || start;

  rim_cg u_coefficient_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (coefficient_load),
    .test_en_i (scan_en),
    .gclk_o    (coefficient_gclk)
  );

  always_ff @(posedge coefficient_gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc_q  <= '0;
      c0_q   <= '0;
      c1_q   <= '0;
      c2_q   <= '0;
      phi_q  <= '0;
      dphi_q <= '0;
    end else if (start) begin
      c2_q <= {{6{slope[15]}}, slope, 10'd0};
    end else begin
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
      if (set_vld && m2_dest_q == D_PHI) begin
        phi_q <= set_value;
      end else if (th_take) begin
        phi_q <= add_rc(phi_q, dphi_q, 1'b0);
      end
      if (set_vld && m2_dest_q == D_DPHI) begin
        dphi_q <= set_value;
      end else if (th_take) begin
        dphi_q <= add_rc(dphi_q, {c2_q[28:0], 3'd0}, 1'b0);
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

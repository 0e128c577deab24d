// Top-level bench of rim: replays reference-model vectors, checks every output cycle bit for bit and the 7,360-cycle latency (specification: Ports, Stream timing, Register ring, Reset).
//
// Plusargs: +test=NAME (vectors tb/vectors/NAME_*.hex), +vecdir=DIR (default tb/vectors),
// +period_ns=REAL (clk period, default 8.695).
//
// Vector format ($readmemh, one word a line, written by model/gen_vectors.py):
//   NAME_cfg.hex   8 x 32 bits: n_smp, n_exp, n_ring, end_cycle, reset_cycle (ffffffff: none),
//                  reset_len (>= 14), flags (bit 0: workload, prints latency figures; bit 1: reset list,
//                  [31:16] its records), 0. Then four words a listed reset: cycle, fall_ps, low_ps, hold.
//   NAME_smp.hex   160 bits {cycle[31:0], dat[127:0]}: smp_vld high with smp_dat = dat in that cycle.
//   NAME_exp.hex   224 bits {chirp[15:0], sample[15:0], arrival[31:0], cycle[31:0], dat[127:0]}:
//                  res_vld high with res_dat = dat in exactly that cycle; low and zero elsewhere.
//   NAME_ring.hex  72 bits {ring_cycle[31:0], node[7:0], op[7:0], addr[7:0], data[15:0]}: a frame
//                  of four bytes {node, {rw, addr[6:0]}, data[7:0], data[15:8]} from that ring cycle.
//                  Node 0x52 (this block): op 01 writes data; op 00 reads and compares with data;
//                  op 02 reads, prints and fails if the value is below data (a lower bound); op 03
//                  as op 02 and prints 'FIGURE engine_cycles N'. Other nodes: op 00 (rw = 0) or
//                  op 01 (rw = 1); data is sent as given and all four bytes must come back unchanged.
//   Listed resets: rst_n falls fall_ps after the rising edge of core cycle `cycle` and stays low for
//                  low_ps (>= 120 ns); the next hold[15:0] rising edges of clk after the release are
//                  withheld. hold[31:30]: 2 the ring domain must leave reset first, 1 the core domain,
//                  0 either. Cycle ffffffff, first record only: the initial reset, falling at fall_ps.
//   Core cycle 0 is the third rising edge of clk after the initial release of rst_n; ring cycle 0
//   is the first rising edge of ring_clk at or after it. Core cycles count clk periods, withheld
//   edges included.
//
// Cycle convention: a port value "in core cycle c" is the value at the port just before
// rising edge c of clk, the edge at which the receiving register takes it. The bench drives
// inputs and samples outputs at the falling edge before that rising edge, so no port is
// sampled in the time step in which it changes. Ring cycles follow the same rule on ring_clk.
`timescale 1ns/1ps

module rim_tb;

  // CAPACITY
  localparam int MAX_SMP   = 131072;  // 256 full chirps
  localparam int MAX_EXP   = 131072;
  localparam int MAX_RING  = 8192;
  localparam int MAX_RST   = 256;
  localparam int MAX_SHOWN = 10;      // mismatches printed per kind

  // TIMING
  localparam real CLK_FIRST_NS   = 10.0;   // first rising edge of clk
  localparam real RING_PERIOD_NS = 40.0;   // 25 MHz (specification, Ports)
  localparam real RING_PHASE_NS  = 3.1;    // ring_clk rises 3.1 ns after clk (vector format, Time base)
  localparam real PERIOD_DEF_NS  = 8.695;  // 115 MHz, when +period_ns is absent
  localparam int  RST_INIT_CYC   = 20;     // clk cycles of initial reset after the port checks start (222 ns low in all)
  localparam real RST_MIN_NS     = 160.0;  // release no earlier: four ring_clk periods, minimum 120 ns (specification, Reset)
  localparam int  RST_LEN_MIN    = 14;     // shortest mid-run reset, core cycles (vector format)
  localparam int  RST_LOW_MIN_PS = 120000; // minimum low time of a listed reset (specification, Reset)
  localparam int  SYNC_EDGES     = 3;      // first edge that can capture after release is e3 (specification, Reset)
  localparam int  WATCHDOG_CYC   = 20000;  // core cycles beyond end_cycle before a run counts as hung

  // REGISTER RING (specification, Register ring)
  localparam logic [7:0] NODE_ID  = 8'h52;
  localparam logic [7:0] OP_READ  = 8'h00;  // read and compare
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_PRINT = 8'h02;  // read, print, check against a lower bound
  localparam logic [7:0] OP_ENG   = 8'h03;  // as OP_PRINT, and print FIGURE engine_cycles

  // PORTS
  logic         clk;
  logic         ring_clk;
  logic         rst_n = 1'b1;
  logic         smp_vld;
  logic [127:0] smp_dat;
  logic         res_vld;
  logic [127:0] res_dat;
  logic         ring_in_vld;
  logic [7:0]   ring_in_dat;
  logic         ring_out_vld;
  logic [7:0]   ring_out_dat;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rim dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .smp_vld      (smp_vld),
    .smp_dat      (smp_dat),
    .res_vld      (res_vld),
    .res_dat      (res_dat),
    .ring_in_vld  (ring_in_vld),
    .ring_in_dat  (ring_in_dat),
    .ring_out_vld (ring_out_vld),
    .ring_out_dat (ring_out_dat),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // VECTORS (vector format: cfg, smp, exp, ring)
  logic [31:0]  cfg_mem  [8 + 4 * MAX_RST];
  logic [159:0] smp_mem  [MAX_SMP];
  logic [223:0] exp_mem  [MAX_EXP];
  logic [71:0]  ring_mem [MAX_RING];
  logic [127:0] rst_mem  [MAX_RST];

  string  test_name = "";
  string  vec_dir   = "tb/vectors";
  real    period_ns = PERIOD_DEF_NS;
  longint n_smp = 0;
  longint n_exp = 0;
  longint n_ring = 0;
  longint end_cycle = 0;
  longint reset_cycle = -1;
  longint reset_len = 0;
  bit     has_reset = 1'b0;
  bit     workload = 1'b0;
  longint n_rst = 0;
  bit     rst_init = 1'b0;   // the first listed reset is the initial one

  function automatic longint smp_cycle(longint i);
    return longint'(smp_mem[i][159:128]);
  endfunction

  function automatic longint exp_chirp(longint i);
    return longint'(exp_mem[i][223:208]);
  endfunction

  function automatic longint exp_sample(longint i);
    return longint'(exp_mem[i][207:192]);
  endfunction

  function automatic longint exp_arrival(longint i);
    return longint'(exp_mem[i][191:160]);
  endfunction

  function automatic longint exp_cycle(longint i);
    return longint'(exp_mem[i][159:128]);
  endfunction

  function automatic longint ring_cycle(longint i);
    return longint'(ring_mem[i][71:40]);
  endfunction

  function automatic bit ring_own(longint i);
    return ring_mem[i][39:32] == NODE_ID;
  endfunction

  function automatic longint rst_cycle(longint i);
    return longint'(rst_mem[i][127:96]);
  endfunction

  function automatic real rst_fall_ns(longint i);
    return real'(rst_mem[i][95:64]) / 1000.0;
  endfunction

  function automatic real rst_low_ns(longint i);
    return real'(rst_mem[i][63:32]) / 1000.0;
  endfunction

  function automatic int rst_hold(longint i);
    return int'(rst_mem[i][15:0]);
  endfunction

  // TIME BASE
  longint clk_rise_n  = 0;     // rising edges of clk so far (index of the next one)
  longint ring_rise_n = 0;     // rising edges of ring_clk so far
  longint clk0_n  = 0;         // index of the rising edge of core cycle 0
  longint ring0_n = 0;         // index of the rising edge of ring cycle 0
  real    t_cyc0  = 0.0;       // time of core cycle 0
  bit     t0_known = 1'b0;
  bit     chk_en   = 1'b0;     // reset has acted: port assertions may judge
  bit     run_done = 1'b0;
  int     clk_hold = 0;        // rising edges of clk still to be withheld
  event   clk_rise_ev;         // every clk period, edge withheld or not
  event   clk_fall_ev;

  // RESET SYNCHRONISER TIMING (specification, Reset)
  // *_live is high after an edge at which the domain's registers can capture (e3 or later).
  int unsigned core_rel  = 0;
  bit          core_live = 1'b0;
  int unsigned ring_rel  = 0;
  bit          ring_live = 1'b0;
  real         core_out_t = 0.0;   // time at which each domain last left reset (edge e2)
  real         ring_out_t = 0.0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rel  = 0;
      core_live = 1'b0;
    end else begin
      if (core_rel < SYNC_EDGES) core_rel++;
      if (core_rel == SYNC_EDGES - 1) core_out_t = $realtime;
      core_live = (core_rel >= SYNC_EDGES);
    end
  end

  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_rel  = 0;
      ring_live = 1'b0;
    end else begin
      if (ring_rel < SYNC_EDGES) ring_rel++;
      if (ring_rel == SYNC_EDGES - 1) ring_out_t = $realtime;
      ring_live = (ring_rel >= SYNC_EDGES);
    end
  end

  // RESULTS
  longint n_checked   = 0;   // core cycles checked
  longint n_mis       = 0;   // core cycles with a mismatch
  longint n_shown     = 0;   // mismatch lines printed
  longint e_idx       = 0;   // next expected residual
  longint s_idx       = 0;   // next sample to drive
  longint n_seen      = 0;   // residuals presented by the design
  longint first_seen  = -1;
  longint lat_min     = 0;
  longint lat_max     = 0;
  longint n_ring_mis  = 0;
  longint n_ring_rd   = 0;   // read replies compared (op 00)
  longint n_ring_pr   = 0;   // read replies checked against a lower bound and printed (op 02, 03)
  longint n_ring_fw   = 0;   // frames to other nodes forwarded unchanged
  longint n_ring_done = 0;   // frames whose four bytes have come back
  longint n_assert    = 0;
  longint n_vec_err   = 0;
  longint n_ring_lead = 0;   // listed resets left by the ring domain first
  longint n_core_lead = 0;

  // ASSERTIONS (ports only)
  a_res_quiet_in_reset : assert property (@(negedge clk) disable iff (!chk_en) !core_live |-> !res_vld)
    else assert_note("res_vld high while the core domain is in reset");
  a_ring_quiet_in_reset : assert property (@(negedge ring_clk) disable iff (!chk_en) !ring_live |-> !ring_out_vld)
    else assert_note("ring_out_vld high while the ring domain is in reset");
  a_res_dat_idle_zero : assert property (@(negedge clk) disable iff (!chk_en) !res_vld |-> (res_dat == 128'd0))
    else assert_note("res_dat not zero while res_vld is low");

  function automatic void assert_note(string what);
    n_assert++;
    if (n_assert <= MAX_SHOWN) begin
      $display("ASSERTION FAILED at %0.3f ns (%s): %s", $realtime,
               t0_known ? $sformatf("core cycle %0d", clk_rise_n - clk0_n) : "initial reset", what);
    end
  endfunction

  function automatic void vec_error(string what);
    n_vec_err++;
    if (n_vec_err <= MAX_SHOWN) $display("VECTOR ERROR: %s", what);
  endfunction

  function automatic string iq(logic [31:0] w);
    return $sformatf("%08h (I %0d, Q %0d)", w, $signed(w[15:0]), $signed(w[31:16]));
  endfunction

  // LOADING
  task automatic load_vectors();
    string base;
    base = {vec_dir, "/", test_name};
    for (int i = 0; i < 8 + 4 * MAX_RST; i++) cfg_mem[i] = 32'hdead_beef;
    $readmemh({base, "_cfg.hex"}, cfg_mem);
    if (cfg_mem[7] != 32'd0) begin
      vec_error($sformatf("%s_cfg.hex is missing or malformed (word 7 is %08h, not 0)", base, cfg_mem[7]));
      return;
    end
    n_smp       = longint'(cfg_mem[0]);
    n_exp       = longint'(cfg_mem[1]);
    n_ring      = longint'(cfg_mem[2]);
    end_cycle   = longint'(cfg_mem[3]);
    has_reset   = (cfg_mem[4] != 32'hffff_ffff);
    reset_cycle = has_reset ? longint'(cfg_mem[4]) : -1;
    reset_len   = longint'(cfg_mem[5]);
    workload    = cfg_mem[6][0];
    n_rst       = cfg_mem[6][1] ? longint'(cfg_mem[6][31:16]) : 0;
    if (n_smp > MAX_SMP || n_exp > MAX_EXP || n_ring > MAX_RING || n_rst > MAX_RST) begin
      vec_error($sformatf("vector set exceeds the bench capacity (%0d, %0d, %0d, %0d words)", n_smp, n_exp, n_ring, n_rst));
      return;
    end
    if (has_reset && reset_len < RST_LEN_MIN) begin
      vec_error($sformatf("reset_len %0d is below %0d core cycles", reset_len, RST_LEN_MIN));
    end
    // A word left at its marker, or the marker overwritten, means a file of another length.
    if (n_smp > 0) begin
      smp_mem[n_smp - 1] = '1;
      if (n_smp < MAX_SMP) smp_mem[n_smp] = '1;
      $readmemh({base, "_smp.hex"}, smp_mem);
      if (smp_mem[n_smp - 1] == '1 || (n_smp < MAX_SMP && smp_mem[n_smp] != '1)) begin
        vec_error($sformatf("%s_smp.hex does not hold %0d words", base, n_smp));
      end
    end
    if (n_exp > 0) begin
      exp_mem[n_exp - 1] = '1;
      if (n_exp < MAX_EXP) exp_mem[n_exp] = '1;
      $readmemh({base, "_exp.hex"}, exp_mem);
      if (exp_mem[n_exp - 1] == '1 || (n_exp < MAX_EXP && exp_mem[n_exp] != '1)) begin
        vec_error($sformatf("%s_exp.hex does not hold %0d words", base, n_exp));
      end
    end
    if (n_ring > 0) begin
      ring_mem[n_ring - 1] = '1;
      if (n_ring < MAX_RING) ring_mem[n_ring] = '1;
      $readmemh({base, "_ring.hex"}, ring_mem);
      if (ring_mem[n_ring - 1] == '1 || (n_ring < MAX_RING && ring_mem[n_ring] != '1)) begin
        vec_error($sformatf("%s_ring.hex does not hold %0d words", base, n_ring));
      end
    end
    if (n_rst > 0) begin
      if (cfg_mem[8 + 4 * n_rst - 1] == 32'hdead_beef || (n_rst < MAX_RST && cfg_mem[8 + 4 * n_rst] != 32'hdead_beef)) begin
        vec_error($sformatf("%s_cfg.hex does not hold %0d listed resets", base, n_rst));
      end
      for (longint i = 0; i < n_rst; i++) begin
        rst_mem[i] = {cfg_mem[8 + 4 * i], cfg_mem[9 + 4 * i], cfg_mem[10 + 4 * i], cfg_mem[11 + 4 * i]};
      end
    end
    if (n_vec_err != 0) return;
    rst_init = (n_rst > 0) && (rst_mem[0][127:96] == 32'hffff_ffff);
    // ORDER AND RANGE
    for (longint i = 0; i < n_smp; i++) begin
      if (i > 0 && smp_cycle(i) <= smp_cycle(i - 1)) vec_error($sformatf("sample word %0d: cycle %0d not after %0d", i, smp_cycle(i), smp_cycle(i - 1)));
      if (smp_cycle(i) > end_cycle) vec_error($sformatf("sample word %0d: cycle %0d after end_cycle %0d", i, smp_cycle(i), end_cycle));
    end
    for (longint i = 0; i < n_exp; i++) begin
      if (i > 0 && exp_cycle(i) <= exp_cycle(i - 1)) vec_error($sformatf("residual word %0d: cycle %0d not after %0d", i, exp_cycle(i), exp_cycle(i - 1)));
      if (exp_cycle(i) > end_cycle) vec_error($sformatf("residual word %0d: cycle %0d after end_cycle %0d", i, exp_cycle(i), end_cycle));
      if (exp_arrival(i) > exp_cycle(i)) vec_error($sformatf("residual word %0d: arrival %0d after its output cycle %0d", i, exp_arrival(i), exp_cycle(i)));
    end
    for (longint i = 0; i < n_ring; i++) begin
      if (i > 0 && ring_cycle(i) < ring_cycle(i - 1) + 4) vec_error($sformatf("ring word %0d: ring cycle %0d overlaps the frame at %0d", i, ring_cycle(i), ring_cycle(i - 1)));
      if (ring_mem[i][31:24] > OP_ENG) vec_error($sformatf("ring word %0d: unknown op %02h", i, ring_mem[i][31:24]));
      if (!ring_own(i) && ring_mem[i][31:24] > OP_WRITE) vec_error($sformatf("ring word %0d: op %02h to node %02h", i, ring_mem[i][31:24], ring_mem[i][39:32]));
      if (ring_mem[i][23] != 1'b0) vec_error($sformatf("ring word %0d: address %02h above 7 bits", i, ring_mem[i][23:16]));
    end
    for (longint i = 0; i < n_rst; i++) begin
      if (rst_mem[i][63:32] < RST_LOW_MIN_PS) vec_error($sformatf("reset word %0d: low for %0d ps, below %0d", i, rst_mem[i][63:32], RST_LOW_MIN_PS));
      if (i > 0 && rst_mem[i][127:96] == 32'hffff_ffff) vec_error($sformatf("reset word %0d: only the first can be the initial reset", i));
      if (i > (rst_init ? 1 : 0) && rst_cycle(i) <= rst_cycle(i - 1)) vec_error($sformatf("reset word %0d: cycle %0d not after %0d", i, rst_cycle(i), rst_cycle(i - 1)));
      if (!(i == 0 && rst_init) && rst_cycle(i) > end_cycle) vec_error($sformatf("reset word %0d: cycle %0d after end_cycle %0d", i, rst_cycle(i), end_cycle));
    end
  endtask

  // CLOCKS
  // Edges are placed on absolute times, so rounding to the time precision never accumulates.
  task automatic run_clk();
    forever begin
      #(CLK_FIRST_NS + real'(clk_rise_n) * period_ns - $realtime);
      if (clk_hold > 0) clk_hold--;
      else clk = 1'b1;
      clk_rise_n++;
      -> clk_rise_ev;
      #(CLK_FIRST_NS + (real'(clk_rise_n - 1) + 0.5) * period_ns - $realtime);
      clk = 1'b0;
      -> clk_fall_ev;
    end
  endtask

  task automatic run_ring_clk();
    forever begin
      #(CLK_FIRST_NS + RING_PHASE_NS + real'(ring_rise_n) * RING_PERIOD_NS - $realtime);
      ring_clk = 1'b1;
      ring_rise_n++;
      #(CLK_FIRST_NS + RING_PHASE_NS + (real'(ring_rise_n - 1) + 0.5) * RING_PERIOD_NS - $realtime);
      ring_clk = 1'b0;
    end
  endtask

  // CORE SIDE: drive samples, check residuals
  task automatic drive_sample(longint c);
    if (s_idx < n_smp && smp_cycle(s_idx) == c) begin
      smp_vld = 1'b1;
      smp_dat = smp_mem[s_idx][127:0];
      s_idx++;
    end else begin
      smp_vld = 1'b0;
      smp_dat = 128'd0;
    end
  endtask

  task automatic check_output(longint c);
    bit           due;
    logic [127:0] want;
    logic [31:0]  w;
    logic [31:0]  g;
    bit           shown;
    due  = (e_idx < n_exp) && (exp_cycle(e_idx) == c);
    want = due ? exp_mem[e_idx][127:0] : 128'd0;
    n_checked++;
    if (res_vld !== due || res_dat !== want) begin
      n_mis++;
      shown = 1'b0;
      for (int ch = 0; ch < 4; ch++) begin
        w = want[32*ch +: 32];
        g = res_dat[32*ch +: 32];
        if (w !== g) begin
          shown = 1'b1;
          mismatch_line(c, due, $sformatf("ch %0d: expected %s got %s, res_vld %0b", ch, iq(w), iq(g), res_vld));
        end
      end
      if (!shown) mismatch_line(c, due, $sformatf("all channels equal: res_vld %0b, expected %0b", res_vld, due));
    end
    if (due) e_idx++;
    // LATENCY: the design's n-th residual belongs to the n-th expected one
    if (res_vld === 1'b1) begin
      if (n_seen < n_exp) begin
        longint lat;
        lat = c - exp_arrival(n_seen);
        if (n_seen == 0 || lat < lat_min) lat_min = lat;
        if (n_seen == 0 || lat > lat_max) lat_max = lat;
      end
      if (n_seen == 0) first_seen = c;
      n_seen++;
    end
  endtask

  function automatic void mismatch_line(longint c, bit due, string what);
    n_shown++;
    if (n_shown > MAX_SHOWN) return;
    if (due) begin
      $display("MISMATCH cycle %0d chirp %0d sample %0d (arrival %0d) %s", c, exp_chirp(e_idx), exp_sample(e_idx), exp_arrival(e_idx), what);
    end else begin
      $display("MISMATCH cycle %0d no residual due (next: %s) %s", c, next_due(), what);
    end
  endfunction

  function automatic string next_due();
    if (e_idx >= n_exp) return "none";
    return $sformatf("chirp %0d sample %0d at cycle %0d", exp_chirp(e_idx), exp_sample(e_idx), exp_cycle(e_idx));
  endfunction

  // RING SIDE: drive frames, check forwarding and read replies
  task automatic run_ring();
    longint      r;
    longint      f_next;
    longint      cur_f;
    int          cur_b;
    bit          p_vld;     // byte driven in the previous ring cycle
    logic [7:0]  p_dat;
    longint      p_f;
    int          p_b;
    bit          p_rd;
    bit          p_own;
    logic [15:0] reply;
    bit          reply_ok;
    logic [7:0]  op;
    logic [7:0]  byte_q;
    f_next   = 0;
    cur_f    = -1;
    cur_b    = 4;
    p_vld    = 1'b0;
    p_dat    = 8'd0;
    p_f      = -1;
    p_b      = 0;
    p_rd     = 1'b0;
    p_own    = 1'b0;
    reply    = 16'd0;
    reply_ok = 1'b0;
    forever begin
      @(negedge ring_clk);
      r = ring_rise_n - ring0_n;   // ring cycle of the next rising edge
      // CHECK: the byte of ring cycle r-1 is forwarded in ring cycle r
      if (chk_en) begin
        bit exp_vld;
        exp_vld = p_vld && ring_live;
        if (p_vld && !ring_live) begin
          vec_error($sformatf("ring frame %0d byte %0d at ring cycle %0d sent while the ring domain is in reset", p_f, p_b, r - 1));
          reply_ok = 1'b0;
        end
        if (ring_out_vld !== exp_vld) begin
          ring_mismatch($sformatf("ring cycle %0d frame %0d byte %0d: ring_out_vld %0b, expected %0b", r, p_f, p_b, ring_out_vld, exp_vld));
          if (p_vld) reply_ok = 1'b0;
        end else if (exp_vld) begin
          if (p_rd && p_b >= 2) begin
            if (p_b == 2) reply[7:0] = ring_out_dat;
            else reply[15:8] = ring_out_dat;
          end else if (ring_out_dat !== p_dat) begin
            ring_mismatch($sformatf("ring cycle %0d frame %0d byte %0d: ring_out_dat %02h, expected %02h (forwarded%s)", r, p_f, p_b, ring_out_dat, p_dat,
                                  p_own ? "" : $sformatf(", frame to node %02h", ring_mem[p_f][39:32])));
            reply_ok = 1'b0;
          end
        end
        if (p_vld && p_b == 3) begin
          n_ring_done++;
          if (p_rd) ring_reply(p_f, r, reply, reply_ok);
          if (!p_own && reply_ok) n_ring_fw++;
        end
      end
      // DRIVE: the byte of ring cycle r
      if (cur_b >= 4 && f_next < n_ring && ring_cycle(f_next) == r) begin
        cur_f    = f_next;
        cur_b    = 0;
        reply_ok = 1'b1;
        f_next++;
      end
      if (cur_b < 4) begin
        op = ring_mem[cur_f][31:24];
        // Read frames to this node carry the inverse of the expected value, so an unreplaced
        // byte never passes; frames to other nodes carry their data as given.
        case (cur_b)
          0:       byte_q = ring_mem[cur_f][39:32];
          1:       byte_q = {op == OP_WRITE, ring_mem[cur_f][22:16]};
          2:       byte_q = (op == OP_WRITE || !ring_own(cur_f)) ? ring_mem[cur_f][7:0] : ~ring_mem[cur_f][7:0];
          default: byte_q = (op == OP_WRITE || !ring_own(cur_f)) ? ring_mem[cur_f][15:8] : ~ring_mem[cur_f][15:8];
        endcase
        ring_in_vld = 1'b1;
        ring_in_dat = byte_q;
        p_vld = 1'b1;
        p_dat = byte_q;
        p_f   = cur_f;
        p_b   = cur_b;
        p_own = ring_own(cur_f);
        p_rd  = (op != OP_WRITE) && p_own;
        cur_b++;
      end else begin
        ring_in_vld = 1'b0;
        ring_in_dat = 8'd0;
        p_vld = 1'b0;
        p_dat = 8'd0;
        p_rd  = 1'b0;
        p_own = 1'b0;
      end
    end
  endtask

  function automatic void ring_mismatch(string what);
    n_ring_mis++;
    if (n_ring_mis <= MAX_SHOWN) $display("RING MISMATCH %s", what);
  endfunction

  function automatic void ring_reply(longint f, longint r, logic [15:0] got, bit ok);
    logic [7:0]  op;
    logic [6:0]  addr;
    logic [15:0] want;
    op   = ring_mem[f][31:24];
    addr = ring_mem[f][22:16];
    want = ring_mem[f][15:0];
    if (!ok) begin
      ring_mismatch($sformatf("frame %0d (ring cycle %0d) read of %02h: no complete reply", f, ring_cycle(f), addr));
      return;
    end
    case (op)
      OP_READ: begin
        n_ring_rd++;
        if (got !== want) begin
          ring_mismatch($sformatf("frame %0d (ring cycle %0d, core cycle ~%0d) read of %02h: expected %04h got %04h",
                                  f, ring_cycle(f), ring_to_core(ring_cycle(f)), addr, want, got));
        end
      end
      default: begin
        // op 02 and 03: the vector's data is a lower bound of the value (0: no bound)
        n_ring_pr++;
        $display("RING read %02h = %04h (%0d), lower bound %0d, in frame %0d at ring cycle %0d", addr, got, got, want, f, ring_cycle(f));
        if (got < want) begin
          ring_mismatch($sformatf("frame %0d (ring cycle %0d, core cycle ~%0d) read of %02h: %0d below the bound %0d",
                                  f, ring_cycle(f), ring_to_core(ring_cycle(f)), addr, got, want));
        end
        if (op == OP_ENG) $display("FIGURE engine_cycles %0d", got);
      end
    endcase
  endfunction

  function automatic longint ring_to_core(longint r);
    real t;
    t = CLK_FIRST_NS + RING_PHASE_NS + real'(ring0_n + r) * RING_PERIOD_NS;
    return longint'($floor((t - t_cyc0) / period_ns));
  endfunction

  // VERDICT
  task automatic finish_run();
    bit pass;
    run_done = 1'b1;
    if (e_idx != n_exp) begin
      $display("MISMATCH %0d residuals due after end_cycle %0d were never checked", n_exp - e_idx, end_cycle);
      n_mis++;
    end
    if (n_ring_done != n_ring) begin
      ring_mismatch($sformatf("%0d of %0d ring frames came back before end_cycle %0d", n_ring_done, n_ring, end_cycle));
    end
    if (n_seen != n_exp) begin
      $display("LATENCY not measured: the design presented %0d residuals, %0d due (first seen: %s, first due: %s)",
               n_seen, n_exp, (first_seen < 0) ? "none" : $sformatf("cycle %0d", first_seen),
               (n_exp > 0) ? $sformatf("cycle %0d", exp_cycle(0)) : "none");
    end else if (n_exp > 0) begin
      $display("LATENCY min %0d max %0d core cycles over %0d residuals", lat_min, lat_max, n_seen);
      if (workload) begin
        $display("FIGURE latency_min_cycles %0d", lat_min);
        $display("FIGURE latency_max_cycles %0d", lat_max);
      end
    end
    if (n_rst > 0) begin
      $display("RESETS %0d listed: the ring domain left reset first in %0d, the core domain in %0d", n_rst, n_ring_lead, n_core_lead);
    end
    pass = (n_mis == 0) && (n_ring_mis == 0) && (n_assert == 0) && (n_vec_err == 0);
    $display("SUMMARY test %s: %0d outputs checked (%0d residuals), %0d mismatches; %0d ring frames, %0d ring replies checked, %0d against a lower bound, %0d frames to other nodes forwarded, %0d ring mismatches; %0d assertion failures, %0d vector errors",
             test_name, n_checked, n_exp, n_mis, n_ring, n_ring_rd, n_ring_pr, n_ring_fw, n_ring_mis, n_assert, n_vec_err);
    if (pass) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  event never_ev;   // never triggered: holds a process after $finish for the rest of the time step

  task automatic abort_run(string why);
    run_done = 1'b1;
    $display("%s", why);
    $display("SUMMARY test %s: not run", test_name);
    $display("BENCH FAIL");
    $finish;
    @(never_ev);
  endtask

  // LISTED RESETS after core cycle 0
  task automatic run_resets();
    real t_fall;
    if (rst_init) release_order(0);
    for (longint i = rst_init ? 1 : 0; i < n_rst; i++) begin
      t_fall = t_cyc0 + real'(rst_cycle(i)) * period_ns + rst_fall_ns(i);
      if (t_fall < $realtime) begin
        vec_error($sformatf("reset word %0d: falls at %0.3f ns, before the previous reset ends", i, t_fall));
        continue;
      end
      #(t_fall - $realtime);
      rst_n = 1'b0;
      #(rst_low_ns(i));
      rst_n = 1'b1;
      clk_hold = rst_hold(i);
      release_order(i);
    end
  endtask

  // ORDER in which the domains leave reset, against the record's hold[31:30]
  task automatic release_order(longint i);
    bit ring_first;
    wait (core_rel >= SYNC_EDGES - 1 && ring_rel >= SYNC_EDGES - 1);
    ring_first = (ring_out_t < core_out_t);
    if (ring_first) n_ring_lead++;
    else n_core_lead++;
    if ((rst_mem[i][31:30] == 2'd2 && !ring_first) || (rst_mem[i][31:30] == 2'd1 && ring_first)) begin
      vec_error($sformatf("reset word %0d: the %s domain left reset first, not as the vectors require", i, ring_first ? "ring" : "core"));
    end
  endtask

  // WATCHDOG
  task automatic run_watchdog();
    #((real'(end_cycle) + real'(WATCHDOG_CYC)) * period_ns + t_cyc0 - $realtime);
    if (!run_done) begin
      $display("WATCHDOG time-out: core cycle %0d, %0d cycles past end_cycle %0d", clk_rise_n - clk0_n, WATCHDOG_CYC, end_cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // MAIN
  initial begin : main
    longint c;
    clk         = 1'b0;
    ring_clk    = 1'b0;
    rst_n       = 1'b1;
    smp_vld     = 1'b0;
    smp_dat     = 128'd0;
    ring_in_vld = 1'b0;
    ring_in_dat = 8'd0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 8'd0;
    chk_en      = 1'b0;
    t0_known    = 1'b0;
    run_done    = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) abort_run("VECTOR ERROR: no +test=NAME given");
    void'($value$plusargs("vecdir=%s", vec_dir));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = PERIOD_DEF_NS;
    if (period_ns <= 0.0) abort_run("VECTOR ERROR: +period_ns must be positive");
    load_vectors();
    for (longint i = rst_init ? 1 : 0; i < n_rst; i++) begin
      if (rst_fall_ns(i) >= period_ns) vec_error($sformatf("reset word %0d: fall_ps beyond one clk period", i));
    end
    if (n_vec_err != 0) abort_run("VECTOR ERROR: vectors not usable");
    $display("rim_tb: test %s, %0d samples, %0d residuals, %0d ring frames, end cycle %0d, clk %0.3f ns%s%s",
             test_name, n_smp, n_exp, n_ring, end_cycle, period_ns,
             has_reset ? $sformatf(", reset at cycle %0d for %0d cycles", reset_cycle, reset_len) : "",
             (n_rst > 0) ? $sformatf(", %0d listed resets", n_rst) : "");
    fork
      run_clk();
      run_ring_clk();
    join_none
    // INITIAL RESET: asserted by a falling edge, released mid-cycle between edges e0 and e1
    if (rst_init) begin
      #(rst_fall_ns(0));
      rst_n = 1'b0;
      wait (clk_rise_n >= 2 && ring_rise_n >= 2);
      chk_en = 1'b1;
      #(rst_fall_ns(0) + rst_low_ns(0) - $realtime);
      rst_n = 1'b1;
      clk_hold = rst_hold(0);
    end else begin
      #1;
      rst_n = 1'b0;
      wait (clk_rise_n >= 2 && ring_rise_n >= 2);
      chk_en = 1'b1;
      repeat (RST_INIT_CYC) @(clk_fall_ev);
      while ($realtime < RST_MIN_NS) @(clk_fall_ev);
      rst_n = 1'b1;
    end
    clk0_n = clk_rise_n + clk_hold + 2;   // the next rising edge is e1, after the withheld ones; core cycle 0 is e3
    t_cyc0 = CLK_FIRST_NS + real'(clk0_n) * period_ns;
    ring0_n = longint'($ceil((t_cyc0 - CLK_FIRST_NS - RING_PHASE_NS) / RING_PERIOD_NS - 1.0e-9));
    t0_known = 1'b1;
    $display("rim_tb: core cycle 0 at %0.3f ns, ring cycle 0 at %0.3f ns; the ring domain takes bytes from ring cycle %0d",
             t_cyc0, CLK_FIRST_NS + RING_PHASE_NS + real'(ring0_n) * RING_PERIOD_NS,
             longint'($ceil(($realtime - CLK_FIRST_NS - RING_PHASE_NS) / RING_PERIOD_NS)) + 2 - ring0_n);
    fork
      run_ring();
      run_watchdog();
      run_resets();
    join_none
    // CYCLE LOOP: at the falling edge before rising edge c
    for (c = clk_rise_n - clk0_n; c <= end_cycle; c++) begin
      if (has_reset && c == reset_cycle + reset_len + 1) rst_n = 1'b1;   // released after edge reset_cycle + reset_len
      drive_sample(c);
      if (c >= 0) check_output(c);
      @(clk_rise_ev);
      if (has_reset && c == reset_cycle) rst_n <= 1'b0;                  // non-blocking: edge reset_cycle is taken first
      @(clk_fall_ev);
    end
    finish_run();
  end

endmodule

// Four-state reset check of rim: no output is X or Z once reset has acted, through two resets, six chirps with interference bursts, residual output and ring frames (specification, Ports, Stream timing, Reset).
//
// Runs on Icarus Verilog (tb/run_xcheck.sh). Every register starts at X; the kit SRAM models
// start with X contents. Checked at every falling edge of clk (res_vld, res_dat, scan_out) and
// of ring_clk (ring_out_vld, ring_out_dat, scan_out), from the second rising edge of each clock
// after rst_n first falls to the end. res_dat is checked in every cycle, since the specification
// defines it as zero while res_vld is low (Stream timing, Fixed latency).
//
// Stimulus. After the first reset, four full chirps of 512 samples, 3,680 cycles apart on the
// rotation-0 strobe; chirps 1 and 3 carry one interfering burst each, so the engine runs. The
// second reset falls while chirp 2 drains and the engine works on chirp 3's job. After
// it, two more chirps (the second with a burst) start at edge e3, the first edge that can accept
// a sample (specification, Reset). Samples are xorshift noise; a burst adds a linear FM tone.
//
// Besides X/Z, every cycle is checked against the residual schedule the framing implies: residual
// k of chirp N in cycle S_N + slot(k) + 7,360, none in flight across a reset, res_dat zero while
// res_vld is low. Residuals more than BURST_MARGIN samples from a burst must equal the sample as
// received; those nearer a burst are only X-checked (the engine's values are compared bit for bit
// by tb/rim_tb.sv). The ID register read back must be 16'h5249; the status counters read before
// the second reset and at the end must show the chirps streamed and at least one removed burst.
`timescale 1ns/1ps

module rim_xcheck_tb;

  // TIMING
  localparam real    CLK_NS        = 8.695;  // 115 MHz (specification, Ports)
  localparam real    RING_NS       = 40.0;   // 25 MHz
  localparam real    CLK_FIRST_NS  = 10.0;   // first rising edge of clk
  localparam real    RING_PHASE_NS = 3.1;    // ring_clk rises 3.1 ns after clk, as in rim_tb
  localparam integer RST_CYC       = 20;     // rst_n low, core cycles (174 ns, minimum 120 ns)
  localparam integer RST2_LEN      = 14;     // second reset, 122 ns low
  localparam integer MAX_SHOWN     = 10;     // messages printed per kind

  // STREAM (specification, Stream timing; rim_pkg CHIRP_LEN, INTERVAL, LATENCY)
  localparam integer CHIRP_LEN     = 512;
  localparam integer INTERVAL      = 3680;   // 32 us
  localparam integer LATENCY       = 7360;   // arrival to residual
  localparam integer LEAD1         = 8;      // first release to sample 0 of the first chirp, core cycles
  localparam integer N_CHIRP1      = 4;      // chirps after the first reset
  localparam integer N_CHIRP2      = 2;      // chirps after the second reset
  localparam [3:0]   BURSTS1       = 4'b1010;  // chirps with a burst after the first reset
  localparam [3:0]   BURSTS2       = 4'b0010;  // after the second reset
  // The engine takes chirp 3's job near S_0 + 12,640 and needs about 2,800 cycles (ENG_LAST 2,791);
  // chirp 2 drains from S_0 + 14,720. Status is read first, then the reset falls in both.
  localparam integer STATUS1_AT    = 14400;  // status read, core cycles after S_0
  localparam integer RST2_AT       = 15000;  // second reset, core cycles after S_0
  localparam integer END_PAD       = 64;     // core cycles after the last residual
  localparam integer WATCHDOG_CYC  = 40000;  // core cycles; the run ends near 29,300

  // SAMPLES
  localparam integer NOISE_BITS    = 11;     // noise in -1024..1023 per component
  localparam integer BURST_FIRST   = 200;    // first sample of a burst
  localparam integer BURST_LEN     = 64;     // candidate with 8 <= Li <= 128: an engine job
  localparam integer BURST_MARGIN  = 16;     // [start, end] reaches at most 7 samples either side of a burst
  localparam real    BURST_AMP     = 14000.0;  // channel 3; channel c has (4 + c) / 7 of it
  localparam real    BURST_F0      = 0.11;     // turns per sample
  localparam real    BURST_K       = 6000.0 / 524288.0;  // slope code 6,000 (K * 2^-19), between grid codes
  localparam real    TWO_PI        = 6.283185307179586;

  // PORTS
  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         smp_vld;
  logic [127:0] smp_dat;
  wire          res_vld;
  wire  [127:0] res_dat;
  logic         ring_in_vld;
  logic [7:0]   ring_in_dat;
  wire          ring_out_vld;
  wire  [7:0]   ring_out_dat;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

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

  // CLOCKS
  integer clk_n  = 0;   // rising edges of clk so far
  integer ring_n = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_FIRST_NS + clk_n * CLK_NS - $realtime);
      clk = 1'b1;
      clk_n = clk_n + 1;
      #(CLK_FIRST_NS + (clk_n - 0.5) * CLK_NS - $realtime);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #(CLK_FIRST_NS + RING_PHASE_NS + ring_n * RING_NS - $realtime);
      ring_clk = 1'b1;
      ring_n = ring_n + 1;
      #(CLK_FIRST_NS + RING_PHASE_NS + (ring_n - 0.5) * RING_NS - $realtime);
      ring_clk = 1'b0;
    end
  end

  // RESIDUAL SCHEDULE
  // One entry per sample driven: the falling edge of clk at which its residual is on the port
  // (clk_n there), the sample as received, and whether the value is free (near a burst).
  localparam integer QN = 4096;  // at most three chirps in flight
  integer       q_obs   [0:QN-1];
  integer       q_chirp [0:QN-1];
  integer       q_k     [0:QN-1];
  logic [127:0] q_dat   [0:QN-1];
  logic         q_free  [0:QN-1];
  integer       q_head  = 0;
  integer       q_tail  = 0;
  integer       n_lost  = 0;   // residuals in flight at the second reset

  // X CHECKS
  reg     chk_en   = 1'b0;
  integer phase    = 1;   // 1: after the first reset, 2: after the second
  integer n_x      = 0;
  integer n_fail   = 0;
  integer n_mis    = 0;
  integer n_core   = 0;
  integer n_ringc  = 0;
  integer n_res    = 0;   // cycles with res_vld high: residual samples X-checked
  integer n_res1   = 0;
  integer n_res2   = 0;
  integer n_res_eq = 0;   // of these, compared with the sample as received
  integer n_exp    = 0;   // residuals due
  integer ch;
  reg     due;

  task note_x(input [8*16-1:0] name, input [127:0] value);
    begin
      n_x = n_x + 1;
      if (n_x <= MAX_SHOWN) $display("X CHECK FAILED at %0.3f ns, core cycle %0d: %0s = %h", $realtime, clk_n, name, value);
    end
  endtask

  task note_mis(input string what);
    begin
      n_mis = n_mis + 1;
      if (n_mis <= MAX_SHOWN) $display("RESIDUAL MISMATCH at %0.3f ns, core cycle %0d: %0s", $realtime, clk_n, what);
    end
  endtask

  always @(negedge clk) begin
    if (chk_en) begin
      n_core = n_core + 1;
      if ((^res_vld) === 1'bx)  note_x("res_vld", {127'd0, res_vld});
      if ((^res_dat) === 1'bx)  note_x("res_dat", res_dat);
      if ((^scan_out) === 1'bx) note_x("scan_out", {120'd0, scan_out});
      // SCHEDULE
      due = (q_head != q_tail) && (q_obs[q_head % QN] == clk_n);
      if (res_vld === 1'b1) begin
        n_res = n_res + 1;
        if (phase == 1) n_res1 = n_res1 + 1;
        else n_res2 = n_res2 + 1;
      end
      if (due) n_exp = n_exp + 1;
      if (res_vld !== due) begin
        if (due) note_mis($sformatf("chirp %0d sample %0d due, res_vld %b", q_chirp[q_head % QN], q_k[q_head % QN], res_vld));
        else note_mis($sformatf("no residual due, res_vld %b", res_vld));
      end else if (due && !q_free[q_head % QN]) begin
        n_res_eq = n_res_eq + 1;
        for (ch = 0; ch < 4; ch = ch + 1) begin
          if (res_dat[32*ch +: 32] !== q_dat[q_head % QN][32*ch +: 32]) begin
            note_mis($sformatf("chirp %0d sample %0d ch %0d: expected %h (as received) got %h",
                               q_chirp[q_head % QN], q_k[q_head % QN], ch, q_dat[q_head % QN][32*ch +: 32], res_dat[32*ch +: 32]));
          end
        end
      end else if (!due && res_dat !== 128'd0) begin
        note_mis($sformatf("res_dat = %h while res_vld is low", res_dat));
      end
      if (due) q_head = q_head + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (chk_en) begin
      n_ringc = n_ringc + 1;
      if ((^ring_out_vld) === 1'bx) note_x("ring_out_vld", {127'd0, ring_out_vld});
      if ((^ring_out_dat) === 1'bx) note_x("ring_out_dat", {120'd0, ring_out_dat});
      if ((^scan_out) === 1'bx)     note_x("scan_out", {120'd0, scan_out});
    end
  end

  // SAMPLE STREAM: rotation 0, slot(k) = 23 (k >> 2) + {0, 5, 11, 17}[k & 3] (specification, Strobe and rotation)
  reg         str_on    = 1'b0;
  integer     str_base  = 0;   // clk_n at the falling edge that drives sample 0 of the current chirp
  integer     str_s0    = 0;   // the same for chirp 0 after the last reset
  integer     str_n     = 0;   // chirp since the last reset
  integer     str_cnt   = 0;
  integer     str_k     = 0;
  integer     str_chirp = 0;   // chirp of the run, both resets
  reg   [3:0] str_bursts;
  reg  [31:0] lfsr      = 32'h1f2e3d4c;
  reg [127:0] word;

  function integer slot(input integer k);
    slot = 23 * (k >> 2) + ((k & 3) == 0 ? 0 : (k & 3) == 1 ? 5 : (k & 3) == 2 ? 11 : 17);
  endfunction

  function [31:0] xorshift(input [31:0] s);
    reg [31:0] t;
    begin
      t = s ^ (s << 13);
      t = t ^ (t >> 17);
      xorshift = t ^ (t << 5);
    end
  endfunction

  function [15:0] component(input [31:0] r, input integer at, input real tone);
    integer v;
    begin
      v = $signed(r[at +: NOISE_BITS]) + $rtoi($floor(tone + 0.5));
      component = v[15:0];
    end
  endfunction

  task make_word(input integer k, input burst);
    integer c;
    real    n;
    real    ph;
    real    amp;
    begin
      for (c = 0; c < 4; c = c + 1) begin
        lfsr = xorshift(lfsr);
        amp  = 0.0;
        ph   = 0.0;
        if (burst && k >= BURST_FIRST && k < BURST_FIRST + BURST_LEN) begin
          n   = k - BURST_FIRST;
          amp = BURST_AMP * (4 + c) / 7.0;
          ph  = TWO_PI * (BURST_F0 * n + 0.5 * BURST_K * n * n + 0.3 * c);
        end
        word[32*c +: 32] = {component(lfsr, 16, amp * $sin(ph)), component(lfsr, 0, amp * $cos(ph))};
      end
    end
  endtask

  task stream_start(input integer base, input integer cnt, input [3:0] bursts);
    begin
      str_base   = base;
      str_s0     = base;
      str_n      = 0;
      str_k      = 0;
      str_cnt    = cnt;
      str_bursts = bursts;
      str_on     = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    smp_vld = 1'b0;
    smp_dat = 128'd0;
    if (str_on && clk_n - str_base == slot(str_k)) begin
      make_word(str_k, str_bursts[str_n]);
      smp_vld = 1'b1;
      smp_dat = word;
      q_obs[q_tail % QN]   = clk_n + LATENCY;
      q_chirp[q_tail % QN] = str_chirp;
      q_k[q_tail % QN]     = str_k;
      q_dat[q_tail % QN]   = word;
      q_free[q_tail % QN]  = str_bursts[str_n] && str_k >= BURST_FIRST - BURST_MARGIN
                             && str_k < BURST_FIRST + BURST_LEN + BURST_MARGIN;
      q_tail = q_tail + 1;
      str_k  = str_k + 1;
      if (str_k == CHIRP_LEN) begin
        str_k     = 0;
        str_n     = str_n + 1;
        str_chirp = str_chirp + 1;
        str_base  = str_base + INTERVAL;
        if (str_n == str_cnt) str_on = 1'b0;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (clk_n > WATCHDOG_CYC) begin
      $display("WATCHDOG time-out at core cycle %0d: %0d residuals still due", clk_n, q_tail - q_head);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // RING: frame bytes at four consecutive falling edges of ring_clk, replies one cycle later
  reg [15:0] reply;

  task ring_frame(input rw, input [6:0] addr, input [15:0] data);
    integer b;
    reg [7:0] bytes [0:3];
    begin
      bytes[0] = 8'h52;
      bytes[1] = {rw, addr};
      bytes[2] = data[7:0];
      bytes[3] = data[15:8];
      for (b = 0; b < 4; b = b + 1) begin
        @(negedge ring_clk);
        ring_in_vld = 1'b1;
        ring_in_dat = bytes[b];
        // byte b-1 is on ring_out_* now
        if (b == 3) reply[7:0] = ring_out_dat;
      end
      @(negedge ring_clk);
      ring_in_vld = 1'b0;
      ring_in_dat = 8'd0;
      reply[15:8] = ring_out_dat;
    end
  endtask

  task check_id(input [8*24-1:0] when);
    begin
      ring_frame(1'b0, 7'h00, 16'h0000);
      if (reply !== 16'h5249) begin
        $display("RING ID CHECK FAILED %0s: read %h, expected 5249", when, reply);
        n_fail = n_fail + 1;
      end
    end
  endtask

  // STATUS (specification, Register ring): copied every 1,024 core cycles
  reg [15:0] st_chirps;
  reg [15:0] st_removed;
  reg [15:0] st_later;
  reg [15:0] st_long;
  reg [15:0] st_short;
  reg [15:0] st_overrun;
  reg [15:0] st_eng;

  task read_status(input integer chirps_exp, input [8*24-1:0] when);
    begin
      ring_frame(1'b0, 7'h1f, 16'h0000);  st_chirps  = reply;
      ring_frame(1'b0, 7'h14, 16'h0000);  st_removed = reply;
      ring_frame(1'b0, 7'h15, 16'h0000);  st_later   = reply;
      ring_frame(1'b0, 7'h16, 16'h0000);  st_long    = reply;
      ring_frame(1'b0, 7'h17, 16'h0000);  st_short   = reply;
      ring_frame(1'b0, 7'h18, 16'h0000);  st_overrun = reply;
      ring_frame(1'b0, 7'h1d, 16'h0000);  st_eng     = reply;
      $display("STATUS %0s: CHIRPS %0d REMOVED %0d BLANK_LATER %0d BLANK_LONG %0d BLANK_SHORT %0d OVERRUN %0d ENG_LAST %0d",
               when, st_chirps, st_removed, st_later, st_long, st_short, st_overrun, st_eng);
      if (st_chirps !== chirps_exp) begin
        $display("STATUS CHECK FAILED %0s: CHIRPS %h, expected %0d", when, st_chirps, chirps_exp);
        n_fail = n_fail + 1;
      end
      if ((^st_removed) === 1'bx) begin
        $display("STATUS CHECK FAILED %0s: REMOVED %h", when, st_removed);
        n_fail = n_fail + 1;
      end else if (st_removed == 16'd0) begin
        $display("STATUS CHECK FAILED %0s: REMOVED 0, no burst reached the engine", when);
        n_fail = n_fail + 1;
      end
    end
  endtask

  // MAIN
  integer s0;

  initial begin
    smp_vld     = 1'b0;
    smp_dat     = 128'd0;
    ring_in_vld = 1'b0;
    ring_in_dat = 8'd0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 8'd0;
    reply       = 16'd0;
    // rst_n stays X until 1 ns, then falls: every register is X before it
    #1;
    rst_n = 1'b0;
    wait (clk_n >= 2 && ring_n >= 2);
    chk_en = 1'b1;
    repeat (RST_CYC) @(negedge clk);
    rst_n = 1'b1;
    stream_start(clk_n + LEAD1, N_CHIRP1, BURSTS1);
    s0 = str_s0;
    repeat (8) @(negedge clk);
    check_id("after the first reset");
    ring_frame(1'b1, 7'h02, 16'h3050);   // THR_ON 5.0, THR_OFF 3.0
    ring_frame(1'b1, 7'h01, 16'h0001);   // APPLY
    ring_frame(1'b0, 7'h1f, 16'h0000);
    $display("ring read CHIRPS = %h", reply);
    wait (clk_n >= s0 + STATUS1_AT);
    read_status(N_CHIRP1, "before the second reset");
    // SECOND RESET, from a known state: residuals in flight are lost (specification, Reset)
    wait (clk_n >= s0 + RST2_AT);
    @(posedge clk);
    rst_n <= 1'b0;
    n_lost = q_tail - q_head;
    if (n_lost > 0) begin
      $display("second reset at core cycle %0d: %0d residuals of chirps %0d to %0d in flight are dropped",
               clk_n, n_lost, q_chirp[q_head % QN], q_chirp[(q_tail - 1) % QN]);
    end
    q_head = q_tail;
    repeat (RST2_LEN) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    phase = 2;
    // rst_n rose between e0 and e1; the sample driven two falling edges later is taken at e3
    stream_start(clk_n + 2, N_CHIRP2, BURSTS2);
    repeat (8) @(negedge clk);
    check_id("after the second reset");
    wait (!str_on && q_head == q_tail);
    repeat (END_PAD) @(negedge clk);
    read_status(N_CHIRP2, "at the end");
    @(negedge clk);
    $display("residual samples checked: %0d (%0d after the first reset, %0d after the second), %0d of them equal to the sample as received, %0d due",
             n_res, n_res1, n_res2, n_res_eq, n_exp);
    if (n_res == 0) begin
      $display("NO RESIDUALS: res_dat was never checked with res_vld high");
      n_fail = n_fail + 1;
    end
    $display("SUMMARY xcheck: %0d core and %0d ring cycles checked, %0d X/Z values, %0d residual mismatches, %0d other failures",
             n_core, n_ringc, n_x, n_mis, n_fail);
    if (n_x == 0 && n_mis == 0 && n_fail == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

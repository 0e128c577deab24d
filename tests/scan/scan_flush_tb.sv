// Scan chain flush bench on the gate netlist of rim: shifts a pseudo-random pattern through all eight chains at once and checks every scan_out bit against scan_in delayed by the chain's length (specification, Test).
//
// Plusargs, written by tests/scan/run.sh from the flow's chain report:
//   +len<i>=N   length of chain i in the report (flops from scan_in[i] to scan_out[i])
//   +dom<i>=D   clock of chain i: 0 clk, 1 ring_clk
//
// Mode: test_mode = 1 (reset synchronisers pass rst_n through), scan_en = 1 (every
// scan flop takes SCD, every clock gate open on SCE) for the whole run; rst_n is
// pulsed low once at the start, so that the chains start from their reset state.
//
// Cycle convention: cycle t of a domain ends at its rising edge t. The bench drives
// scan_in[i] and samples scan_out[i] at the falling edge before that rising edge, so a
// chain of L flops gives scan_out in cycle t = scan_in in cycle t - L. Each domain
// shifts N_CYC = 2 * (longest chain) + MARGIN_CYC cycles: the pattern is longer than
// every chain, and every chain is filled and flushed at least once.
//
// Checks per chain i:
//   1. scan_out[i] in cycle t equals scan_in[i] in cycle t - len<i>, for every t from
//      len<i> to N_CYC - 1 (bit for bit, 4-state compare);
//   2. the measured length, the smallest delay d for which scan_out equals scan_in
//      delayed by d over cycles d to N_CYC - 1, equals len<i>.
// The first MAX_SHOWN mismatches are printed with chain, cycle, expected and got.
`timescale 1ns/1ps

module scan_flush_tb;

  // SIZES
  localparam int N_CHAINS   = 8;      // scan_in/scan_out width (specification, Ports)
  localparam int MAX_CYC    = 32768;  // history depth per chain, cycles; chains of up to 16,000 flops
  localparam int MARGIN_CYC = 256;    // pattern bits beyond the longest chain
  localparam int MIN_WINDOW = 64;     // shortest compare window of the length search, bits
  localparam int MAX_SHOWN  = 10;     // mismatches printed in all

  // TIMING
  // Shift periods of rim.sdc in shift mode: 40 ns on both clocks. ring_clk runs at
  // 46 ns here, unrelated to clk, so that a flop on the wrong clock in a chain adds
  // or drops bits and fails the compare.
  localparam real CLK_PERIOD_NS  = 40.0;
  localparam real RING_PERIOD_NS = 46.0;
  localparam real RING_PHASE_NS  = 7.0;   // ring_clk rises 7 ns after clk
  localparam int  RST_CYC        = 4;     // clk cycles of rst_n low at the start
  localparam real WATCHDOG_NS    = 4.0e6; // 4 ms of simulated time: 87,000 ring_clk cycles

  // PORTS
  logic         clk      = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n    = 1'b0;
  logic         scan_en  = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in  = 8'h00;
  logic [7:0]   scan_out;
  logic         res_vld;
  logic [127:0] res_dat;
  logic         ring_out_vld;
  logic [7:0]   ring_out_dat;

  rim dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .smp_vld      (1'b0),
    .smp_dat      (128'd0),
    .res_vld      (res_vld),
    .res_dat      (res_dat),
    .ring_in_vld  (1'b0),
    .ring_in_dat  (8'h00),
    .ring_out_vld (ring_out_vld),
    .ring_out_dat (ring_out_dat),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS + CLK_PERIOD_NS / 2.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // CHAIN TABLE
  int len_q [N_CHAINS];
  int dom_q [N_CHAINS];
  int n_cyc;

  // HISTORY
  logic       in_h  [N_CHAINS][MAX_CYC];
  logic       out_h [N_CHAINS][MAX_CYC];
  logic [31:0] prbs_q [N_CHAINS];
  bit         go;
  bit         done_q [2];

  // xorshift32, one new bit a cycle per chain
  function automatic logic [31:0] prbs_next(input logic [31:0] s);
    logic [31:0] x;
    x = s;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // SHIFT, ONE PROCESS PER DOMAIN
  task automatic shift_domain(input int dom);
    for (int t = 0; t < n_cyc; t++) begin
      if (dom == 0) @(negedge clk);
      else          @(negedge ring_clk);
      for (int c = 0; c < N_CHAINS; c++) begin
        if (dom_q[c] == dom) begin
          out_h[c][t] = scan_out[c];
          prbs_q[c]   = prbs_next(prbs_q[c]);
          in_h[c][t]  = prbs_q[c][0];
          scan_in[c]  = prbs_q[c][0];
        end
      end
    end
    done_q[dom] = 1'b1;
  endtask

  initial begin
    wait (go);
    shift_domain(0);
  end

  initial begin
    wait (go);
    shift_domain(1);
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("WATCHDOG: shift not finished after %0.0f ns (clk %0d, ring_clk %0d)",
             WATCHDOG_NS, done_q[0], done_q[1]);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  int fails;
  int shown;
  int longest;

  function automatic string dom_name(input int dom);
    return dom == 0 ? "clk" : "ring_clk";
  endfunction

  // smallest delay d with scan_out(t) = scan_in(t - d) over cycles d to n_cyc - 1, or -1
  function automatic int measure(input int c);
    for (int d = 1; d <= n_cyc - MIN_WINDOW; d++) begin
      bit ok;
      ok = 1'b1;
      for (int t = d; t < n_cyc; t++) begin
        if (out_h[c][t] !== in_h[c][t - d]) begin
          ok = 1'b0;
          break;
        end
      end
      if (ok) return d;
    end
    return -1;
  endfunction

  initial begin
    fails   = 0;
    shown   = 0;
    longest = 0;
    for (int c = 0; c < N_CHAINS; c++) begin
      if (!$value$plusargs($sformatf("len%0d=%%d", c), len_q[c])) begin
        $display("ERROR: +len%0d missing", c);
        fails++;
      end
      if (!$value$plusargs($sformatf("dom%0d=%%d", c), dom_q[c])) begin
        $display("ERROR: +dom%0d missing", c);
        fails++;
      end
      if (len_q[c] > longest) longest = len_q[c];
      prbs_q[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
    end
    n_cyc = 2 * longest + MARGIN_CYC;
    if (fails != 0 || longest < 1 || n_cyc > MAX_CYC) begin
      $display("ERROR: chain table unusable (longest %0d, %0d cycles, history %0d)",
               longest, n_cyc, MAX_CYC);
      $display("BENCH FAIL");
      $finish;
    end
    $display("SETUP %0d chains, %0d shift cycles per domain, clk %0.1f ns, ring_clk %0.1f ns",
             N_CHAINS, n_cyc, CLK_PERIOD_NS, RING_PERIOD_NS);

    // reset pulse in test mode, shift enabled throughout
    repeat (RST_CYC) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    go = 1'b1;
    wait (done_q[0] && done_q[1]);

    // CHECKS
    for (int c = 0; c < N_CHAINS; c++) begin
      int errs;
      int meas;
      errs = 0;
      for (int t = len_q[c]; t < n_cyc; t++) begin
        if (out_h[c][t] !== in_h[c][t - len_q[c]]) begin
          errs++;
          if (shown < MAX_SHOWN) begin
            $display("MISMATCH chain %0d cycle %0d: expected %b got %b", c, t,
                     in_h[c][t - len_q[c]], out_h[c][t]);
            shown++;
          end
        end
      end
      meas = measure(c);
      $display("CHAIN %0d %0s report %0d measured %0d compared %0d mismatches %0d",
               c, dom_name(dom_q[c]), len_q[c], meas,
               n_cyc - len_q[c], errs);
      if (meas != len_q[c]) begin
        if (meas < 0) $display("LENGTH chain %0d: report %0d, no delay matches", c, len_q[c]);
        else          $display("LENGTH chain %0d: report %0d, measured %0d", c, len_q[c], meas);
        errs++;
      end
      fails += errs;
    end

    if (fails == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL");
    $finish;
  end

endmodule

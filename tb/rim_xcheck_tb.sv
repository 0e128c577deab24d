// Four-state reset check of rim: no control output is X or Z once reset has acted, through two resets, samples and ring frames (specification, Reset).
//
// Runs on Icarus Verilog (tb/run_xcheck.sh). Every register starts at X; the kit SRAM models
// start with X contents. Checked at every falling edge of clk (res_vld, res_dat, scan_out) and
// of ring_clk (ring_out_vld, ring_out_dat, scan_out), from the second rising edge of each clock
// after rst_n first falls to the end. The ID register read back must be 16'h5249.
`timescale 1ns/1ps

module rim_xcheck_tb;

  // TIMING
  localparam real    CLK_NS        = 8.695;  // 115 MHz (specification, Ports)
  localparam real    RING_NS       = 40.0;   // 25 MHz
  localparam real    CLK_FIRST_NS  = 10.0;   // first rising edge of clk
  localparam real    RING_PHASE_NS = 3.1;    // ring_clk rises 3.1 ns after clk, as in rim_tb
  localparam integer RST_CYC       = 20;     // rst_n low, core cycles (174 ns, minimum 120 ns)
  localparam integer RUN_CYC       = 900;    // core cycles after the first release
  localparam integer RST2_CYC      = 600;    // second reset, core cycle
  localparam integer RST2_LEN      = 14;     // 122 ns
  localparam integer MAX_SHOWN     = 10;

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
  integer clk_n  = 0;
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

  // X CHECKS
  reg     chk_en  = 1'b0;
  integer n_x     = 0;
  integer n_fail  = 0;
  integer n_core  = 0;
  integer n_ringc = 0;

  task note_x(input [8*16-1:0] name, input [127:0] value);
    begin
      n_x = n_x + 1;
      if (n_x <= MAX_SHOWN) $display("X CHECK FAILED at %0.3f ns: %0s = %h", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (chk_en) begin
      n_core = n_core + 1;
      if ((^res_vld) === 1'bx)  note_x("res_vld", {127'd0, res_vld});
      if ((^res_dat) === 1'bx)  note_x("res_dat", res_dat);
      if ((^scan_out) === 1'bx) note_x("scan_out", {120'd0, scan_out});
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

  // SAMPLES: rotation 0 slots 0, 5, 11, 17, 23, 28 (specification, Strobe and rotation)
  task samples(input integer n);
    integer k;
    integer gap;
    begin
      for (k = 0; k < n; k = k + 1) begin
        @(negedge clk);
        smp_vld = 1'b1;
        smp_dat = {4{16'h0100 + k[15:0], 16'hff00 - k[15:0]}};
        gap = ((k & 3) == 0) ? 5 : 6;
        @(negedge clk);
        smp_vld = 1'b0;
        smp_dat = 128'd0;
        repeat (gap - 2) @(negedge clk);
      end
    end
  endtask

  // MAIN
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
    repeat (8) @(negedge clk);
    fork
      samples(12);
      begin
        ring_frame(1'b0, 7'h00, 16'h0000);
        if (reply !== 16'h5249) begin
          $display("RING ID CHECK FAILED: read %h, expected 5249", reply);
          n_fail = n_fail + 1;
        end
        ring_frame(1'b1, 7'h02, 16'h3050);
        ring_frame(1'b1, 7'h01, 16'h0001);
        ring_frame(1'b0, 7'h1f, 16'h0000);
        $display("ring read CHIRPS = %h", reply);
      end
    join
    // SECOND RESET, from a known state
    wait (clk_n >= RST_CYC + RST2_CYC);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (RST2_LEN) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    fork
      samples(4);
      ring_frame(1'b0, 7'h00, 16'h0000);
    join
    if (reply !== 16'h5249) begin
      $display("RING ID CHECK FAILED after the second reset: read %h, expected 5249", reply);
      n_fail = n_fail + 1;
    end
    wait (clk_n >= RST_CYC + RUN_CYC);
    @(negedge clk);
    $display("SUMMARY xcheck: %0d core and %0d ring cycles checked, %0d X/Z values, %0d other failures",
             n_core, n_ringc, n_x, n_fail);
    if (n_x == 0 && n_fail == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

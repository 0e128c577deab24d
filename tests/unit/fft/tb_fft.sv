// Unit bench of rim_dechirp into rim_fft, bit for bit against the Python vectors (specification, Dechirp, FFT, Peak).

module tb_fft;
  import rim_pkg::*;

  localparam int CASE_WORDS  = 1163;
  localparam int OFS_SLOPE   = 0;
  localparam int OFS_LEN     = 8;
  localparam int OFS_FLAGS   = 9;
  localparam int OFS_X       = 10;
  localparam int OFS_EXP     = OFS_X + 128;
  localparam int OFS_PEAK    = OFS_EXP + 1024;
  localparam int MAX_CASES   = 64;
  localparam int WAIT_LIMIT  = 20000;     // cycles per phase before the watchdog fires
  localparam int SHOW_LIMIT  = 10;        // mismatches printed

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  longint unsigned cyc = 0;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  // DUT
  logic                       dch_start = 1'b0;
  logic [7:0][15:0]           dch_slope = '0;
  logic [5:0]                 dch_ctr = '0;
  logic                       x_vld = 1'b0;
  logic                       x_rdy;
  logic [31:0]                x_dat = '0;
  logic                       wr_vld;
  logic [1:0]                 wr_ctx;
  logic [6:0]                 wr_n;
  logic [FFT_LANES-1:0][31:0] wr_dat;
  logic                       dch_done;

  logic                       run = 1'b0;
  logic                       fft_done;
  logic                       fft_busy;
  logic [2:0]                 peak_trial;
  logic [6:0]                 peak_bin;
  logic [16:0]                peak_mag;
  logic                       ext_wr_vld = 1'b0;
  logic [1:0]                 ext_wr_bank = '0;
  logic [7:0]                 ext_wr_addr = '0;
  logic [31:0]                ext_wr_dat = '0;
  logic                       ext_rd_vld = 1'b0;
  logic [1:0]                 ext_rd_bank = '0;
  logic [7:0]                 ext_rd_addr = '0;
  logic                       ext_rd_rvld;
  logic [31:0]                ext_rd_dat;

  rim_dechirp u_dechirp (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (dch_start),
    .slope  (dch_slope),
    .ctr    (dch_ctr),
    .x_vld  (x_vld),
    .x_rdy  (x_rdy),
    .x_dat  (x_dat),
    .wr_vld (wr_vld),
    .wr_ctx (wr_ctx),
    .wr_n   (wr_n),
    .wr_dat (wr_dat),
    .done   (dch_done)
  );

  rim_fft u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .dw_vld      (wr_vld),
    .dw_ctx      (wr_ctx),
    .dw_n        (wr_n),
    .dw_dat      (wr_dat),
    .run         (run),
    .done        (fft_done),
    .busy        (fft_busy),
    .peak_trial  (peak_trial),
    .peak_bin    (peak_bin),
    .peak_mag    (peak_mag),
    .ext_wr_vld  (ext_wr_vld),
    .ext_wr_bank (ext_wr_bank),
    .ext_wr_addr (ext_wr_addr),
    .ext_wr_dat  (ext_wr_dat),
    .ext_rd_vld  (ext_rd_vld),
    .ext_rd_bank (ext_rd_bank),
    .ext_rd_addr (ext_rd_addr),
    .ext_rd_rvld (ext_rd_rvld),
    .ext_rd_dat  (ext_rd_dat)
  );

  // VECTORS
  logic [63:0] vec [1 + MAX_CASES * CASE_WORDS];
  int          errors = 0;
  int          shown = 0;

  function automatic logic [63:0] field(int number, int offset);
    return vec[1 + number * CASE_WORDS + offset];
  endfunction

  task automatic fail(string text);
    errors++;
    if (shown < SHOW_LIMIT) begin
      $display("MISMATCH %s", text);
      shown++;
    end
  endtask

  // BANK PIN MONITOR
  // Every word is read once and written once per stage. A stage read of a word
  // must find the previous stage's write already done on an earlier edge, and
  // every write must follow its read by at most FFT_RD2WR_MAX cycles.
  wire [3:0]      mon_rd = {u_fft.u_bank3.u_mem.A_MEN & u_fft.u_bank3.u_mem.A_REN,
                            u_fft.u_bank2.u_mem.A_MEN & u_fft.u_bank2.u_mem.A_REN,
                            u_fft.u_bank1.u_mem.A_MEN & u_fft.u_bank1.u_mem.A_REN,
                            u_fft.u_bank0.u_mem.A_MEN & u_fft.u_bank0.u_mem.A_REN};
  wire [3:0]      mon_wr = {u_fft.u_bank3.u_mem.B_MEN & u_fft.u_bank3.u_mem.B_WEN,
                            u_fft.u_bank2.u_mem.B_MEN & u_fft.u_bank2.u_mem.B_WEN,
                            u_fft.u_bank1.u_mem.B_MEN & u_fft.u_bank1.u_mem.B_WEN,
                            u_fft.u_bank0.u_mem.B_MEN & u_fft.u_bank0.u_mem.B_WEN};
  wire [3:0][7:0] mon_rd_addr = {u_fft.u_bank3.u_mem.A_ADDR, u_fft.u_bank2.u_mem.A_ADDR,
                                 u_fft.u_bank1.u_mem.A_ADDR, u_fft.u_bank0.u_mem.A_ADDR};
  wire [3:0][7:0] mon_wr_addr = {u_fft.u_bank3.u_mem.B_ADDR, u_fft.u_bank2.u_mem.B_ADDR,
                                 u_fft.u_bank1.u_mem.B_ADDR, u_fft.u_bank0.u_mem.B_ADDR};

  logic            mon_on = 1'b0;
  int              rd_count [1024];
  int              wr_count [1024];
  longint unsigned rd_cycle [1024];
  int              rd2wr_max = 0;
  int              hazards = 0;
  int              case_now = 0;

  always @(posedge clk) begin
    if (mon_on) begin
      for (int b = 0; b < 4; b++) begin
        if (mon_rd[b]) begin
          int w;
          w = b * 256 + int'(mon_rd_addr[b]);
          if (wr_count[w] != rd_count[w]) begin
            hazards++;
            fail($sformatf("case %0d bank %0d addr %0d: stage %0d read before the write-back of stage %0d",
                           case_now, b, mon_rd_addr[b], rd_count[w], wr_count[w]));
          end
          rd_count[w] = rd_count[w] + 1;
          rd_cycle[w] = cyc;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (mon_wr[b]) begin
          int w;
          int lat;
          w = b * 256 + int'(mon_wr_addr[b]);
          lat = int'(cyc - rd_cycle[w]);
          if (rd_count[w] != wr_count[w] + 1) begin
            fail($sformatf("case %0d bank %0d addr %0d: write-back without a pending read", case_now, b, mon_wr_addr[b]));
          end
          if (lat > FFT_RD2WR_MAX) begin
            fail($sformatf("case %0d bank %0d addr %0d: read to write-back %0d cycles", case_now, b, mon_wr_addr[b], lat));
          end
          if (lat > rd2wr_max) begin
            rd2wr_max = lat;
          end
          wr_count[w] = wr_count[w] + 1;
        end
      end
    end
  end

  // WATCHDOG
  task automatic wait_done(input bit fft, input string what);
    int waited;
    waited = 0;
    while (!(fft ? fft_done : dch_done)) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("WATCHDOG %s not seen after %0d cycles, case %0d", what, WAIT_LIMIT, case_now);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  function automatic int bitrev7(int n);
    int r;
    r = 0;
    for (int i = 0; i < 7; i++) begin
      r = r | (((n >> i) & 1) << (6 - i));
    end
    return r;
  endfunction

  // ONE SEGMENT
  int dechirp_cycles = 0;
  int fft_cycles = 0;

  task automatic run_case(int number);
    int              length;
    bit              stalls;
    int              n;
    longint unsigned t0;
    longint unsigned issued_at [1024];
    logic [63:0]     expect_word;
    int              got;
    logic [31:0]     got_dat [1024];
    logic [63:0]     peak_word;

    case_now = number;
    length   = int'(field(number, OFS_LEN));
    stalls   = field(number, OFS_FLAGS) & 64'd1;

    // dechirp about the segment centre, one sample per x_rdy, zero for n >= L
    @(negedge clk);
    dch_start = 1'b1;
    dch_ctr   = 6'((length - 1) >> 1);
    for (int t = 0; t < 8; t++) begin
      dch_slope[t] = field(number, OFS_SLOPE + t);
    end
    t0 = cyc;
    @(negedge clk);
    dch_start = 1'b0;
    n = 0;
    while (n < 128) begin
      x_vld = !stalls || ($urandom_range(0, 3) != 0);
      x_dat = (n < length) ? field(number, OFS_X + n) : 32'd0;
      if (x_vld && x_rdy) begin
        n++;
      end
      @(negedge clk);
      if (cyc - t0 > WAIT_LIMIT) begin
        $display("WATCHDOG dechirp input stuck at n = %0d, case %0d", n, number);
        $display("BENCH FAIL");
        $finish;
      end
    end
    x_vld = 1'b0;
    wait_done(1'b0, "dechirp done");
    if (!stalls) begin
      dechirp_cycles = int'(cyc - t0);
    end

    // transform, run in the cycle of the dechirp done; the last dechirp write
    // reaches the macro on the edge that takes run, before the monitor starts
    for (int w = 0; w < 1024; w++) begin
      rd_count[w] = 0;
      wr_count[w] = 0;
    end
    run = 1'b1;
    t0 = cyc;
    @(negedge clk);
    run    = 1'b0;
    mon_on = 1'b1;
    wait_done(1'b1, "fft done");
    fft_cycles = int'(cyc - t0);
    @(negedge clk);
    mon_on = 1'b0;
    for (int w = 0; w < 1024; w++) begin
      if (rd_count[w] != 7 || wr_count[w] != 7) begin
        fail($sformatf("case %0d bank %0d addr %0d: %0d reads and %0d writes in the transform",
                       number, w / 256, w % 256, rd_count[w], wr_count[w]));
      end
    end

    // peak
    peak_word = field(number, OFS_PEAK);
    if ({peak_trial, peak_bin} != peak_word[26:17] || peak_mag != peak_word[16:0]) begin
      fail($sformatf("case %0d peak: got trial %0d bin %0d mag %0d, expected trial %0d bin %0d mag %0d",
                     number, peak_trial, peak_bin, peak_mag, peak_word[26:24], peak_word[23:17], peak_word[16:0]));
    end

    // every bank word through the external read port
    got = 0;
    for (int i = 0; i < 1024 + FFT_EXT_RD_LAT + 1; i++) begin
      if (i < 1024) begin
        expect_word = field(number, OFS_EXP + i);
        ext_rd_vld  = 1'b1;
        ext_rd_bank = expect_word[41:40];
        ext_rd_addr = expect_word[39:32];
        issued_at[i] = cyc;
      end else begin
        ext_rd_vld = 1'b0;
      end
      if (ext_rd_rvld && got < 1024) begin
        if (cyc - issued_at[got] != FFT_EXT_RD_LAT) begin
          fail($sformatf("case %0d external read %0d returned after %0d cycles", number, got, cyc - issued_at[got]));
        end
        got_dat[got] = ext_rd_dat;
        got++;
      end
      @(negedge clk);
    end
    if (got != 1024) begin
      fail($sformatf("case %0d: %0d external read words returned of 1024", number, got));
    end
    for (int i = 0; i < got; i++) begin
      expect_word = field(number, OFS_EXP + i);
      if (got_dat[i] != expect_word[31:0]) begin
        fail($sformatf("case %0d trial %0d point %0d (bin %0d) bank %0d addr %0d: got %08h expected %08h",
                       number, i / 128, i % 128, bitrev7(i % 128), expect_word[41:40], expect_word[39:32],
                       got_dat[i], expect_word[31:0]));
      end
    end
  endtask

  // EXTERNAL PORT
  // A random word into every address, each read back in the cycle after its write.
  task automatic ext_port_test();
    logic [31:0] model [1024];
    int          got;
    case_now = -1;
    got = 0;
    for (int w = 0; w <= 1024 + FFT_EXT_RD_LAT + 1; w++) begin
      if (w < 1024) begin
        model[w] = $urandom();
      end
      ext_wr_vld  = (w < 1024);
      ext_wr_bank = 2'(w / 256);
      ext_wr_addr = 8'(w % 256);
      ext_wr_dat  = (w < 1024) ? model[w] : 32'd0;
      ext_rd_vld  = (w >= 1) && (w <= 1024);
      ext_rd_bank = 2'((w - 1) / 256);
      ext_rd_addr = 8'((w - 1) % 256);
      @(negedge clk);
      if (ext_rd_rvld) begin
        if (got < 1024 && ext_rd_dat != model[got]) begin
          fail($sformatf("external port bank %0d addr %0d: got %08h expected %08h", got / 256, got % 256, ext_rd_dat, model[got]));
        end
        got++;
      end
    end
    ext_wr_vld = 1'b0;
    ext_rd_vld = 1'b0;
    if (got != 1024) begin
      fail($sformatf("external port: %0d reads returned of 1024", got));
    end
  endtask

  // SEQUENCE
  initial begin
    string path;
    int    cases;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "cases.hex";
    end
    $readmemh(path, vec);
    cases = int'(vec[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $display("no vectors in %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("rim_fft unit bench: FFT_LANES = %0d, %0d cases", FFT_LANES, cases);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      run_case(c);
    end
    ext_port_test();

    $display("dechirp_cycles %0d (start to done, FFT_LANES = %0d)", dechirp_cycles, FFT_LANES);
    $display("fft_cycles %0d (run to done, FFT_LANES = %0d)", fft_cycles, FFT_LANES);
    $display("rd2wr_max %0d (bank read to write-back, limit %0d)", rd2wr_max, FFT_RD2WR_MAX);
    $display("stage hazards %0d", hazards);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Unit bench of rim_newton and rim_nco against newton_ref.py, bit for bit, with the cycle count per job.
module tb_rim_newton;
  import rim_pkg::*;

  localparam int unsigned MAX_WORDS = 65536;
  localparam int unsigned MAX_SHOW  = 10;
  localparam int unsigned WATCHDOG  = 2000;   // cycles per job

  // DUT
  logic        clk;
  logic        rst_n;
  logic        start;
  logic [8:0]  seg_start;
  logic [8:0]  seg_end;
  logic [6:0]  peak_bin;
  logic [15:0] slope;
  logic        win_vld;
  logic [8:0]  win_start;
  logic [1:0]  win_len;
  logic        c0_vld;
  logic [15:0] c0_theta;
  logic        th_rdy;
  logic        th_vld;
  logic [15:0] th_dat;
  logic        fin_vld;
  logic [31:0] phi_s;
  logic [31:0] dphi_s;
  logic [31:0] ddphi;
  logic        nco_load;
  logic        nco_step;
  logic [15:0] nco_phase;
  logic        nco_direct;   // NCO loaded from the bench instead of rim_newton
  logic [31:0] nco_phi;
  logic [31:0] nco_dphi;
  logic [31:0] nco_ddphi;
  logic [31:0] set_phi;
  logic [31:0] set_dphi;
  logic [31:0] set_ddphi;

  assign nco_phi   = nco_direct ? set_phi : phi_s;
  assign nco_dphi  = nco_direct ? set_dphi : dphi_s;
  assign nco_ddphi = nco_direct ? set_ddphi : ddphi;

  rim_newton u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .seg_start (seg_start),
    .seg_end   (seg_end),
    .peak_bin  (peak_bin),
    .slope     (slope),
    .win_vld   (win_vld),
    .win_start (win_start),
    .win_len   (win_len),
    .c0_vld    (c0_vld),
    .c0_theta  (c0_theta),
    .th_rdy    (th_rdy),
    .th_vld    (th_vld),
    .th_dat    (th_dat),
    .fin_vld   (fin_vld),
    .phi_s     (phi_s),
    .dphi_s    (dphi_s),
    .ddphi     (ddphi)
  );

  rim_nco u_nco (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .load  (nco_load),
    .phi   (nco_phi),
    .dphi  (nco_dphi),
    .ddphi (nco_ddphi),
    .step  (nco_step),
    .phase (nco_phase)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  logic [63:0] mem [MAX_WORDS];
  string       dir;
  int unsigned ptr;
  int unsigned cycle;
  int unsigned n_err;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail_check(input int unsigned job, input string what, input int unsigned index,
                            input logic [31:0] got, input logic [31:0] want);
    n_err++;
    if (n_err <= MAX_SHOW) begin
      $display("MISMATCH job %0d %s sample %0d: got %h, expected %h", job, what, index, got, want);
    end
  endtask

  task automatic wait_for(ref logic signal, input int unsigned job, input string what);
    int unsigned waited;
    waited = 0;
    while (signal !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG) begin
        $display("watchdog: job %0d, no %s after %0d cycles", job, what, WATCHDOG);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // STIMULUS AND CHECK
  initial begin
    int unsigned n_jobs;
    int unsigned n_nco;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    $readmemh({dir, "/jobs.hex"}, mem);
    n_jobs    = int'(mem[0][31:0]);
    ptr       = 1;
    cycle     = 0;
    n_err     = 0;
    rst_n     = 1'b0;
    start     = 1'b0;
    seg_start = '0;
    seg_end   = '0;
    peak_bin  = '0;
    slope     = '0;
    c0_vld    = 1'b0;
    c0_theta  = '0;
    th_vld    = 1'b0;
    th_dat    = '0;
    nco_load  = 1'b0;
    nco_step  = 1'b0;
    nco_direct = 1'b0;
    set_phi   = '0;
    set_dphi  = '0;
    set_ddphi = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int unsigned job = 0; job < n_jobs; job++) begin
      logic [63:0] head;
      logic [63:0] want_win;
      logic [63:0] want_phi;
      logic [63:0] want_dd;
      int unsigned n_win;
      int unsigned seg_len;
      int unsigned c0_delay;
      int unsigned th_delay;
      int unsigned theta_ptr;
      int unsigned t_start;
      int unsigned t_win;
      int unsigned t_fin;
      int unsigned t_wait;
      int unsigned t_first;
      int unsigned t_last;
      int unsigned t_gap;
      logic        gaps;

      head      = mem[ptr];
      want_win  = mem[ptr + 1];
      want_phi  = mem[ptr + 2];
      want_dd   = mem[ptr + 3];
      n_win     = int'(want_win[52:47]);
      seg_len   = int'(want_win[46:38]);
      theta_ptr = ptr + 4;
      c0_delay  = int'(head[22:15]);
      th_delay  = int'(head[14:11]);
      gaps      = head[10];
      t_wait    = 0;

      // start
      start     = 1'b1;
      seg_start = head[63:55];
      seg_end   = head[54:46];
      peak_bin  = head[45:39];
      slope     = head[38:23];
      t_start   = cycle;
      @(negedge clk);
      start = 1'b0;

      // window
      wait_for(win_vld, job, "win_vld");
      t_win = cycle;
      if (win_start != want_win[63:55]) fail_check(job, "win_start", 0, 32'(win_start), 32'(want_win[63:55]));
      if (win_len != want_win[54:53]) fail_check(job, "win_len", 0, 32'(win_len), 32'(want_win[54:53]));

      // theta[t_c]
      repeat (c0_delay) @(negedge clk);
      t_wait += c0_delay;
      c0_vld   = 1'b1;
      c0_theta = want_dd[15:0];
      @(negedge clk);
      c0_vld = 1'b0;
      t_wait++;

      // three passes over the window
      for (int unsigned pass = 0; pass < 3; pass++) begin
        wait_for(th_rdy, job, "th_rdy");
        if (pass == 0) begin
          t_first = cycle;
        end else if (pass == 1) begin
          t_gap = cycle - t_last;
        end
        repeat (th_delay) @(negedge clk);
        t_wait += th_delay;
        for (int unsigned i = 0; i < n_win; i++) begin
          if (gaps && ($urandom_range(3) == 0)) begin
            th_vld = 1'b0;
            @(negedge clk);
            t_wait++;
          end
          th_vld = 1'b1;
          th_dat = mem[theta_ptr + i][15:0];
          @(negedge clk);
          t_wait++;
        end
        th_vld = 1'b0;
        t_last = cycle - 1;
      end

      // NCO start values
      wait_for(fin_vld, job, "fin_vld");
      t_fin = cycle;
      if (phi_s != want_phi[63:32]) fail_check(job, "phi_s", 0, phi_s, want_phi[63:32]);
      if (dphi_s != want_phi[31:0]) fail_check(job, "dphi_s", 0, dphi_s, want_phi[31:0]);
      if (ddphi != want_dd[63:32]) fail_check(job, "ddphi", 0, ddphi, want_dd[63:32]);

      // NCO over the segment
      nco_load = 1'b1;
      @(negedge clk);
      nco_load = 1'b0;
      for (int unsigned k = 0; k < seg_len; k++) begin
        logic [15:0] want_phase;
        want_phase = mem[theta_ptr + n_win + k][15:0];
        if (nco_phase != want_phase) fail_check(job, "nco phase", k, 32'(nco_phase), 32'(want_phase));
        nco_step = 1'b1;
        @(negedge clk);
      end
      nco_step = 1'b0;

      if (job < 3) begin
        $display("newton: job %0d N %0d: start to win_vld %0d cycles, start to fin_vld %0d, without the 3 x %0d stream cycles %0d",
                 job, n_win, t_win - t_start, t_fin - t_start, n_win, t_fin - t_start - 3 * n_win);
        $display("newton: job %0d: win_vld with c0_vld to th_rdy %0d cycles, last theta to th_rdy %0d, last theta to fin_vld %0d",
                 job, t_first - t_win, t_gap, t_fin - t_last);
      end
      ptr = theta_ptr + n_win + seg_len;
      repeat ($urandom_range(4)) @(negedge clk);
    end

    // NCO LOADS
    // After the Newton jobs, the NCO is loaded from the bench with values that hit rounding ties.
    n_nco = int'(mem[ptr][31:0]);
    ptr++;
    for (int unsigned test = 0; test < n_nco; test++) begin
      int unsigned steps;
      nco_direct = 1'b1;
      set_phi    = mem[ptr][63:32];
      set_dphi   = mem[ptr][31:0];
      set_ddphi  = mem[ptr + 1][63:32];
      steps    = int'(mem[ptr + 1][15:0]);
      nco_load = 1'b1;
      @(negedge clk);
      nco_load = 1'b0;
      for (int unsigned k = 0; k <= steps; k++) begin
        logic [15:0] want_phase;
        want_phase = mem[ptr + 2 + k][15:0];
        if (nco_phase != want_phase) fail_check(n_jobs + test, "nco load, phase", k, 32'(nco_phase), 32'(want_phase));
        nco_step = (k < steps);
        @(negedge clk);
      end
      nco_step = 1'b0;
      ptr += steps + 3;
    end
    nco_direct = 1'b0;

    $display("newton: %0d jobs, %0d NCO loads, %0d mismatches", n_jobs, n_nco, n_err);
    if (n_err == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

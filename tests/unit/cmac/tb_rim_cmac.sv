// Unit bench of rim_cmac against cmac_ref.py, bit for bit, with the latency checked on every result.
module tb_rim_cmac;
  import rim_pkg::*;

  localparam int unsigned MAX_OPS  = 32768;
  localparam int unsigned MAX_SHOW = 10;
  localparam int unsigned WATCHDOG = 200000;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        clr;
  logic [2:0]  fit_log2;
  logic        op_vld;
  logic        op_sub;
  logic [1:0]  op_ch;
  logic [31:0] op_x;
  logic [31:0] op_s;
  logic        amp;
  logic        amp_done;
  logic        res_vld;
  logic [1:0]  res_ch;
  logic [31:0] res_dat;

  rim_cmac u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .clr      (clr),
    .fit_log2 (fit_log2),
    .op_vld   (op_vld),
    .op_sub   (op_sub),
    .op_ch    (op_ch),
    .op_x     (op_x),
    .op_s     (op_s),
    .amp      (amp),
    .amp_done (amp_done),
    .res_vld  (res_vld),
    .res_ch   (res_ch),
    .res_dat  (res_dat)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  logic [80:0] ops [MAX_OPS];
  logic [63:0] res [MAX_OPS];
  string       dir;
  int unsigned cycle;
  int unsigned n_res;
  int unsigned n_got;
  int unsigned n_err;
  int unsigned n_late;
  int unsigned issue_cycle [MAX_OPS];
  int unsigned n_issued;

  always @(posedge clk) cycle <= cycle + 1;

  // STIMULUS
  initial begin
    int unsigned n_jobs;
    int unsigned ptr;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    $readmemh({dir, "/ops.hex"}, ops);
    $readmemh({dir, "/res.hex"}, res);
    n_jobs   = int'(ops[0][31:0]);
    n_res    = int'(res[0][31:0]);
    ptr      = 1;
    cycle    = 0;
    n_issued = 0;
    rst_n    = 1'b0;
    clr      = 1'b0;
    fit_log2 = '0;
    op_vld   = 1'b0;
    op_sub   = 1'b0;
    op_ch    = '0;
    op_x     = '0;
    op_s     = '0;
    amp      = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int unsigned job = 0; job < n_jobs; job++) begin
      logic [80:0] head;
      int unsigned n_fit;
      int unsigned n_sub;
      int unsigned t_job;
      int unsigned t_amp;
      int unsigned waited;

      head  = ops[ptr];
      n_fit = int'(head[21:12]);
      n_sub = int'(head[11:2]);
      ptr++;
      t_job = cycle;

      // clear, alone or with the first accumulation
      clr      = 1'b1;
      fit_log2 = head[26:24];
      if (!head[1]) begin
        @(negedge clk);
        clr = 1'b0;
      end

      // fit
      for (int unsigned i = 0; i < n_fit; i++) begin
        logic [80:0] word;
        word = ops[ptr + i];
        repeat (int'(word[79:78])) begin
          op_vld = 1'b0;
          @(negedge clk);
          clr = 1'b0;
        end
        op_vld = 1'b1;
        op_sub = 1'b0;
        op_ch  = word[76:75];
        op_x   = word[63:32];
        op_s   = word[31:0];
        amp    = head[0] && (i == n_fit - 1);
        @(negedge clk);
        clr = 1'b0;
        amp = 1'b0;
      end
      op_vld = 1'b0;
      ptr += n_fit;
      if (!head[0]) begin
        amp = 1'b1;
        @(negedge clk);
        amp = 1'b0;
      end
      t_amp  = cycle;
      waited = 0;
      while (amp_done !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > 50) begin
          $display("watchdog: job %0d, no amp_done", job);
          $display("BENCH FAIL");
          $finish;
        end
      end
      if (job < 2) begin
        $display("cmac: job %0d F %0d: %0d fit operations, amp to amp_done %0d cycles",
                 job, n_fit / 4, n_fit, cycle - t_amp + 1);
      end

      // subtraction, from the amp_done cycle on
      for (int unsigned i = 0; i < n_sub; i++) begin
        logic [80:0] word;
        word = ops[ptr + i];
        repeat (int'(word[79:78])) begin
          op_vld = 1'b0;
          @(negedge clk);
        end
        op_vld = 1'b1;
        op_sub = 1'b1;
        op_ch  = word[76:75];
        op_x   = word[63:32];
        op_s   = word[31:0];
        issue_cycle[n_issued] = cycle;
        n_issued++;
        @(negedge clk);
      end
      op_vld = 1'b0;
      ptr += n_sub;
      repeat (CMAC_LAT + 1) @(negedge clk);
      if (job < 2) begin
        $display("cmac: job %0d: %0d cycles from clr to the last residual", job, cycle - t_job);
      end
    end

    $display("cmac: %0d jobs, %0d residuals, %0d mismatches, %0d latency errors, latency %0d cycles",
             n_jobs, n_got, n_err, n_late, CMAC_LAT);
    if (n_err == 0 && n_late == 0 && n_got == n_res) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    if (rst_n && res_vld) begin
      logic [63:0] want;
      want = res[n_got + 1];
      if (n_got >= n_res || res_dat != want[31:0] || res_ch != want[33:32]) begin
        n_err++;
        if (n_err <= MAX_SHOW) begin
          $display("MISMATCH job %0d sample %0d channel %0d: res %h ch %0d, expected %h ch %0d",
                   want[63:48], want[47:40], want[33:32], res_dat, res_ch, want[31:0], want[33:32]);
        end
      end
      if (cycle - issue_cycle[n_got] != CMAC_LAT) begin
        n_late++;
        if (n_late <= MAX_SHOW) begin
          $display("LATENCY result %0d: %0d cycles, expected %0d", n_got, cycle - issue_cycle[n_got], CMAC_LAT);
        end
      end
      n_got++;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("watchdog: %0d of %0d residuals after %0d cycles", n_got, n_res, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule

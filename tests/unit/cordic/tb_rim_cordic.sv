// Unit bench of rim_cordic against cordic_ref.py, bit for bit, with the latency checked on every operation.

module tb_rim_cordic;
  import rim_pkg::*;

  localparam int unsigned MAX_OPS   = 81920;
  localparam int unsigned MAX_SHOW  = 10;
  localparam int unsigned WATCHDOG  = 400000;

  // DUT
  logic                   clk;
  logic                   rst_n;
  logic                   in_vld;
  logic                   in_mode;
  logic [15:0]            in_x;
  logic [15:0]            in_y;
  logic [15:0]            in_phase;
  logic [CORDIC_TAGW-1:0] in_tag;
  logic                   out_vld;
  logic [15:0]            out_theta;
  logic [15:0]            out_x;
  logic [15:0]            out_y;
  logic [CORDIC_TAGW-1:0] out_tag;

  rim_cordic u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_vld    (in_vld),
    .in_mode   (in_mode),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_phase  (in_phase),
    .in_tag    (in_tag),
    .out_vld   (out_vld),
    .out_theta (out_theta),
    .out_x     (out_x),
    .out_y     (out_y),
    .out_tag   (out_tag)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  logic [63:0] vec [MAX_OPS + 1];
  logic [63:0] exp_word [MAX_OPS + 1];
  int unsigned n_ops;
  string       dir;

  // TIMING
  int unsigned cycle;
  int unsigned issue_cycle [MAX_OPS];
  int unsigned n_out;
  int unsigned n_err;
  int unsigned n_late;

  always @(posedge clk) cycle <= cycle + 1;

  // STIMULUS
  initial begin
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    $readmemh({dir, "/vec.hex"}, vec);
    $readmemh({dir, "/exp.hex"}, exp_word);
    n_ops = int'(vec[0][31:0]);
    if (n_ops > MAX_OPS || n_ops != int'(exp_word[0][31:0])) begin
      $display("BENCH FAIL: bad vector files in %s", dir);
      $finish;
    end
    cycle    = 0;
    rst_n    = 1'b0;
    in_vld   = 1'b0;
    in_mode  = 1'b0;
    in_x     = '0;
    in_y     = '0;
    in_phase = '0;
    in_tag   = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int unsigned i = 0; i < n_ops; i++) begin
      logic [63:0] word;
      word = vec[i + 1];
      in_vld = 1'b0;
      repeat (int'(word[62:59])) @(negedge clk);
      in_vld   = 1'b1;
      in_mode  = word[58];
      in_x     = word[57:42];
      in_y     = word[41:26];
      in_phase = word[25:10];
      in_tag   = word[9:0];
      issue_cycle[i] = cycle;
      @(negedge clk);
    end
    in_vld = 1'b0;
  end

  // CHECK
  always @(posedge clk) begin
    if (rst_n && out_vld) begin
      logic [63:0] want;
      logic        bad;
      want = exp_word[n_out + 1];
      bad  = (out_tag != want[9:0]);
      if (want[58] == 1'b0) begin
        bad = bad || (out_theta != want[57:42]);
      end else begin
        bad = bad || (out_x != want[41:26]) || (out_y != want[25:10]);
      end
      if (bad) begin
        n_err++;
        if (n_err <= MAX_SHOW) begin
          $display("MISMATCH op %0d mode %0d input %h: theta %h x %h y %h tag %h, expected theta %h x %h y %h tag %h",
                   n_out, want[58], vec[n_out + 1][57:10], out_theta, out_x, out_y, out_tag,
                   want[57:42], want[41:26], want[25:10], want[9:0]);
        end
      end
      if (cycle - issue_cycle[n_out] != CORDIC_LAT) begin
        n_late++;
        if (n_late <= MAX_SHOW) begin
          $display("LATENCY op %0d: %0d cycles, expected %0d", n_out, cycle - issue_cycle[n_out], CORDIC_LAT);
        end
      end
      n_out++;
      if (n_out == n_ops) begin
        $display("cordic: %0d operations, %0d mismatches, %0d latency errors, latency %0d cycles",
                 n_ops, n_err, n_late, CORDIC_LAT);
        if (n_err == 0 && n_late == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > WATCHDOG) begin
      $display("watchdog: %0d of %0d results after %0d cycles", n_out, n_ops, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule

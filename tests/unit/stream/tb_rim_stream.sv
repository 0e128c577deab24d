// Unit bench of rim_seq and the two rim_rawport with the kit SRAM models and a stand-in engine, bit for bit and cycle for cycle against gen_stream.py.

module tb_rim_stream;
  import rim_pkg::*;

  localparam int unsigned MAX_SMP  = 24576;
  localparam int unsigned MAX_OUT  = 24576;
  localparam int unsigned MAX_JOB  = 64;
  localparam int unsigned MAX_CFG  = 16;
  localparam int unsigned MAX_SHOW = 10;
  localparam int unsigned MAX_DET  = 24576;
  localparam int unsigned MAX_BLK  = 64;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // PINS
  logic                      smp_vld;
  logic [127:0]              smp_dat;
  logic                      res_vld;
  logic [127:0]              res_dat;
  cfg_t                      cfg;
  logic [N_STATUS-1:0][15:0] status;

  // SEQUENCER TO RAW PORTS
  logic [7:0]       thr_on;
  logic [7:0]       thr_off;
  logic [15:0]      floor_min;
  logic [2:0]       floor_shift;
  logic [1:0]       det_vld;
  logic [3:0]       det_burst;
  logic [3:0][16:0] det_avg;
  logic [7:0]       fill_mask;
  logic [7:0]       fill_zero;
  logic             drain_vld;
  logic             drain_set;
  logic [8:0]       drain_addr;
  logic             blank_vld;
  logic             blank_set;
  logic [8:0]       blank_start;
  logic [8:0]       blank_end;

  // JOB AND ENGINE PORTS
  logic             job_vld;
  logic             job_ack;
  logic             job_set;
  logic [8:0]       job_start;
  logic [8:0]       job_end;
  logic [1:0]       job_ref;
  logic [7:0][15:0] job_slope;
  logic             eng_done;
  logic [15:0]      eng_cycles;
  logic [1:0]       req_vld;
  logic [1:0]       req_we;
  logic [1:0]       req_set;
  logic [1:0][8:0]  req_addr;
  logic [1:0][63:0] req_wdat;
  logic [1:0]       req_rdy;
  logic [1:0]       rsp_vld;
  logic [1:0][63:0] rsp_dat;
  logic [1:0]       busy;

  rim_seq u_seq (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .smp_vld     (smp_vld),
    .res_vld     (res_vld),
    .cfg         (cfg),
    .status      (status),
    .thr_on      (thr_on),
    .thr_off     (thr_off),
    .floor_min   (floor_min),
    .floor_shift (floor_shift),
    .det_vld     (det_vld),
    .det_burst   (det_burst),
    .det_avg     (det_avg),
    .fill_mask   (fill_mask),
    .fill_zero   (fill_zero),
    .drain_vld   (drain_vld),
    .drain_set   (drain_set),
    .drain_addr  (drain_addr),
    .blank_vld   (blank_vld),
    .blank_set   (blank_set),
    .blank_start (blank_start),
    .blank_end   (blank_end),
    .job_vld     (job_vld),
    .job_ack     (job_ack),
    .job_set     (job_set),
    .job_start   (job_start),
    .job_end     (job_end),
    .job_ref     (job_ref),
    .job_slope   (job_slope),
    .eng_done    (eng_done),
    .eng_cycles  (eng_cycles)
  );

  for (genvar p = 0; p < 2; p++) begin : g_port
    rim_rawport u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .smp_vld      (smp_vld),
      .smp_dat      (smp_dat[64*p +: 64]),
      .res_dat      (res_dat[64*p +: 64]),
      .thr_on       (thr_on),
      .thr_off      (thr_off),
      .floor_min    (floor_min),
      .floor_shift  (floor_shift),
      .det_vld      (det_vld[p]),
      .det_burst    (det_burst[2*p +: 2]),
      .det_avg      (det_avg[2*p +: 2]),
      .fill_mask    (fill_mask),
      .fill_zero    (fill_zero),
      .drain_vld    (drain_vld),
      .drain_set    (drain_set),
      .drain_addr   (drain_addr),
      .blank_vld    (blank_vld),
      .blank_set    (blank_set),
      .blank_start  (blank_start),
      .blank_end    (blank_end),
      .eng_req_vld  (req_vld[p]),
      .eng_req_we   (req_we[p]),
      .eng_req_set  (req_set[p]),
      .eng_req_addr (req_addr[p]),
      .eng_req_wdat (req_wdat[p]),
      .eng_req_rdy  (req_rdy[p]),
      .eng_rsp_vld  (rsp_vld[p]),
      .eng_rsp_dat  (rsp_dat[p]),
      .eng_busy     (busy[p])
    );
  end

  // VECTORS
  string        dir;
  logic [31:0]  smp_cyc  [MAX_SMP];
  logic [127:0] smp_word [MAX_SMP];
  logic [31:0]  out_cyc  [MAX_OUT];
  logic [127:0] out_word [MAX_OUT];
  logic [15:0]  out_chirp[MAX_OUT];
  logic [15:0]  out_k    [MAX_OUT];
  logic [31:0]  cfg_cyc  [MAX_CFG];
  cfg_t         cfg_val  [MAX_CFG];
  logic [31:0]  job_d1   [MAX_JOB];
  logic [31:0]  job_d2   [MAX_JOB];
  logic [0:0]   exp_set  [MAX_JOB];
  logic [8:0]   exp_start[MAX_JOB];
  logic [8:0]   exp_end  [MAX_JOB];
  logic [1:0]   exp_ref  [MAX_JOB];
  logic [7:0][15:0] exp_slope[MAX_JOB];
  logic [15:0]  exp_chirp[MAX_JOB];
  logic [31:0]  exp_tr   [MAX_JOB];
  logic [31:0]  blk_cyc  [MAX_BLK];
  logic [0:0]   blk_set  [MAX_BLK];
  logic [8:0]   blk_lo   [MAX_BLK];
  logic [8:0]   blk_hi   [MAX_BLK];
  logic [15:0]  blk_chirp[MAX_BLK];
  int unsigned  n_blk;
  logic [15:0]  exp_status[N_STATUS];
  logic [15:0]  det_chirp[MAX_DET];
  logic [15:0]  det_k    [MAX_DET];
  logic [3:0]   det_b    [MAX_DET];
  logic [3:0][16:0] det_a[MAX_DET];
  logic [3:0][20:0] det_f[MAX_DET];
  int unsigned  n_det;
  int unsigned  n_smp;
  int unsigned  n_out;
  int unsigned  n_job;
  int unsigned  n_cfg;
  int unsigned  end_cycle;
  bit           eng_rw;

  task automatic load();
    int fd;
    int code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [127:0] w;
    logic [15:0] s [8];
    logic [31:0] f [12];
    fd = $fopen({dir, "/meta.hex"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no vectors in %s", dir);
      $finish;
    end
    code = $fscanf(fd, "%h %h %h %h %h %h %h", a, b, c, d, e, w, f[0]);
    $fclose(fd);
    n_det     = w[31:0];
    n_blk     = f[0];
    n_smp     = a;
    n_out     = b;
    n_job     = c;
    n_cfg     = d;
    end_cycle = e;
    fd = $fopen({dir, "/stim.hex"}, "r");
    for (int i = 0; i < n_smp; i++) begin
      code = $fscanf(fd, "%h %h", a, w);
      smp_cyc[i]  = a;
      smp_word[i] = w;
    end
    $fclose(fd);
    fd = $fopen({dir, "/exp_out.hex"}, "r");
    for (int i = 0; i < n_out; i++) begin
      code = $fscanf(fd, "%h %h %h %h", a, w, b, c);
      out_cyc[i]   = a;
      out_word[i]  = w;
      out_chirp[i] = b[15:0];
      out_k[i]     = c[15:0];
    end
    $fclose(fd);
    fd = $fopen({dir, "/cfg.hex"}, "r");
    for (int i = 0; i < n_cfg; i++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h", a, b, c, d, e,
                     s[0], s[1], s[2], s[3], s[4], s[5], s[6], s[7]);
      cfg_cyc[i]                 = a;
      cfg_val[i].thr_on          = b[7:0];
      cfg_val[i].thr_off         = c[7:0];
      cfg_val[i].floor_min       = d[15:0];
      cfg_val[i].floor_shift     = e[2:0];
      for (int t = 0; t < 8; t++) begin
        cfg_val[i].slope[t] = s[t];
      end
    end
    $fclose(fd);
    fd = $fopen({dir, "/eng.hex"}, "r");
    for (int i = 0; i < MAX_JOB; i++) begin
      code = $fscanf(fd, "%h %h", a, b);
      job_d1[i] = a;
      job_d2[i] = b;
    end
    $fclose(fd);
    fd = $fopen({dir, "/exp_job.hex"}, "r");
    for (int i = 0; i < n_job; i++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", a, b, c, d,
                     s[0], s[1], s[2], s[3], s[4], s[5], s[6], s[7], e, f[0]);
      exp_tr[i]    = f[0];
      exp_set[i]   = a[0];
      exp_start[i] = b[8:0];
      exp_end[i]   = c[8:0];
      exp_ref[i]   = d[1:0];
      exp_chirp[i] = e[15:0];
      for (int t = 0; t < 8; t++) begin
        exp_slope[i][t] = s[t];
      end
    end
    $fclose(fd);
    fd = $fopen({dir, "/exp_blank.hex"}, "r");
    for (int i = 0; i < n_blk; i++) begin
      code = $fscanf(fd, "%h %h %h %h %h", a, b, c, d, e);
      blk_cyc[i]   = a;
      blk_set[i]   = b[0];
      blk_lo[i]    = c[8:0];
      blk_hi[i]    = d[8:0];
      blk_chirp[i] = e[15:0];
    end
    $fclose(fd);
    fd = $fopen({dir, "/exp_det.hex"}, "r");
    for (int i = 0; i < n_det; i++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", a, b,
                     f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11]);
      det_chirp[i] = a[15:0];
      det_k[i]     = b[15:0];
      for (int c = 0; c < 4; c++) begin
        det_b[i][c] = f[3*c][0];
        det_a[i][c] = f[3*c+1][16:0];
        det_f[i][c] = f[3*c+2][20:0];
      end
    end
    $fclose(fd);
    fd = $fopen({dir, "/exp_status.hex"}, "r");
    for (int i = 0; i < N_STATUS; i++) begin
      code = $fscanf(fd, "%h", a);
      exp_status[i] = a[15:0];
    end
    $fclose(fd);
  endtask

  // CHECKS
  int unsigned n_err;
  int unsigned cyc;

  task automatic fail(input string what);
    n_err++;
    if (n_err <= MAX_SHOW) begin
      $display("MISMATCH cycle %0d: %s", cyc, what);
    end
  endtask

  function automatic string chan_diff(input logic [127:0] got, input logic [127:0] exp);
    string text;
    text = "";
    for (int c = 0; c < 4; c++) begin
      if (got[32*c +: 32] != exp[32*c +: 32]) begin
        text = {text, $sformatf(" channel %0d got I %0d Q %0d expected I %0d Q %0d", c,
                                $signed(got[32*c +: 16]), $signed(got[32*c+16 +: 16]),
                                $signed(exp[32*c +: 16]), $signed(exp[32*c+16 +: 16]))};
      end
    end
    return text;
  endfunction

  // STAND-IN ENGINE
  // Takes a job when idle, acks it d1 cycles later and pulses eng_done d2
  // cycles after the ack. In the rw mode it reads the job's segment on both
  // raw ports between the two and writes every word back inverted; once
  // eng_busy has been low for two cycles after its last write, every word
  // written must be in the macro.
  typedef enum logic [1:0] {E_IDLE, E_ACK, E_RUN} eng_state_t;
  eng_state_t  e_state;
  int unsigned e_job;
  int unsigned e_ack_at;
  int unsigned e_done_at;
  int unsigned n_taken;
  logic        e_set;
  logic [8:0]  e_start;
  logic [8:0]  e_end;
  int unsigned rd_next  [2];
  int unsigned pend_addr[2][$];
  logic [8:0]  wr_addr  [2][$];
  logic [63:0] wr_dat   [2][$];
  logic [1:0]  rdy_q;
  int unsigned rdy_last [2];     // last cycle with eng_req_rdy high
  int unsigned idle_cnt [2];
  int unsigned n_req    [2];
  int unsigned n_stall  [2];
  logic [8:0]  done_addr[2][$];
  logic [63:0] done_dat [2][$];
  bit          mem_checked;
  int unsigned n_memchk;
  int unsigned q_max;

  function automatic logic [63:0] raw_word(input int p, input logic set, input logic [8:0] addr);
    if (p == 0) begin
      return set ? g_port[0].u_port.u_raw_b.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[addr]
                 : g_port[0].u_port.u_raw_a.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[addr];
    end
    return set ? g_port[1].u_port.u_raw_b.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[addr]
               : g_port[1].u_port.u_raw_a.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[addr];
  endfunction

  task automatic engine_cycle();
    job_ack    = 1'b0;
    eng_done   = 1'b0;
    eng_cycles = 16'd0;
    req_vld    = 2'b00;
    req_we     = 2'b00;
    req_set    = 2'b00;
    req_addr   = '0;
    req_wdat   = '0;
    if (e_state == E_RUN && cyc == e_done_at) begin
      for (int p = 0; p < 2; p++) begin
        if (eng_rw && (rd_next[p] <= e_end || pend_addr[p].size() != 0 || wr_addr[p].size() != 0
                       || idle_cnt[p] < 2)) begin
          fail($sformatf("stand-in engine of job %0d not finished on raw port %0d by eng_done", e_job, p));
        end
      end
      eng_done   = 1'b1;
      eng_cycles = 16'(job_d2[e_job]);
      e_state    = E_IDLE;
    end else if (e_state == E_IDLE && job_vld) begin
      e_job = n_taken;
      n_taken++;
      if (e_job >= n_job) begin
        fail($sformatf("job %0d not expected: set %0d start %0d end %0d", e_job, job_set, job_start, job_end));
      end else if (job_set != exp_set[e_job] || job_start != exp_start[e_job] || job_end != exp_end[e_job]
                   || job_ref != exp_ref[e_job] || job_slope != exp_slope[e_job]) begin
        fail($sformatf("job %0d of chirp %0d: got set %0d start %0d end %0d ref %0d slope0 %0d, expected set %0d start %0d end %0d ref %0d slope0 %0d",
                       e_job, exp_chirp[e_job], job_set, job_start, job_end, job_ref, $signed(job_slope[0]),
                       exp_set[e_job], exp_start[e_job], exp_end[e_job], exp_ref[e_job],
                       $signed(exp_slope[e_job][0])));
      end
      e_set     = job_set;
      e_start   = job_start;
      e_end     = job_end;
      e_ack_at  = cyc + job_d1[e_job];
      e_done_at = e_ack_at + job_d2[e_job];
      e_state   = E_ACK;
    end else if (e_state == E_ACK && cyc == e_ack_at) begin
      job_ack     = 1'b1;
      e_state     = E_RUN;
      mem_checked = 1'b0;
      for (int p = 0; p < 2; p++) begin
        rd_next[p]  = e_start;
        idle_cnt[p] = 0;
        done_addr[p].delete();
        done_dat[p].delete();
      end
    end
    if (eng_rw && e_state == E_RUN) begin
      for (int p = 0; p < 2; p++) begin
        if (rsp_vld[p]) begin
          if (pend_addr[p].size() == 0) begin
            fail($sformatf("raw port %0d: engine response without a read", p));
          end else begin
            wr_addr[p].push_back(9'(pend_addr[p].pop_front()));
            wr_dat[p].push_back(~rsp_dat[p]);
          end
        end
        // Requests go out up to ENG_RAW_ALLOW cycles after the last eng_req_rdy high cycle.
        rdy_q[p] = (cyc <= rdy_last[p] + ENG_RAW_ALLOW);
        if (rdy_q[p] && wr_addr[p].size() != 0) begin
          req_vld[p]  = 1'b1;
          req_we[p]   = 1'b1;
          req_set[p]  = e_set;
          req_addr[p] = wr_addr[p].pop_front();
          req_wdat[p] = wr_dat[p].pop_front();
          done_addr[p].push_back(req_addr[p]);
          done_dat[p].push_back(req_wdat[p]);
        end else if (rdy_q[p] && rd_next[p] <= e_end) begin
          req_vld[p]  = 1'b1;
          req_we[p]   = 1'b0;
          req_set[p]  = e_set;
          req_addr[p] = 9'(rd_next[p]);
          pend_addr[p].push_back(rd_next[p]);
          rd_next[p]++;
        end
        n_req[p] += req_vld[p];
        if (!rdy_q[p] && (wr_addr[p].size() != 0 || rd_next[p] <= e_end)) begin
          n_stall[p]++;
        end
        if (busy[p] || req_vld[p] || wr_addr[p].size() != 0 || pend_addr[p].size() != 0) begin
          idle_cnt[p] = 0;
        end else begin
          idle_cnt[p]++;
        end
      end
      if (!mem_checked && rd_next[0] > e_end && rd_next[1] > e_end && idle_cnt[0] >= 2 && idle_cnt[1] >= 2) begin
        mem_checked = 1'b1;
        for (int p = 0; p < 2; p++) begin
          foreach (done_addr[p][i]) begin
            n_memchk++;
            if (raw_word(p, e_set, done_addr[p][i]) != done_dat[p][i]) begin
              fail($sformatf("job %0d raw port %0d address %0d: write not in the macro with eng_busy low",
                             e_job, p, done_addr[p][i]));
            end
          end
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (req_rdy[p]) begin
        rdy_last[p] = cyc;
      end
    end
    if (int'(g_port[0].u_port.qcnt_q) > q_max) begin
      q_max = int'(g_port[0].u_port.qcnt_q);
    end
    if (int'(g_port[1].u_port.qcnt_q) > q_max) begin
      q_max = int'(g_port[1].u_port.qcnt_q);
    end
  endtask

  // DETECTORS
  // Every detection result of the four channels, with each detector's floor
  // after the sample, against the reference. The floor is read one cycle
  // after the result: u_det1 writes its floor update in that cycle.
  int unsigned di;
  logic [3:0][20:0] floor_now;
  logic             fl_pend;
  int unsigned      fl_i;

  assign floor_now[0] = g_port[0].u_port.u_det0.floor_q;
  assign floor_now[1] = g_port[0].u_port.u_det1.floor_q;
  assign floor_now[2] = g_port[1].u_port.u_det0.floor_q;
  assign floor_now[3] = g_port[1].u_port.u_det1.floor_q;

  task automatic detector_cycle();
    if (fl_pend) begin
      for (int c = 0; c < 4; c++) begin
        if (floor_now[c] != det_f[fl_i][c]) begin
          fail($sformatf("chirp %0d sample %0d channel %0d detector: got floor %0d, expected floor %0d",
                         det_chirp[fl_i], det_k[fl_i], c, floor_now[c], det_f[fl_i][c]));
        end
      end
      fl_pend = 1'b0;
    end
    if (det_vld != 2'b00) begin
      if (det_vld != 2'b11) begin
        fail("detection valid on one raw port only");
      end else if (di >= n_det) begin
        fail("detection result not expected");
      end else begin
        for (int c = 0; c < 4; c++) begin
          if (det_burst[c] != det_b[di][c] || det_avg[c] != det_a[di][c]) begin
            fail($sformatf("chirp %0d sample %0d channel %0d detector: got burst %0d avg %0d, expected burst %0d avg %0d",
                           det_chirp[di], det_k[di], c, det_burst[c], det_avg[c],
                           det_b[di][c], det_a[di][c]));
          end
        end
        fl_pend = 1'b1;
        fl_i    = di;
        di++;
      end
    end
  endtask

  // READY CYCLES
  // A job enters the slot, and a blanking job leaves rim_seq, exactly at T_r.
  int unsigned ji;
  int unsigned bi;
  logic        job_vld_d;
  logic        job_ack_d;

  task automatic ready_cycle();
    if (job_vld && (!job_vld_d || job_ack_d)) begin
      if (ji >= n_job) begin
        fail("job entered the slot, none expected");
      end else if (cyc != exp_tr[ji]) begin
        fail($sformatf("job of chirp %0d entered the slot, T_r is cycle %0d", exp_chirp[ji], exp_tr[ji]));
      end
      ji++;
    end
    if (blank_vld) begin
      if (bi >= n_blk) begin
        fail("blanking job, none expected");
      end else if (cyc != blk_cyc[bi] || blank_set != blk_set[bi] || blank_start != blk_lo[bi]
                   || blank_end != blk_hi[bi]) begin
        fail($sformatf("blanking job set %0d %0d..%0d, expected chirp %0d set %0d %0d..%0d in cycle %0d",
                       blank_set, blank_start, blank_end, blk_chirp[bi], blk_set[bi], blk_lo[bi], blk_hi[bi],
                       blk_cyc[bi]));
      end
      bi++;
    end
    job_vld_d = job_vld;
    job_ack_d = job_ack;
  endtask

  // STIMULUS AND MONITOR
  int unsigned si;
  int unsigned oi;
  int unsigned ci;
  logic [31:0] lfsr;

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    eng_rw = $test$plusargs("eng_rw");
    load();
    n_err      = 0;
    di         = 0;
    fl_pend    = 1'b0;
    fl_i       = 0;
    ji         = 0;
    bi         = 0;
    job_vld_d  = 1'b0;
    job_ack_d  = 1'b0;
    si         = 0;
    oi         = 0;
    ci         = 0;
    n_taken    = 0;
    e_state    = E_IDLE;
    lfsr       = 32'h1234_5678;
    n_req      = '{0, 0};
    n_stall    = '{0, 0};
    n_memchk   = 0;
    q_max      = 0;
    rdy_q      = 2'b00;
    rdy_last   = '{0, 0};
    rst_n      = 1'b0;
    smp_vld    = 1'b0;
    smp_dat    = '0;
    cfg        = CFG_RST;
    job_ack    = 1'b0;
    eng_done   = 1'b0;
    eng_cycles = 16'd0;
    req_vld    = 2'b00;
    req_we     = 2'b00;
    req_set    = 2'b00;
    req_addr   = '0;
    req_wdat   = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (cyc = 0; cyc < end_cycle; cyc++) begin
      // samples; data is scrambled in cycles without a valid sample
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      if (si < n_smp && smp_cyc[si] == cyc) begin
        smp_vld = 1'b1;
        smp_dat = smp_word[si];
        si++;
      end else begin
        smp_vld = 1'b0;
        smp_dat = {4{lfsr}};
      end
      if (ci < n_cfg && cfg_cyc[ci] == cyc) begin
        cfg = cfg_val[ci];
        ci++;
      end
      ready_cycle();
      engine_cycle();
      detector_cycle();
      // residuals
      if (oi < n_out && out_cyc[oi] == cyc) begin
        if (!res_vld) begin
          fail($sformatf("chirp %0d sample %0d: res_vld low in its slot", out_chirp[oi], out_k[oi]));
        end else if (res_dat != out_word[oi]) begin
          fail($sformatf("chirp %0d sample %0d:%s", out_chirp[oi], out_k[oi], chan_diff(res_dat, out_word[oi])));
        end
        oi++;
      end else if (res_vld) begin
        if (oi < n_out) begin
          fail($sformatf("res_vld high outside a slot; next slot is chirp %0d sample %0d in cycle %0d",
                         out_chirp[oi], out_k[oi], out_cyc[oi]));
        end else begin
          fail("res_vld high after the last slot");
        end
      end else if (res_dat != '0) begin
        fail("res_dat not zero while res_vld is low");
      end
      @(posedge clk);
      #1;
    end
    if (si != n_smp) begin
      fail($sformatf("%0d of %0d samples sent", si, n_smp));
    end
    if (oi != n_out) begin
      fail($sformatf("%0d of %0d residuals seen", oi, n_out));
    end
    if (ji != n_job || bi != n_blk) begin
      fail($sformatf("%0d of %0d jobs and %0d of %0d blanking jobs issued", ji, n_job, bi, n_blk));
    end
    if (di != n_det) begin
      fail($sformatf("%0d of %0d detection results seen", di, n_det));
    end
    if (n_taken != n_job) begin
      fail($sformatf("%0d jobs taken, %0d expected", n_taken, n_job));
    end
    for (int i = 0; i < N_STATUS; i++) begin
      if (status[i] != exp_status[i]) begin
        fail($sformatf("status counter %0d: got %0d expected %0d", i, status[i], exp_status[i]));
      end
    end
    $display("bench: %0d samples, %0d residuals, %0d detection results, %0d jobs, %0d blanking jobs, %0d cycles",
             n_smp, n_out, n_det, n_job, n_blk, end_cycle);
    $display("bench: engine %s, requests west %0d east %0d, cycles held by eng_req_rdy west %0d east %0d, queue peak %0d, words checked after eng_busy %0d",
             eng_rw ? "rw" : "idle", n_req[0], n_req[1], n_stall[0], n_stall[1], q_max, n_memchk);
    if (n_err == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", n_err);
    end
    $finish;
  end

  // WATCHDOG
  int unsigned wd_cnt;

  initial wd_cnt = 0;

  always @(posedge clk) begin
    wd_cnt <= wd_cnt + 1;
    if (end_cycle != 0 && wd_cnt > end_cycle + 2000) begin
      $display("BENCH FAIL: watchdog after %0d cycles", wd_cnt);
      $finish;
    end
  end

endmodule

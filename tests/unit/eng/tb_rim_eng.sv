// Unit bench of rim_eng with stand-in units: every transfer checked in order against gen_eng.py, pass order, completion and cycles per job.

module tb_rim_eng;
  import rim_pkg::*;

  localparam int unsigned MAX_JOBS  = 64;
  localparam int unsigned JOB_WORDS = 40;
  localparam int unsigned N_STREAMS = 13;
  localparam int unsigned MAX_ENT   = 262144;
  localparam int unsigned MAX_SHOW  = 10;
  localparam int unsigned DECH_TAIL = (FFT_LANES == 4) ? 10 : 20;                    // dechirp 256 + 10, doubled at two lanes
  localparam int unsigned FFT_RUN   = (FFT_LANES == 4) ? 7 * 256 + 10 : 2 * (7 * 256 + 10);
  localparam int unsigned JOB_DOG   = 2 * W_MAX;                                       // watchdog per job

  // stream numbers, as in gen_eng.py
  localparam int unsigned ST_X = 0, ST_RDW = 1, ST_RDE = 2, ST_WRW = 3, ST_WRE = 4, ST_BANK = 5, ST_TH = 6;
  localparam int unsigned ST_COR = 7, ST_OP = 8, ST_NWT = 9, ST_C0 = 10, ST_NCO = 11, ST_FIT = 12;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // DUT SIGNALS
  logic                   job_vld;
  logic                   job_ack;
  logic                   job_set;
  logic [8:0]             job_start;
  logic [8:0]             job_end;
  logic [1:0]             job_ref;
  logic [7:0][15:0]       job_slope;
  logic                   eng_done;
  logic [15:0]            eng_cycles;

  logic                   e_req_vld  [2];
  logic                   e_req_we   [2];
  logic                   e_req_set  [2];
  logic [8:0]             e_req_addr [2];
  logic [63:0]            e_req_wdat [2];
  logic                   e_req_rdy  [2];
  logic                   e_rsp_vld  [2];
  logic [63:0]            e_rsp_dat  [2];
  logic                   e_busy     [2];

  logic                   r_req_vld  [2];
  logic                   r_req_we   [2];
  logic                   r_req_set  [2];
  logic [8:0]             r_req_addr [2];
  logic [63:0]            r_req_wdat [2];
  logic                   r_req_rdy  [2];
  logic                   r_rsp_vld  [2];
  logic [63:0]            r_rsp_dat  [2];
  logic                   r_busy     [2];

  logic                   dech_start;
  logic [7:0][15:0]       dech_slope;
  logic                   dech_x_vld;
  logic                   dech_x_rdy;
  logic [31:0]            dech_x_dat;
  logic                   dech_done;
  logic                   dech_take;

  logic                   fft_run;
  logic                   fft_done;
  logic                   fft_busy;
  logic [2:0]             fft_peak_trial;
  logic [6:0]             fft_peak_bin;
  logic                   ext_wr_vld;
  logic [1:0]             ext_wr_bank;
  logic [7:0]             ext_wr_addr;
  logic [31:0]            ext_wr_dat;
  logic                   ext_rd_vld;
  logic [1:0]             ext_rd_bank;
  logic [7:0]             ext_rd_addr;
  logic                   ext_rd_rvld;
  logic [31:0]            ext_rd_dat;

  logic                   cor_in_vld;
  logic                   cor_in_mode;
  logic [15:0]            cor_in_x;
  logic [15:0]            cor_in_y;
  logic [15:0]            cor_in_phase;
  logic [CORDIC_TAGW-1:0] cor_in_tag;
  logic                   cor_out_vld;
  logic [15:0]            cor_out_theta;
  logic [15:0]            cor_out_x;
  logic [15:0]            cor_out_y;
  logic [CORDIC_TAGW-1:0] cor_out_tag;

  logic                   nwt_start;
  logic [8:0]             nwt_seg_start;
  logic [8:0]             nwt_seg_end;
  logic [6:0]             nwt_peak_bin;
  logic [15:0]            nwt_slope;
  logic                   nwt_win_vld;
  logic [8:0]             nwt_win_start;
  logic [1:0]             nwt_win_len;
  logic                   nwt_c0_vld;
  logic [15:0]            nwt_c0_theta;
  logic                   nwt_th_rdy;
  logic                   nwt_th_vld;
  logic [15:0]            nwt_th_dat;
  logic                   nwt_fin_vld;
  logic [31:0]            nwt_phi_s;
  logic [31:0]            nwt_dphi_s;
  logic [31:0]            nwt_ddphi;

  logic                   nco_load;
  logic [31:0]            nco_phi;
  logic [31:0]            nco_dphi;
  logic [31:0]            nco_ddphi;
  logic                   nco_step;
  logic [15:0]            nco_phase;

  logic                   cmac_clr;
  logic [2:0]             cmac_fit_log2;
  logic                   cmac_op_vld;
  logic                   cmac_op_sub;
  logic [1:0]             cmac_op_ch;
  logic [31:0]            cmac_op_x;
  logic [31:0]            cmac_op_s;
  logic                   cmac_amp;
  logic                   cmac_amp_done;
  logic                   cmac_res_vld;
  logic [1:0]             cmac_res_ch;
  logic [31:0]            cmac_res_dat;

  // DUT
  rim_eng u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .job_vld        (job_vld),
    .job_ack        (job_ack),
    .job_set        (job_set),
    .job_start      (job_start),
    .job_end        (job_end),
    .job_ref        (job_ref),
    .job_slope      (job_slope),
    .eng_done       (eng_done),
    .eng_cycles     (eng_cycles),
    .west_req_vld   (e_req_vld[0]),
    .west_req_we    (e_req_we[0]),
    .west_req_set   (e_req_set[0]),
    .west_req_addr  (e_req_addr[0]),
    .west_req_wdat  (e_req_wdat[0]),
    .west_req_rdy   (e_req_rdy[0]),
    .west_rsp_vld   (e_rsp_vld[0]),
    .west_rsp_dat   (e_rsp_dat[0]),
    .west_busy      (e_busy[0]),
    .east_req_vld   (e_req_vld[1]),
    .east_req_we    (e_req_we[1]),
    .east_req_set   (e_req_set[1]),
    .east_req_addr  (e_req_addr[1]),
    .east_req_wdat  (e_req_wdat[1]),
    .east_req_rdy   (e_req_rdy[1]),
    .east_rsp_vld   (e_rsp_vld[1]),
    .east_rsp_dat   (e_rsp_dat[1]),
    .east_busy      (e_busy[1]),
    .dech_start     (dech_start),
    .dech_slope     (dech_slope),
    .dech_x_vld     (dech_x_vld),
    .dech_x_rdy     (dech_x_rdy),
    .dech_x_dat     (dech_x_dat),
    .dech_done      (dech_done),
    .fft_run        (fft_run),
    .fft_done       (fft_done),
    .fft_busy       (fft_busy),
    .fft_peak_trial (fft_peak_trial),
    .fft_peak_bin   (fft_peak_bin),
    .fft_ext_wr_vld (ext_wr_vld),
    .fft_ext_wr_bank(ext_wr_bank),
    .fft_ext_wr_addr(ext_wr_addr),
    .fft_ext_wr_dat (ext_wr_dat),
    .fft_ext_rd_vld (ext_rd_vld),
    .fft_ext_rd_bank(ext_rd_bank),
    .fft_ext_rd_addr(ext_rd_addr),
    .fft_ext_rd_rvld(ext_rd_rvld),
    .fft_ext_rd_dat (ext_rd_dat),
    .cor_in_vld     (cor_in_vld),
    .cor_in_mode    (cor_in_mode),
    .cor_in_x       (cor_in_x),
    .cor_in_y       (cor_in_y),
    .cor_in_phase   (cor_in_phase),
    .cor_in_tag     (cor_in_tag),
    .cor_out_vld    (cor_out_vld),
    .cor_out_theta  (cor_out_theta),
    .cor_out_x      (cor_out_x),
    .cor_out_y      (cor_out_y),
    .cor_out_tag    (cor_out_tag),
    .nwt_start      (nwt_start),
    .nwt_seg_start  (nwt_seg_start),
    .nwt_seg_end    (nwt_seg_end),
    .nwt_peak_bin   (nwt_peak_bin),
    .nwt_slope      (nwt_slope),
    .nwt_win_vld    (nwt_win_vld),
    .nwt_win_start  (nwt_win_start),
    .nwt_win_len    (nwt_win_len),
    .nwt_c0_vld     (nwt_c0_vld),
    .nwt_c0_theta   (nwt_c0_theta),
    .nwt_th_rdy     (nwt_th_rdy),
    .nwt_th_vld     (nwt_th_vld),
    .nwt_th_dat     (nwt_th_dat),
    .nwt_fin_vld    (nwt_fin_vld),
    .nwt_phi_s      (nwt_phi_s),
    .nwt_dphi_s     (nwt_dphi_s),
    .nwt_ddphi      (nwt_ddphi),
    .nco_load       (nco_load),
    .nco_phi        (nco_phi),
    .nco_dphi       (nco_dphi),
    .nco_ddphi      (nco_ddphi),
    .nco_step       (nco_step),
    .nco_phase      (nco_phase),
    .cmac_clr       (cmac_clr),
    .cmac_fit_log2  (cmac_fit_log2),
    .cmac_op_vld    (cmac_op_vld),
    .cmac_op_sub    (cmac_op_sub),
    .cmac_op_ch     (cmac_op_ch),
    .cmac_op_x      (cmac_op_x),
    .cmac_op_s      (cmac_op_s),
    .cmac_amp       (cmac_amp),
    .cmac_amp_done  (cmac_amp_done),
    .cmac_res_vld   (cmac_res_vld),
    .cmac_res_ch    (cmac_res_ch),
    .cmac_res_dat   (cmac_res_dat)
  );

  // JOBS AND EXPECTED STREAMS
  logic [31:0]  jobs [MAX_JOBS * JOB_WORDS];
  logic [127:0] exp_mem [MAX_ENT];
  int unsigned  n_jobs;
  int unsigned  base [N_STREAMS];
  int unsigned  size [N_STREAMS];
  string        dir;

  function automatic logic [31:0] jw(input int unsigned j, input int unsigned w);
    return jobs[j * JOB_WORDS + w];
  endfunction

  // current job, as taken by the engine
  int unsigned cur;
  logic [1:0]  cur_mode;
  logic [8:0]  cur_win_start;
  logic [1:0]  cur_win_len;
  logic [31:0] cur_phi;
  logic [31:0] cur_dphi;
  logic [31:0] cur_ddphi;
  logic        cur_policy;
  logic [2:0]  cur_peak_trial;
  logic [6:0]  cur_peak_bin;

  // RIM REGISTER STAGES, ONE EACH WAY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        r_req_vld[p]  <= 1'b0;
        r_req_we[p]   <= 1'b0;
        r_req_set[p]  <= 1'b0;
        r_req_addr[p] <= '0;
        r_req_wdat[p] <= '0;
        e_req_rdy[p]  <= 1'b0;
        e_rsp_vld[p]  <= 1'b0;
        e_rsp_dat[p]  <= '0;
        e_busy[p]     <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        r_req_vld[p]  <= e_req_vld[p];
        r_req_we[p]   <= e_req_we[p];
        r_req_set[p]  <= e_req_set[p];
        r_req_addr[p] <= e_req_addr[p];
        r_req_wdat[p] <= e_req_wdat[p];
        e_req_rdy[p]  <= r_req_rdy[p];
        e_rsp_vld[p]  <= r_rsp_vld[p];
        e_rsp_dat[p]  <= r_rsp_dat[p];
        e_busy[p]     <= r_busy[p];
      end
    end
  end

  // STAND-IN UNITS
  int unsigned err_raw [2];
  int unsigned pend_raw [2];
  int unsigned wdone_raw [2];
  int unsigned err_dech;
  int unsigned err_fft;
  int unsigned err_nwt;
  int unsigned err_cmac;

  tb_eng_raw #(.NAME("west")) u_west (
    .clk (clk), .rst_n (rst_n), .mode (cur_mode), .new_job (job_ack),
    .req_vld (r_req_vld[0]), .req_we (r_req_we[0]), .req_set (r_req_set[0]),
    .req_addr (r_req_addr[0]), .req_wdat (r_req_wdat[0]), .req_rdy (r_req_rdy[0]),
    .rsp_vld (r_rsp_vld[0]), .rsp_dat (r_rsp_dat[0]), .busy (r_busy[0]),
    .errors (err_raw[0]), .pending (pend_raw[0]), .writes_done (wdone_raw[0])
  );

  tb_eng_raw #(.NAME("east")) u_east (
    .clk (clk), .rst_n (rst_n), .mode (cur_mode), .new_job (job_ack),
    .req_vld (r_req_vld[1]), .req_we (r_req_we[1]), .req_set (r_req_set[1]),
    .req_addr (r_req_addr[1]), .req_wdat (r_req_wdat[1]), .req_rdy (r_req_rdy[1]),
    .rsp_vld (r_rsp_vld[1]), .rsp_dat (r_rsp_dat[1]), .busy (r_busy[1]),
    .errors (err_raw[1]), .pending (pend_raw[1]), .writes_done (wdone_raw[1])
  );

  tb_eng_dechirp #(.CTX(DECH_CTX), .RUN_TAIL(DECH_TAIL)) u_dechirp (
    .clk (clk), .rst_n (rst_n), .start (dech_start), .x_vld (dech_x_vld), .x_rdy (dech_x_rdy),
    .done (dech_done), .take (dech_take), .errors (err_dech)
  );

  tb_eng_fft #(.RUN_CYC(FFT_RUN), .RD_LAT(FFT_EXT_RD_LAT)) u_fft (
    .clk (clk), .rst_n (rst_n), .run (fft_run), .done (fft_done), .busy (fft_busy),
    .peak_trial_i (cur_peak_trial), .peak_bin_i (cur_peak_bin),
    .peak_trial (fft_peak_trial), .peak_bin (fft_peak_bin),
    .ext_wr_vld (ext_wr_vld), .ext_wr_bank (ext_wr_bank), .ext_wr_addr (ext_wr_addr), .ext_wr_dat (ext_wr_dat),
    .ext_rd_vld (ext_rd_vld), .ext_rd_bank (ext_rd_bank), .ext_rd_addr (ext_rd_addr),
    .ext_rd_rvld (ext_rd_rvld), .ext_rd_dat (ext_rd_dat), .errors (err_fft)
  );

  tb_eng_cordic #(.LAT(CORDIC_LAT)) u_cordic (
    .clk (clk), .rst_n (rst_n), .in_vld (cor_in_vld), .in_mode (cor_in_mode), .in_x (cor_in_x),
    .in_y (cor_in_y), .in_phase (cor_in_phase), .in_tag (cor_in_tag), .out_vld (cor_out_vld),
    .out_theta (cor_out_theta), .out_x (cor_out_x), .out_y (cor_out_y), .out_tag (cor_out_tag)
  );

  tb_eng_newton u_newton (
    .clk (clk), .rst_n (rst_n), .start (nwt_start), .win_start_i (cur_win_start), .win_len_i (cur_win_len),
    .phi_i (cur_phi), .dphi_i (cur_dphi), .ddphi_i (cur_ddphi), .policy (cur_policy),
    .win_vld (nwt_win_vld), .win_start (nwt_win_start), .win_len (nwt_win_len), .c0_vld (nwt_c0_vld),
    .th_rdy (nwt_th_rdy), .th_vld (nwt_th_vld), .fin_vld (nwt_fin_vld), .phi_s (nwt_phi_s),
    .dphi_s (nwt_dphi_s), .ddphi (nwt_ddphi), .errors (err_nwt)
  );

  tb_eng_nco u_nco (
    .clk (clk), .rst_n (rst_n), .load (nco_load), .phi (nco_phi), .dphi (nco_dphi), .ddphi (nco_ddphi),
    .step (nco_step), .phase (nco_phase)
  );

  tb_eng_cmac #(.LAT(CMAC_LAT)) u_cmac (
    .clk (clk), .rst_n (rst_n), .clr (cmac_clr), .fit_log2 (cmac_fit_log2), .op_vld (cmac_op_vld),
    .op_sub (cmac_op_sub), .op_ch (cmac_op_ch), .op_x (cmac_op_x), .op_s (cmac_op_s), .amp (cmac_amp),
    .amp_done (cmac_amp_done), .res_vld (cmac_res_vld), .res_ch (cmac_res_ch), .res_dat (cmac_res_dat),
    .errors (err_cmac)
  );

  // CHECKS
  int unsigned cycle;
  int unsigned n_err;
  int unsigned n_shown;
  int unsigned ptr [N_STREAMS];
  int unsigned want [N_STREAMS];
  int unsigned jobs_done;
  int unsigned n_done_pulses;
  logic        running;
  int unsigned cyc_job [MAX_JOBS];
  int unsigned rd_ref_cnt;

  // pass order, cycle of the first or last event of each kind in the job
  int unsigned t_ack, t_dstart, t_x1, t_ddone, t_run, t_fdone, t_nstart, t_win, t_vec1, t_exrd1;
  int unsigned t_b0last, t_th1, t_fin, t_clr, t_op1, t_fitlast, t_amp, t_ampdone, t_sub1;

  function automatic string stream_name(input int unsigned s);
    case (s)
      ST_X:    return "dechirp x";
      ST_RDW:  return "west read";
      ST_RDE:  return "east read";
      ST_WRW:  return "west write";
      ST_WRE:  return "east write";
      ST_BANK: return "bank write";
      ST_TH:   return "newton theta";
      ST_COR:  return "cordic input";
      ST_OP:   return "cmac operation";
      ST_NWT:  return "newton start";
      ST_C0:   return "newton c0";
      ST_NCO:  return "nco load";
      default: return "cmac clr";
    endcase
  endfunction

  function automatic string where(input int unsigned s, input logic [127:0] e);
    int unsigned j;
    int unsigned idx;
    j   = 32'(e[127:120]);
    idx = 32'(e[119:104]);
    case (s)
      ST_X:           return $sformatf("chirp %0d sample %0d channel %0d", j, idx, jw(j, 3));
      ST_RDW, ST_RDE: return $sformatf("chirp %0d read %0d sample %0d channels %0d-%0d", j, idx,
                                       e[8:0], 2 * (s - ST_RDW), 2 * (s - ST_RDW) + 1);
      ST_WRW, ST_WRE: return $sformatf("chirp %0d sample %0d channels %0d-%0d", j, e[72:64],
                                       2 * (s - ST_WRW), 2 * (s - ST_WRW) + 1);
      ST_OP:          return $sformatf("chirp %0d op %0d (%s) channel %0d", j, idx, e[66] ? "subtract" : "fit",
                                       e[65:64]);
      ST_BANK:        return $sformatf("chirp %0d bank %0d address %0d", j, e[41:40], e[39:32]);
      default:        return $sformatf("chirp %0d index %0d", j, idx);
    endcase
  endfunction

  task automatic check(input int unsigned s, input logic [103:0] got, input logic [103:0] mask);
    logic [127:0] e;
    if (ptr[s] >= size[s] || ptr[s] >= want[s]) begin
      n_err++;
      if (n_shown < MAX_SHOW) begin
        n_shown++;
        $display("MISMATCH %s: extra transfer %0h at cycle %0d in chirp %0d", stream_name(s), got, cycle, cur);
      end
      return;
    end
    e = exp_mem[base[s] + ptr[s]];
    if (((e[103:0] ^ got) & mask) != '0) begin
      n_err++;
      if (n_shown < MAX_SHOW) begin
        n_shown++;
        $display("MISMATCH %s, %s: expected %0h, got %0h", stream_name(s), where(s, e), e[103:0] & mask, got & mask);
      end
    end
    ptr[s]++;
  endtask

  task automatic order(input bit ok, input string what);
    if (!ok) begin
      n_err++;
      if (n_shown < MAX_SHOW) begin
        n_shown++;
        $display("ORDER chirp %0d: %s", cur, what);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      // dechirp input
      if (dech_take) check(ST_X, 104'(dech_x_dat), 104'hFFFF_FFFF);
      if (dech_take && t_x1 == 0) t_x1 = cycle;
      if (dech_done) t_ddone = cycle;
      if (fft_run) t_run = cycle;
      if (fft_done) t_fdone = cycle;
      if (nwt_win_vld) t_win = cycle;

      // raw port requests, seen at the raw ports
      for (int p = 0; p < 2; p++) begin
        if (r_req_vld[p] && !r_req_we[p]) begin
          check(ST_RDW + p, 104'({r_req_set[p], r_req_addr[p]}), 104'h3FF);
          if (p == int'(jw(cur, 3) >> 1)) begin
            rd_ref_cnt++;
            if (rd_ref_cnt == jw(cur, 2) - jw(cur, 1) + 2) t_exrd1 = cycle;
          end
        end
        if (r_req_vld[p] && r_req_we[p]) begin
          check(ST_WRW + p, 104'({r_req_set[p], r_req_addr[p], r_req_wdat[p]}), {30'd0, 74'h3FF_FFFF_FFFF_FFFF_FFFF});
        end
      end

      // Newton
      if (nwt_start) begin
        t_nstart = cycle;
        check(ST_NWT, 104'({nwt_seg_start, nwt_seg_end, nwt_peak_bin, nwt_slope}), 104'h1FF_FFFF_FFFF);
      end
      if (nwt_c0_vld) check(ST_C0, 104'(nwt_c0_theta), 104'hFFFF);
      if (nwt_th_vld) begin
        if (t_th1 == 0) t_th1 = cycle;
        check(ST_TH, 104'(nwt_th_dat), 104'hFFFF);
      end
      if (nwt_fin_vld) t_fin = cycle;
      if (nco_load) begin
        check(ST_NCO, 104'({nco_phi, nco_dphi, nco_ddphi}), {8'd0, {96{1'b1}}});
        order(nwt_fin_vld, "nco load outside fin_vld");
      end

      // CORDIC and banks
      if (cor_in_vld) begin
        if (!cor_in_mode && t_vec1 == 0) t_vec1 = cycle;
        if (cor_in_mode) begin
          check(ST_COR, 104'({1'b1, cor_in_phase, 16'd0, cor_in_tag}), 104'h7FF_FF00_03FF);
        end else begin
          check(ST_COR, 104'({1'b0, cor_in_x, cor_in_y, cor_in_tag}), 104'h7FF_FFFF_FFFF);
        end
      end
      if (ext_wr_vld) begin
        if (ext_wr_bank == 2'd0) t_b0last = cycle;
        check(ST_BANK, 104'({ext_wr_bank, ext_wr_addr, ext_wr_dat}), 104'h3FF_FFFF_FFFF);
      end

      // CMAC
      if (cmac_clr) begin
        t_clr = cycle;
        check(ST_FIT, 104'(cmac_fit_log2), 104'h7);
      end
      if (cmac_op_vld) begin
        if (t_op1 == 0) t_op1 = cycle;
        if (!cmac_op_sub) t_fitlast = cycle;
        if (cmac_op_sub && t_sub1 == 0) t_sub1 = cycle;
        check(ST_OP, 104'({cmac_op_sub, cmac_op_ch, cmac_op_x, cmac_op_s}), 104'h7_FFFF_FFFF_FFFF_FFFF);
      end
      if (cmac_amp) t_amp = cycle;
      if (cmac_amp_done) t_ampdone = cycle;

      // job taken
      if (job_ack) begin
        if (running) begin
          n_err++;
          $display("ERROR job_ack while chirp %0d runs", cur);
        end
        cur            = next_job;
        next_job       = next_job + 1;
        cur_mode       <= jw(cur, 19)[1:0];
        cur_win_start  <= jw(cur, 14)[8:0];
        cur_win_len    <= jw(cur, 15)[1:0];
        cur_phi        <= jw(cur, 16);
        cur_dphi       <= jw(cur, 17);
        cur_ddphi      <= jw(cur, 18);
        cur_policy     <= jw(cur, 20)[0];
        cur_peak_trial <= jw(cur, 12)[2:0];
        cur_peak_bin   <= jw(cur, 13)[6:0];
        running    = 1'b1;
        t_ack      = cycle;
        rd_ref_cnt = 0;
        {t_x1, t_ddone, t_run, t_fdone, t_nstart, t_win, t_vec1, t_exrd1} = '0;
        {t_b0last, t_th1, t_fin, t_clr, t_op1, t_fitlast, t_amp, t_ampdone, t_sub1} = '0;
        for (int s = 0; s < N_STREAMS; s++) want[s] += jw(cur, 22 + s);
      end
      if (dech_start) begin
        t_dstart = cycle;
        if (dech_slope != job_slope_of(cur)) begin
          n_err++;
          $display("MISMATCH dechirp slope grid in chirp %0d", cur);
        end
      end

      // job complete
      if (eng_done) begin
        int unsigned cycles;
        n_done_pulses++;
        cycles = cycle - t_ack;
        if (!running) begin
          n_err++;
          $display("ERROR eng_done without a job at cycle %0d", cycle);
        end
        running = 1'b0;
        cyc_job[cur] = cycles;
        if (32'(eng_cycles) != cycles) begin
          n_err++;
          $display("MISMATCH chirp %0d: eng_cycles %0d, measured %0d", cur, eng_cycles, cycles);
        end
        if (cycles > W_MAX) begin
          n_err++;
          $display("ERROR chirp %0d: %0d cycles, over W_MAX %0d", cur, cycles, W_MAX);
        end
        for (int s = 0; s < N_STREAMS; s++) begin
          if (ptr[s] != want[s]) begin
            n_err++;
            $display("MISMATCH chirp %0d: %0d of %0d transfers on %s", cur, ptr[s], want[s], stream_name(s));
            ptr[s] = want[s];
          end
        end
        for (int p = 0; p < 2; p++) begin
          if (pend_raw[p] != 0 || e_req_vld[p] || r_req_vld[p] || wdone_raw[p] != want[ST_WRW + p]) begin
            n_err++;
            $display("ERROR chirp %0d: eng_done with requests still open at raw port %0d", cur, p);
          end
        end
        order(t_dstart == t_ack, "dechirp start not with job_ack");
        order(t_x1 > t_dstart, "dechirp input before start");
        order(t_run > t_ddone && t_ddone > t_x1, "fft run before dechirp done");
        order(t_nstart > t_fdone && t_fdone > t_run, "newton start before fft done");
        order(t_exrd1 > t_win && t_vec1 > t_win && t_win > t_nstart, "phase extraction before the window");
        order(t_th1 > t_b0last, "newton pass before the last theta was written");
        order(t_clr > t_fin && t_op1 > t_clr, "fit before cmac clr");
        order(t_amp > t_fitlast && t_ampdone > t_amp, "amp before the last fit operation");
        order(t_sub1 > t_ampdone, "subtraction before amp_done");
        $display("JOB %2d L=%3d N=%2d ref=%0d stall=%s th_rdy=%0d cycles=%0d",
                 cur, jw(cur, 2) - jw(cur, 1) + 1, win_size(jw(cur, 15)), jw(cur, 3), mode_name(jw(cur, 19)),
                 jw(cur, 20), cycles);
        jobs_done++;
      end

      // next job, fields scrambled while the slot is empty
      if (job_ack) begin
        job_vld   <= 1'b0;
        job_start <= 9'($urandom);
        job_end   <= 9'($urandom);
        job_slope <= {4{32'($urandom)}};
        if (next_job < n_jobs && jw(next_job, 21) == 0) begin
          offer(next_job);
        end else if (next_job < n_jobs) begin
          waiting_gap = 1'b1;
          gap_left    = jw(next_job, 21);
        end
      end else if (waiting_gap && eng_done) begin
        waiting_gap = 1'b0;
        if (gap_left == 1) offer(next_job);
        gap_left--;
      end else if (!waiting_gap && gap_left != 0) begin
        gap_left--;
        if (gap_left == 0) offer(next_job);
      end
    end
  end

  function automatic logic [7:0][15:0] job_slope_of(input int unsigned j);
    logic [7:0][15:0] k;
    for (int t = 0; t < 8; t++) k[t] = jw(j, 4 + t)[15:0];
    return k;
  endfunction

  function automatic int unsigned win_size(input logic [31:0] code);
    case (code)
      0:       return 8;
      1:       return 16;
      2:       return 32;
      default: return 24;
    endcase
  endfunction

  function automatic string mode_name(input logic [31:0] m);
    case (m)
      0:       return "none  ";
      1:       return "random";
      2:       return "burst ";
      default: return "split ";
    endcase
  endfunction

  // JOB SOURCE
  // Job j + 1 is offered at once (gap 0, while j runs) or gap cycles after eng_done.
  int unsigned next_job;
  int unsigned gap_left;
  logic        waiting_gap;

  task automatic offer(input int unsigned j);
    job_vld   <= 1'b1;
    job_set   <= jw(j, 0)[0];
    job_start <= jw(j, 1)[8:0];
    job_end   <= jw(j, 2)[8:0];
    job_ref   <= jw(j, 3)[1:0];
    job_slope <= job_slope_of(j);
  endtask

  // RUN
  initial begin
    int fd;
    int unsigned total;
    int unsigned worst;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    fd = $fopen({dir, "/sizes.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no vectors in %s", dir);
      $finish;
    end
    void'($fscanf(fd, "%d", n_jobs));
    total = 0;
    for (int s = 0; s < N_STREAMS; s++) begin
      void'($fscanf(fd, "%d", size[s]));
      base[s] = total;
      total  += size[s];
      ptr[s]  = 0;
      want[s] = 0;
    end
    $fclose(fd);
    if (total > MAX_ENT || n_jobs > MAX_JOBS) begin
      $display("BENCH FAIL: vectors larger than the bench arrays");
      $finish;
    end
    $readmemh({dir, "/jobs.hex"}, jobs, 0, n_jobs * JOB_WORDS - 1);
    for (int s = 0; s < N_STREAMS; s++) begin
      if (size[s] != 0) $readmemh({dir, $sformatf("/stream%0d.hex", s)}, exp_mem, base[s], base[s] + size[s] - 1);
    end
    $readmemh({dir, "/raw0.hex"}, u_west.mem);
    $readmemh({dir, "/raw1.hex"}, u_east.mem);

    n_err         = 0;
    n_shown       = 0;
    cycle         = 0;
    jobs_done     = 0;
    n_done_pulses = 0;
    running       = 1'b0;
    next_job      = 0;
    gap_left      = 0;
    waiting_gap   = 1'b0;
    cur           = 0;
    job_vld       = 1'b0;
    job_set       = 1'b0;
    job_start     = '0;
    job_end       = '0;
    job_ref       = '0;
    job_slope     = '0;
    cur_mode      = '0;
    {cur_win_start, cur_win_len, cur_phi, cur_dphi, cur_ddphi, cur_policy, cur_peak_trial, cur_peak_bin} = '0;

    // stimulus changes on the falling edge, away from the DUT's sampling edge
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    job_vld   = 1'b1;
    job_set   = jw(0, 0)[0];
    job_start = jw(0, 1)[8:0];
    job_end   = jw(0, 2)[8:0];
    job_ref   = jw(0, 3)[1:0];
    job_slope = job_slope_of(0);

    // watchdog per job
    while (jobs_done < n_jobs) begin
      @(posedge clk);
      if (running && (cycle - t_ack) > JOB_DOG) begin
        $display("WATCHDOG: chirp %0d still running %0d cycles after job_ack", cur, cycle - t_ack);
        n_err++;
        break;
      end
      if (!running && job_vld && cycle > 0 && (cycle - t_ack) > 4 * JOB_DOG) begin
        $display("WATCHDOG: job %0d never taken", next_job);
        n_err++;
        break;
      end
    end
    repeat (100) @(posedge clk);

    n_err += err_raw[0] + err_raw[1] + err_dech + err_fft + err_nwt + err_cmac;
    if (n_done_pulses != n_jobs) begin
      $display("ERROR %0d eng_done pulses for %0d jobs", n_done_pulses, n_jobs);
      n_err++;
    end

    // cycles of the named cases
    worst = 0;
    for (int j = 0; j < int'(n_jobs); j++) if (cyc_job[j] > worst) worst = cyc_job[j];
    $display("CYCLES FFT_LANES=%0d W_MAX=%0d (stand-in dechirp %0d, fft %0d)", FFT_LANES, W_MAX,
             128 * DECH_CTX + DECH_TAIL, FFT_RUN);
    $display("CYCLES L    none  burst  split");
    for (int k = 0; k < 3; k++) begin
      $display("CYCLES %3d  %5d  %5d  %5d", jw(3 * k, 2) - jw(3 * k, 1) + 1,
               cyc_job[3 * k], cyc_job[3 * k + 1], cyc_job[3 * k + 2]);
    end
    $display("CYCLES worst %0d of %0d jobs", worst, n_jobs);

    if (n_err == 0 && jobs_done == n_jobs) begin
      $display("BENCH PASS: %0d jobs, %0d transfers checked", n_jobs, total);
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d jobs done", n_err, jobs_done, n_jobs);
    end
    $finish;
  end

endmodule

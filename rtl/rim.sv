// Interference mitigation engine top: ports, reset synchronisers, units and the engine passes; residuals leave 7,360 cycles after arrival (specification, Ports).
module rim
  import rim_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,

  input  logic         smp_vld,
  input  logic [127:0] smp_dat,
  output logic         res_vld,
  output logic [127:0] res_dat,

  input  logic         ring_in_vld,
  input  logic [7:0]   ring_in_dat,
  output logic         ring_out_vld,
  output logic [7:0]   ring_out_dat,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_rst_n;

  rim_rst_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rim_rst_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_n)
  );

  // Scan chains are stitched by the flow onto scan_in and scan_out.
  assign scan_out = 8'h00;

  // CONFIGURATION AND STATUS
  cfg_t                      cfg;
  logic [N_STATUS-1:0][15:0] status;

  rim_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .ring_in_vld  (ring_in_vld),
    .ring_in_dat  (ring_in_dat),
    .ring_out_vld (ring_out_vld),
    .ring_out_dat (ring_out_dat),
    .cfg          (cfg),
    .status       (status)
  );

  // STREAM: SEQUENCER AND RAW PORTS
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

  logic             job_vld;
  logic             job_ack;
  logic             job_set;
  logic [8:0]       job_start;
  logic [8:0]       job_end;
  logic [1:0]       job_ref;
  logic [7:0][15:0] job_slope;
  logic             eng_done;
  logic [15:0]      eng_cycles;

  rim_seq u_seq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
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

  // engine port bundles, engine side and raw-port side of the pass registers
  typedef struct packed {
    logic        vld;
    logic        we;
    logic        set;
    logic [8:0]  addr;
    logic [63:0] wdat;
  } eng_req_t;

  typedef struct packed {
    logic        rdy;
    logic        rsp_vld;
    logic [63:0] rsp_dat;
    logic        busy;
  } eng_rsp_t;

  eng_req_t [1:0] req_eng;
  eng_req_t [1:0] req_raw;
  eng_rsp_t [1:0] rsp_raw;
  eng_rsp_t [1:0] rsp_eng;

  // Request and response words load only with their valid, because the raw
  // port queues and the engine's response slots read them only then.
  for (genvar p = 0; p < 2; p++) begin : g_pass
    localparam eng_req_t REQ_VALID = '{vld: 1'b1, default: '0};
    localparam eng_req_t REQ_DATA  = '{vld: 1'b0, default: '1};
    localparam eng_rsp_t RSP_VALID = '{rsp_vld: 1'b1, default: '0};
    localparam eng_rsp_t RSP_DATA  = '{rsp_dat: '1, default: '0};

    rim_pipe #(
      .WIDTH  ($bits(eng_req_t)),
      .STAGES (1),
      .VALID  (REQ_VALID),
      .DATA   (REQ_DATA)
    ) u_req_pipe (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .d       (req_eng[p]),
      .q       (req_raw[p])
    );

    rim_pipe #(
      .WIDTH  ($bits(eng_rsp_t)),
      .STAGES (1),
      .VALID  (RSP_VALID),
      .DATA   (RSP_DATA)
    ) u_rsp_pipe (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .d       (rsp_raw[p]),
      .q       (rsp_eng[p])
    );
  end

  rim_rawport u_west (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_vld      (smp_vld),
    .smp_dat      (smp_dat[63:0]),
    .res_dat      (res_dat[63:0]),
    .thr_on       (thr_on),
    .thr_off      (thr_off),
    .floor_min    (floor_min),
    .floor_shift  (floor_shift),
    .det_vld      (det_vld[0]),
    .det_burst    (det_burst[1:0]),
    .det_avg      (det_avg[1:0]),
    .fill_mask    (fill_mask),
    .fill_zero    (fill_zero),
    .drain_vld    (drain_vld),
    .drain_set    (drain_set),
    .drain_addr   (drain_addr),
    .blank_vld    (blank_vld),
    .blank_set    (blank_set),
    .blank_start  (blank_start),
    .blank_end    (blank_end),
    .eng_req_vld  (req_raw[0].vld),
    .eng_req_we   (req_raw[0].we),
    .eng_req_set  (req_raw[0].set),
    .eng_req_addr (req_raw[0].addr),
    .eng_req_wdat (req_raw[0].wdat),
    .eng_req_rdy  (rsp_raw[0].rdy),
    .eng_rsp_vld  (rsp_raw[0].rsp_vld),
    .eng_rsp_dat  (rsp_raw[0].rsp_dat),
    .eng_busy     (rsp_raw[0].busy)
  );

  rim_rawport u_east (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .smp_vld      (smp_vld),
    .smp_dat      (smp_dat[127:64]),
    .res_dat      (res_dat[127:64]),
    .thr_on       (thr_on),
    .thr_off      (thr_off),
    .floor_min    (floor_min),
    .floor_shift  (floor_shift),
    .det_vld      (det_vld[1]),
    .det_burst    (det_burst[3:2]),
    .det_avg      (det_avg[3:2]),
    .fill_mask    (fill_mask),
    .fill_zero    (fill_zero),
    .drain_vld    (drain_vld),
    .drain_set    (drain_set),
    .drain_addr   (drain_addr),
    .blank_vld    (blank_vld),
    .blank_set    (blank_set),
    .blank_start  (blank_start),
    .blank_end    (blank_end),
    .eng_req_vld  (req_raw[1].vld),
    .eng_req_we   (req_raw[1].we),
    .eng_req_set  (req_raw[1].set),
    .eng_req_addr (req_raw[1].addr),
    .eng_req_wdat (req_raw[1].wdat),
    .eng_req_rdy  (rsp_raw[1].rdy),
    .eng_rsp_vld  (rsp_raw[1].rsp_vld),
    .eng_rsp_dat  (rsp_raw[1].rsp_dat),
    .eng_busy     (rsp_raw[1].busy)
  );

  // ENGINE
  logic                       dech_start;
  logic [5:0]                 dech_ctr;
  logic [7:0][15:0]           dech_slope;
  logic                       dech_x_vld;
  logic                       dech_x_rdy;
  logic [31:0]                dech_x_dat;
  logic                       dech_done;
  logic                       dech_wr_vld;
  logic [1:0]                 dech_wr_ctx;
  logic [6:0]                 dech_wr_n;
  logic [FFT_LANES-1:0][31:0] dech_wr_dat;

  logic                       fft_run;
  logic                       fft_done;
  logic                       fft_busy;
  logic [2:0]                 fft_peak_trial;
  logic [6:0]                 fft_peak_bin;
  logic [16:0]                fft_peak_mag;
  logic                       fft_ext_wr_vld;
  logic [1:0]                 fft_ext_wr_bank;
  logic [7:0]                 fft_ext_wr_addr;
  logic [31:0]                fft_ext_wr_dat;
  logic                       fft_ext_rd_vld;
  logic [1:0]                 fft_ext_rd_bank;
  logic [7:0]                 fft_ext_rd_addr;
  logic                       fft_ext_rd_rvld;
  logic [31:0]                fft_ext_rd_dat;

  logic                       cor_in_vld;
  logic                       cor_in_mode;
  logic [15:0]                cor_in_x;
  logic [15:0]                cor_in_y;
  logic [15:0]                cor_in_phase;
  logic [CORDIC_TAGW-1:0]     cor_in_tag;
  logic                       cor_out_vld;
  logic [15:0]                cor_out_theta;
  logic [15:0]                cor_out_x;
  logic [15:0]                cor_out_y;
  logic [CORDIC_TAGW-1:0]     cor_out_tag;

  logic                       nwt_start;
  logic [8:0]                 nwt_seg_start;
  logic [8:0]                 nwt_seg_end;
  logic [6:0]                 nwt_peak_bin;
  logic [15:0]                nwt_slope;
  logic                       nwt_win_vld;
  logic [8:0]                 nwt_win_start;
  logic [1:0]                 nwt_win_len;
  logic                       nwt_c0_vld;
  logic [15:0]                nwt_c0_theta;
  logic                       nwt_th_rdy;
  logic                       nwt_th_vld;
  logic [15:0]                nwt_th_dat;
  logic                       nwt_fin_vld;
  logic [31:0]                nwt_phi_s;
  logic [31:0]                nwt_dphi_s;
  logic [31:0]                nwt_ddphi;

  logic                       nco_load;
  logic [31:0]                nco_phi;
  logic [31:0]                nco_dphi;
  logic [31:0]                nco_ddphi;
  logic                       nco_step;
  logic [15:0]                nco_phase;

  logic                       cmac_clr;
  logic [2:0]                 cmac_fit_log2;
  logic                       cmac_op_vld;
  logic                       cmac_op_sub;
  logic [1:0]                 cmac_op_ch;
  logic [31:0]                cmac_op_x;
  logic [31:0]                cmac_op_s;
  logic                       cmac_amp;
  logic                       cmac_amp_done;
  logic                       cmac_res_vld;
  logic [1:0]                 cmac_res_ch;
  logic [31:0]                cmac_res_dat;

  rim_eng u_eng (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .job_vld         (job_vld),
    .job_ack         (job_ack),
    .job_set         (job_set),
    .job_start       (job_start),
    .job_end         (job_end),
    .job_ref         (job_ref),
    .job_slope       (job_slope),
    .eng_done        (eng_done),
    .eng_cycles      (eng_cycles),
    .west_req_vld    (req_eng[0].vld),
    .west_req_we     (req_eng[0].we),
    .west_req_set    (req_eng[0].set),
    .west_req_addr   (req_eng[0].addr),
    .west_req_wdat   (req_eng[0].wdat),
    .west_req_rdy    (rsp_eng[0].rdy),
    .west_rsp_vld    (rsp_eng[0].rsp_vld),
    .west_rsp_dat    (rsp_eng[0].rsp_dat),
    .west_busy       (rsp_eng[0].busy),
    .east_req_vld    (req_eng[1].vld),
    .east_req_we     (req_eng[1].we),
    .east_req_set    (req_eng[1].set),
    .east_req_addr   (req_eng[1].addr),
    .east_req_wdat   (req_eng[1].wdat),
    .east_req_rdy    (rsp_eng[1].rdy),
    .east_rsp_vld    (rsp_eng[1].rsp_vld),
    .east_rsp_dat    (rsp_eng[1].rsp_dat),
    .east_busy       (rsp_eng[1].busy),
    .dech_start      (dech_start),
    .dech_ctr        (dech_ctr),
    .dech_slope      (dech_slope),
    .dech_x_vld      (dech_x_vld),
    .dech_x_rdy      (dech_x_rdy),
    .dech_x_dat      (dech_x_dat),
    .dech_done       (dech_done),
    .fft_run         (fft_run),
    .fft_done        (fft_done),
    .fft_busy        (fft_busy),
    .fft_peak_trial  (fft_peak_trial),
    .fft_peak_bin    (fft_peak_bin),
    .fft_ext_wr_vld  (fft_ext_wr_vld),
    .fft_ext_wr_bank (fft_ext_wr_bank),
    .fft_ext_wr_addr (fft_ext_wr_addr),
    .fft_ext_wr_dat  (fft_ext_wr_dat),
    .fft_ext_rd_vld  (fft_ext_rd_vld),
    .fft_ext_rd_bank (fft_ext_rd_bank),
    .fft_ext_rd_addr (fft_ext_rd_addr),
    .fft_ext_rd_rvld (fft_ext_rd_rvld),
    .fft_ext_rd_dat  (fft_ext_rd_dat),
    .cor_in_vld      (cor_in_vld),
    .cor_in_mode     (cor_in_mode),
    .cor_in_x        (cor_in_x),
    .cor_in_y        (cor_in_y),
    .cor_in_phase    (cor_in_phase),
    .cor_in_tag      (cor_in_tag),
    .cor_out_vld     (cor_out_vld),
    .cor_out_theta   (cor_out_theta),
    .cor_out_x       (cor_out_x),
    .cor_out_y       (cor_out_y),
    .cor_out_tag     (cor_out_tag),
    .nwt_start       (nwt_start),
    .nwt_seg_start   (nwt_seg_start),
    .nwt_seg_end     (nwt_seg_end),
    .nwt_peak_bin    (nwt_peak_bin),
    .nwt_slope       (nwt_slope),
    .nwt_win_vld     (nwt_win_vld),
    .nwt_win_start   (nwt_win_start),
    .nwt_win_len     (nwt_win_len),
    .nwt_c0_vld      (nwt_c0_vld),
    .nwt_c0_theta    (nwt_c0_theta),
    .nwt_th_rdy      (nwt_th_rdy),
    .nwt_th_vld      (nwt_th_vld),
    .nwt_th_dat      (nwt_th_dat),
    .nwt_fin_vld     (nwt_fin_vld),
    .nwt_phi_s       (nwt_phi_s),
    .nwt_dphi_s      (nwt_dphi_s),
    .nwt_ddphi       (nwt_ddphi),
    .nco_load        (nco_load),
    .nco_phi         (nco_phi),
    .nco_dphi        (nco_dphi),
    .nco_ddphi       (nco_ddphi),
    .nco_step        (nco_step),
    .nco_phase       (nco_phase),
    .cmac_clr        (cmac_clr),
    .cmac_fit_log2   (cmac_fit_log2),
    .cmac_op_vld     (cmac_op_vld),
    .cmac_op_sub     (cmac_op_sub),
    .cmac_op_ch      (cmac_op_ch),
    .cmac_op_x       (cmac_op_x),
    .cmac_op_s       (cmac_op_s),
    .cmac_amp        (cmac_amp),
    .cmac_amp_done   (cmac_amp_done),
    .cmac_res_vld    (cmac_res_vld),
    .cmac_res_ch     (cmac_res_ch),
    .cmac_res_dat    (cmac_res_dat)
  );

  rim_dechirp u_dechirp (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .scan_en (scan_en),
    .start  (dech_start),
    .ctr    (dech_ctr),
    .slope  (dech_slope),
    .x_vld  (dech_x_vld),
    .x_rdy  (dech_x_rdy),
    .x_dat  (dech_x_dat),
    .wr_vld (dech_wr_vld),
    .wr_ctx (dech_wr_ctx),
    .wr_n   (dech_wr_n),
    .wr_dat (dech_wr_dat),
    .done   (dech_done)
  );

  rim_fft u_fft (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .dw_vld      (dech_wr_vld),
    .dw_ctx      (dech_wr_ctx),
    .dw_n        (dech_wr_n),
    .dw_dat      (dech_wr_dat),
    .run         (fft_run),
    .done        (fft_done),
    .busy        (fft_busy),
    .peak_trial  (fft_peak_trial),
    .peak_bin    (fft_peak_bin),
    .peak_mag    (fft_peak_mag),
    .ext_wr_vld  (fft_ext_wr_vld),
    .ext_wr_bank (fft_ext_wr_bank),
    .ext_wr_addr (fft_ext_wr_addr),
    .ext_wr_dat  (fft_ext_wr_dat),
    .ext_rd_vld  (fft_ext_rd_vld),
    .ext_rd_bank (fft_ext_rd_bank),
    .ext_rd_addr (fft_ext_rd_addr),
    .ext_rd_rvld (fft_ext_rd_rvld),
    .ext_rd_dat  (fft_ext_rd_dat)
  );

  rim_cordic u_cordic (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_vld    (cor_in_vld),
    .in_mode   (cor_in_mode),
    .in_x      (cor_in_x),
    .in_y      (cor_in_y),
    .in_phase  (cor_in_phase),
    .in_tag    (cor_in_tag),
    .out_vld   (cor_out_vld),
    .out_theta (cor_out_theta),
    .out_x     (cor_out_x),
    .out_y     (cor_out_y),
    .out_tag   (cor_out_tag)
  );

  rim_newton u_newton (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .start     (nwt_start),
    .seg_start (nwt_seg_start),
    .seg_end   (nwt_seg_end),
    .peak_bin  (nwt_peak_bin),
    .slope     (nwt_slope),
    .win_vld   (nwt_win_vld),
    .win_start (nwt_win_start),
    .win_len   (nwt_win_len),
    .c0_vld    (nwt_c0_vld),
    .c0_theta  (nwt_c0_theta),
    .th_rdy    (nwt_th_rdy),
    .th_vld    (nwt_th_vld),
    .th_dat    (nwt_th_dat),
    .fin_vld   (nwt_fin_vld),
    .phi_s     (nwt_phi_s),
    .dphi_s    (nwt_dphi_s),
    .ddphi     (nwt_ddphi)
  );

  rim_nco u_nco (
    .clk   (clk),
    .rst_n (core_rst_n),
    .scan_en (scan_en),
    .load  (nco_load),
    .phi   (nco_phi),
    .dphi  (nco_dphi),
    .ddphi (nco_ddphi),
    .step  (nco_step),
    .phase (nco_phase)
  );

  rim_cmac u_cmac (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .clr      (cmac_clr),
    .fit_log2 (cmac_fit_log2),
    .op_vld   (cmac_op_vld),
    .op_sub   (cmac_op_sub),
    .op_ch    (cmac_op_ch),
    .op_x     (cmac_op_x),
    .op_s     (cmac_op_s),
    .amp      (cmac_amp),
    .amp_done (cmac_amp_done),
    .res_vld  (cmac_res_vld),
    .res_ch   (cmac_res_ch),
    .res_dat  (cmac_res_dat)
  );

endmodule

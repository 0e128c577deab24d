// Parameters and constants shared by every unit of the engine (specification: all sections).
package rim_pkg;

  // SIZING
  // Two lanes are selected at build time with +define+RIM_LANES_2.
`ifdef RIM_LANES_2
  localparam int unsigned FFT_LANES = 2;
`else
  localparam int unsigned FFT_LANES = 4;
`endif
  localparam int unsigned FFT_BFLY   = FFT_LANES / 2;  // butterflies
  localparam int unsigned DECH_CTX   = 8 / FFT_LANES;  // trials per lane

  // STREAM
  localparam int unsigned CHIRP_LEN     = 512;
  localparam int unsigned LATENCY       = 7360;   // two chirp intervals at 115 MHz
  localparam int unsigned INTERVAL      = 3680;   // 32 us at 115 MHz
  localparam int unsigned GAP_MAX       = 64;     // idle cycles that close a short chirp
  localparam int unsigned DRAIN_LEAD    = 8;      // drain read issue to res_vld
  localparam int unsigned READY_DELAY   = 8;      // job ready after the fill of its last sample
  localparam int unsigned STATUS_PERIOD = 1024;   // core cycles between status copies

  // ENGINE
  // Worst-case engine time per job, used for the reservation (specification: Engine jobs).
`ifdef RIM_LANES_2
  localparam int unsigned W_MAX = 5700;
`else
  localparam int unsigned W_MAX = 3650;
`endif
  localparam int unsigned SEG_LEN  = 128;
  localparam int unsigned L_MIN    = 8;
  localparam int unsigned LONG_KEEP = 140;  // candidate samples kept at fill: 128 plus the 12 detector margins

  // REGISTER RING
  localparam logic [7:0]  RING_NODE_ID = 8'h52;
  localparam logic [15:0] RIM_ID       = 16'h5249;

  localparam logic [6:0] A_ID          = 7'h00;
  localparam logic [6:0] A_APPLY       = 7'h01;
  localparam logic [6:0] A_THR         = 7'h02;
  localparam logic [6:0] A_FLOOR_MIN   = 7'h03;
  localparam logic [6:0] A_FLOOR_SHIFT = 7'h04;
  localparam logic [6:0] A_SLOPE0      = 7'h08;
  localparam logic [6:0] A_STATUS0     = 7'h10;
  localparam int unsigned N_STATUS     = 16;

  // status counter index (address A_STATUS0 + index)
  localparam int unsigned S_BURSTS0     = 0;
  localparam int unsigned S_REMOVED     = 4;
  localparam int unsigned S_BLANK_LATER = 5;
  localparam int unsigned S_BLANK_LONG  = 6;
  localparam int unsigned S_BLANK_SHORT = 7;
  localparam int unsigned S_OVERRUN     = 8;
  localparam int unsigned S_CLOSED_END  = 9;
  localparam int unsigned S_OFF_STROBE  = 10;
  localparam int unsigned S_FRAME_SHORT = 11;
  localparam int unsigned S_FRAME_EARLY = 12;
  localparam int unsigned S_ENG_LAST    = 13;
  localparam int unsigned S_ENG_MAX     = 14;
  localparam int unsigned S_CHIRPS      = 15;

  // configuration reset values
  localparam logic [7:0]  THR_ON_RST      = 8'h40;   // 4.0
  localparam logic [7:0]  THR_OFF_RST     = 8'h28;   // 2.5
  localparam logic [15:0] FLOOR_MIN_RST   = 16'h0040;
  localparam logic [2:0]  FLOOR_SHIFT_RST = 3'd4;
  localparam logic [15:0] SLOPE_RST [8] = '{
    16'sd4096, 16'sd5793, 16'sd8192, 16'sd11585,
    -16'sd4096, -16'sd5793, -16'sd8192, -16'sd11585
  };

  // configuration set, as committed and as active for one chirp
  typedef struct packed {
    logic [7:0]       thr_on;
    logic [7:0]       thr_off;
    logic [15:0]      floor_min;
    logic [2:0]       floor_shift;
    logic [7:0][15:0] slope;
  } cfg_t;

  // NEWTON CONSTANTS
  // Inverse normal matrix of (1, u, u^2) over the window, scaled by 2^(16+Q) and rounded;
  // printed by model/rim_model.py --constants. Window code 0: N = 8, 1: 16, 2: 32, 3: 24.
  localparam logic signed [17:0] NEWTON_G00 [4] = '{18'sd75776,  18'sd74216,   18'sd73848,   18'sd98590};
  localparam logic signed [17:0] NEWTON_G02 [4] = '{-18'sd2048,  -18'sd488,    -18'sd120,    -18'sd286};
  localparam logic signed [17:0] NEWTON_G11 [4] = '{18'sd99864,  18'sd98690,   18'sd98400,   18'sd116711};
  localparam logic signed [17:0] NEWTON_G20 [4] = '{-18'sd65536, -18'sd124830, -18'sd123362, -18'sd73327};
  localparam logic signed [17:0] NEWTON_G22 [4] = '{18'sd3121,   18'sd1469,    18'sd362,     18'sd383};
  localparam logic [4:0] NEWTON_Q0 [4] = '{5'd2, 5'd3,  5'd4,  5'd4};
  localparam logic [4:0] NEWTON_Q1 [4] = '{5'd8, 5'd11, 5'd14, 5'd13};
  localparam logic [4:0] NEWTON_Q2 [4] = '{5'd7, 5'd11, 5'd14, 5'd12};

  // CORDIC
  localparam int unsigned CORDIC_ITER = 16;
  localparam logic signed [19:0] CORDIC_C = 20'sd28141;  // 2^16 / (K * sqrt(2))

  // UNIT LATENCIES
  localparam int unsigned CORDIC_LAT  = 18;  // in_vld to out_vld
  localparam int unsigned CORDIC_TAGW = 10;

  // FFT AND DECHIRP (rim_fft, rim_dechirp, rim_sram_bank)
  localparam int unsigned FFT_BANK_RD_LAT = 3;  // rim_sram_bank rd_en to rd_vld
  localparam int unsigned FFT_BFLY_LAT    = 3;  // butterfly operands to results
  localparam int unsigned FFT_RD2WR_LAT   = FFT_BANK_RD_LAT + FFT_BFLY_LAT;  // bank read request to its write request
  localparam int unsigned FFT_RD2WR_MAX   = 8;  // specification, FFT bank mapping
  localparam int unsigned FFT_EXT_RD_LAT  = FFT_BANK_RD_LAT + 1;  // ext_rd_vld to ext_rd_rvld, output registered
  localparam int unsigned DECH_LAT        = 4;  // rim_dechirp sample taken to wr_vld of context 0
  localparam int unsigned DECH_INIT_LAT   = 10 - DECH_CTX;  // rim_dechirp start to the first cycle x_rdy can be high: last P[0] loaded 9 cycles after start, read in context DECH_CTX - 1

  // REGISTER RING NODE (rim_ring)
  localparam int unsigned STATUS_CNT_W = $clog2(STATUS_PERIOD);
  // fields in cfg_t order, slope 7 down to slope 0
  localparam cfg_t CFG_RST = {
    THR_ON_RST, THR_OFF_RST, FLOOR_MIN_RST, FLOOR_SHIFT_RST,
    SLOPE_RST[7], SLOPE_RST[6], SLOPE_RST[5], SLOPE_RST[4],
    SLOPE_RST[3], SLOPE_RST[2], SLOPE_RST[1], SLOPE_RST[0]
  };

  // CMAC (rim_cmac)
  localparam int unsigned CMAC_LAT   = 5;   // op_vld to res_vld: operands, input, products, sums, result
  localparam int unsigned CMAC_ACC_W = 38;  // 128 products below 2^30 per component, signed
  localparam int unsigned CMAC_AMP_W = 17;  // |a| <= 46,344 for s in the CORDIC range (specification: 18 bits)
  localparam logic [15:0] CMAC_S_MAX     = 16'd16387;  // largest |s_re|, |s_im| of the CORDIC rotation, all phases
  localparam logic [15:0] CMAC_S_SUM_MAX = 16'd23172;  // largest |s_re + s_im|, |s_re - s_im|, all phases

  // STREAM UNITS (rim_rawport, rim_envdet, rim_seq, rim_sram_raw)
  // Stored samples must be at least SMP_GAP_MIN cycles apart; the strobe gives 5 and 6,
  // so a sample one cycle off its strobe is still taken.
  localparam int unsigned SMP_GAP_MIN  = 4;
  localparam int unsigned GAP_SAT      = GAP_MAX + 1;               // saturation of the idle-cycle counters
  localparam int unsigned DET_START    = 7;                         // first sample with a full window
  localparam logic [20:0] FLOOR_MAX    = 21'h1F_FFFF;               // floor_q reset value and clip
  localparam int unsigned FILL_SLOTS   = 8;                         // fill buffer entries, slot = sample count mod 8
  localparam int unsigned ENG_QUEUE    = 8;                         // engine request queue entries
  localparam int unsigned ENG_RDY_FREE = 5;                         // eng_req_rdy while this many entries are free
  localparam int unsigned RAW_RD_LAT   = 3;                         // rim_sram_raw read request to rdat
  localparam int unsigned DET_LAT      = 3;                         // rim_envdet in_vld to out_vld
  localparam int unsigned SEQ_DET_LAT  = DET_LAT + 1;               // rim_seq smp_vld register to its detection register
  localparam int unsigned TR_DELAY     = READY_DELAY - 2;           // ready marker register to the job decision
  localparam int unsigned DRAIN_PAD    = DRAIN_LEAD - RAW_RD_LAT - 2;  // rim_seq drain issue register to drain_vld
  localparam int unsigned DRAIN_START  = LATENCY - DRAIN_LEAD - 2;  // sample 0 register to the first drain decision
  localparam int unsigned TIME_W       = 14;                        // time stamps, cover LATENCY plus one chirp
  localparam int unsigned INTF_ONSET   = 2;                         // istart = n_a - INTF_ONSET (specification, Merged bursts)
  localparam int unsigned INTF_TAIL    = 7;                         // iend = n_b - INTF_TAIL, at least istart
  localparam logic [3:0][3:0][4:0] ROT_OFF = {                      // OFF[rotation][k & 3], rotation 3 first
    {5'd17, 5'd11, 5'd6, 5'd0},
    {5'd17, 5'd12, 5'd6, 5'd0},
    {5'd18, 5'd12, 5'd6, 5'd0},
    {5'd17, 5'd11, 5'd5, 5'd0}
  };

  // ENGINE SEQUENCER (rim_eng)
  localparam int unsigned ENG_RAW_PIPE      = 1;  // rim stages each way between rim_eng and a raw port (microarchitecture, Conventions)
  localparam int unsigned ENG_RAW_ALLOW     = 4;  // requests allowed after the last eng_req_rdy high cycle (microarchitecture, raw port engine interface)
  localparam int unsigned ENG_RDY_WIN       = ENG_RAW_ALLOW - 2 * ENG_RAW_PIPE;  // rdy samples at rim_eng that still cover a request
  localparam int unsigned ENG_BUSY_GUARD    = 2 * ENG_RAW_PIPE + 1;  // last write to first eng_busy that reflects it (busy registered)
  localparam int unsigned ENG_RSP_DEPTH     = 5;  // read words buffered per raw port (ten reference halves while dechirping)
  localparam int unsigned ENG_WR_DEPTH      = 3;  // residual words buffered per raw port, operation to write issue about 10 cycles
  localparam int unsigned ENG_S_DEPTH       = 3;  // s[n] words buffered, bank read to last use about 10 cycles
  localparam int unsigned ENG_BANK_GUARD    = 4;  // bank write to a read of the same address, covers rim_fft register depth
  localparam int unsigned ENG_NEWTON_PASSES = 3;  // specification, Newton iterations

  // NEWTON (rim_newton)
  // Bit at which the update of c0 (QX0) and of c1, c2 (QX) is rounded and extracted:
  // the largest NEWTON_Q0, and the largest NEWTON_Q1, NEWTON_Q2; the sums scaled by
  // 2^(QX - Q) still fit the 32-bit multiplier operand.
  localparam int unsigned NEWTON_QX0 = 4;
  localparam int unsigned NEWTON_QX  = 14;

endpackage

// Raw chirp buffer, a 512x64 single-port macro between input and read-data registers; read data three cycles after the request (specification, Raw buffers).
module rim_sram_raw
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req,        // access in this cycle
  input  logic        we,         // 1: write, 0: read
  input  logic [8:0]  addr,
  input  logic [63:0] wdat,
  output logic [63:0] rdat        // RAW_RD_LAT cycles after a read request
);

  // MACRO INPUT REGISTERS
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= req;
      wen_q <= req & we;
      ren_q <= req & ~we;
    end
  end

  // Loaded only with a request. In other cycles they hold their last value
  // instead of the arbiter's zero, which the macro ignores while MEN is low.
  logic input_gclk;

  rim_cg u_input_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (req),
    .test_en_i (scan_en),
    .gclk_o    (input_gclk)
  );

  always_ff @(posedge input_gclk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 9'd0;
      din_q  <= 64'd0;
    end else begin
      addr_q <= addr;
      din_q  <= wdat;
    end
  end

  // MACRO
  // Whole words only, so the bit mask is tied high. A_DLY is tied high as the datasheet asks.
  logic [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTER
  // The macro changes its output only on a read and holds it otherwise, so
  // capturing in the cycle after each read gives the same register contents
  // as capturing in every cycle.
  logic        dout_vld_q;   // output updated by the read of the last cycle
  logic [63:0] rdat_q;
  logic        read_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_vld_q <= 1'b0;
    end else begin
      dout_vld_q <= ren_q;
    end
  end

  rim_cg u_read_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (dout_vld_q),
    .test_en_i (scan_en),
    .gclk_o    (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rdat_q <= 64'd0;
    end else begin
      rdat_q <= dout;
    end
  end

  assign rdat = rdat_q;

endmodule

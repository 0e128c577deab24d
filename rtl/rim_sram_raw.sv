// Raw chirp buffer, a 512x64 single-port macro between input and read-data registers; read data three cycles after the request (specification, Raw buffers).
module rim_sram_raw
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  // Loaded in every cycle: the macro ignores them while MEN is low.
  always_ff @(posedge clk or negedge rst_n) begin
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
  // Captured every cycle: the macro holds its output between reads, and the
  // raw port uses the register only in the cycle its read tag says so.
  logic [63:0] rdat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdat_q <= 64'd0;
    end else begin
      rdat_q <= dout;
    end
  end

  assign rdat = rdat_q;

endmodule

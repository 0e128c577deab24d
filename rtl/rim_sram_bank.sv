// Dechirp bank: 256x32 two-port SRAM, port A reads, port B writes, read data registered 3 cycles after rd_en (specification, FFT bank mapping).
module rim_sram_bank
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic        rd_vld,
  output logic [31:0] rd_dat,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_dat
);

  // MACRO INPUT REGISTERS
  logic        rd_en_q;
  logic [7:0]  rd_addr_q;
  logic        wr_en_q;
  logic [7:0]  wr_addr_q;
  logic [31:0] wr_dat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q   <= 1'b0;
      rd_addr_q <= 8'd0;
    end else begin
      rd_en_q <= rd_en;
      if (rd_en) begin
        rd_addr_q <= rd_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
    end
  end

  logic write_gclk;

  rim_cg u_write_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (wr_en),
    .test_en_i (scan_en),
    .gclk_o    (write_gclk)
  );

  always_ff @(posedge write_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q <= 8'd0;
      wr_dat_q  <= 32'd0;
    end else begin
      wr_addr_q <= wr_addr;
      wr_dat_q  <= wr_dat;
    end
  end

  // MACRO
  // Enables are high only in access cycles. A read and a write of one address
  // sampled on the same edge return the old word (no conflict handling in the macro).
  logic [31:0] a_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (rd_en_q),
    .A_WEN       (1'b0),
    .A_REN       (rd_en_q),
    .A_ADDR      (rd_addr_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en_q),
    .B_WEN       (wr_en_q),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr_q),
    .B_DIN       (wr_dat_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ DATA REGISTER
  // A_DOUT changes only on the edge of a read and holds otherwise, so the
  // register is clocked in the cycle after a read. It is also clocked on the
  // first edge after reset, to take the word A_DOUT holds from before reset.
  logic        rd_pend_q;
  logic        rd_vld_q;
  logic        first_edge_q;
  logic [31:0] rd_dat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pend_q    <= 1'b0;
      rd_vld_q     <= 1'b0;
      first_edge_q <= 1'b1;
    end else begin
      rd_pend_q    <= rd_en_q;
      rd_vld_q     <= rd_pend_q;
      first_edge_q <= 1'b0;
    end
  end

  logic read_gclk;

  rim_cg u_read_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (rd_pend_q | first_edge_q),
    .test_en_i (scan_en),
    .gclk_o    (read_gclk)
  );

  always_ff @(posedge read_gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_dat_q <= 32'd0;
    end else begin
      rd_dat_q <= a_dout;
    end
  end

  assign rd_vld = rd_vld_q;
  assign rd_dat = rd_dat_q;

endmodule

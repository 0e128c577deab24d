// Stand-in rim_fft: run to done in RUN_CYC cycles with the job's peak, four 256x32 banks behind ext_wr and ext_rd.

module tb_eng_fft #(
  parameter int unsigned RUN_CYC = 1802,
  parameter int unsigned RD_LAT  = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  output logic        done,
  output logic        busy,
  input  logic [2:0]  peak_trial_i,
  input  logic [6:0]  peak_bin_i,
  output logic [2:0]  peak_trial,
  output logic [6:0]  peak_bin,
  input  logic        ext_wr_vld,
  input  logic [1:0]  ext_wr_bank,
  input  logic [7:0]  ext_wr_addr,
  input  logic [31:0] ext_wr_dat,
  input  logic        ext_rd_vld,
  input  logic [1:0]  ext_rd_bank,
  input  logic [7:0]  ext_rd_addr,
  output logic        ext_rd_rvld,
  output logic [31:0] ext_rd_dat,
  output int unsigned errors
);

  // Writes land two cycles after the request and reads sample the bank one
  // cycle after theirs, the least favourable order for a read after a write.
  localparam int unsigned WR_DLY = 2;

  logic [31:0] bank [4][256];
  int unsigned left_q;
  logic [WR_DLY:1]         wr_vld_q;
  logic [WR_DLY:1][9:0]    wr_where_q;
  logic [WR_DLY:1][31:0]   wr_dat_q;
  logic                    rd_vld_q;
  logic [9:0]              rd_where_q;
  logic [RD_LAT:2]         rv_q;
  logic [RD_LAT:2][31:0]   rd_q;

  assign busy        = (left_q != 0);
  assign ext_rd_rvld = rv_q[RD_LAT];
  assign ext_rd_dat  = rd_q[RD_LAT];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q     <= 0;
      done       <= 1'b0;
      peak_trial <= '0;
      peak_bin   <= '0;
      wr_vld_q   <= '0;
      wr_where_q <= '0;
      wr_dat_q   <= '0;
      rd_vld_q   <= 1'b0;
      rd_where_q <= '0;
      rv_q       <= '0;
      rd_q       <= '0;
      errors     <= 0;
    end else begin
      done <= 1'b0;
      if (run) begin
        if (busy) begin
          $error("fft: run while busy");
          errors <= errors + 1;
        end
        left_q     <= RUN_CYC - 1;
        peak_trial <= 3'($urandom);
        peak_bin   <= 7'($urandom);
      end else if (left_q != 0) begin
        left_q <= left_q - 1;
        if (left_q == 1) begin
          done       <= 1'b1;
          peak_trial <= peak_trial_i;
          peak_bin   <= peak_bin_i;
        end
      end
      if ((ext_wr_vld || ext_rd_vld) && busy) begin
        $error("fft: bank access while busy");
        errors <= errors + 1;
      end

      wr_vld_q[1]   <= ext_wr_vld;
      wr_where_q[1] <= {ext_wr_bank, ext_wr_addr};
      wr_dat_q[1]   <= ext_wr_dat;
      for (int d = 2; d <= WR_DLY; d++) begin
        wr_vld_q[d]   <= wr_vld_q[d-1];
        wr_where_q[d] <= wr_where_q[d-1];
        wr_dat_q[d]   <= wr_dat_q[d-1];
      end
      if (wr_vld_q[WR_DLY]) begin
        bank[wr_where_q[WR_DLY][9:8]][wr_where_q[WR_DLY][7:0]] <= wr_dat_q[WR_DLY];
      end

      rd_vld_q   <= ext_rd_vld;
      rd_where_q <= {ext_rd_bank, ext_rd_addr};
      rv_q[2]    <= rd_vld_q;
      rd_q[2]    <= rd_vld_q ? bank[rd_where_q[9:8]][rd_where_q[7:0]] : 32'hDEAD_BEEF;
      for (int d = 3; d <= RD_LAT; d++) begin
        rv_q[d] <= rv_q[d-1];
        rd_q[d] <= rd_q[d-1];
      end
    end
  end

endmodule

// Stand-in rim_cmac: bench accumulate, amplitude and subtract functions (gen_eng.py), results LAT cycles after the operation.

module tb_eng_cmac #(
  parameter int unsigned LAT     = 4,
  parameter int unsigned AMP_DLY = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clr,
  input  logic [2:0]  fit_log2,
  input  logic        op_vld,
  input  logic        op_sub,
  input  logic [1:0]  op_ch,
  input  logic [31:0] op_x,
  input  logic [31:0] op_s,
  input  logic        amp,
  output logic        amp_done,
  output logic        res_vld,
  output logic [1:0]  res_ch,
  output logic [31:0] res_dat,
  output int unsigned errors
);

  typedef enum int unsigned {C_IDLE, C_ACC, C_AMP, C_SUB} cstate_e;

  cstate_e            state_q;
  logic [31:0]        acc_q [4];
  logic [31:0]        amp_q [4];
  logic [2:0]         log2_q;
  int unsigned        since_op_q;
  int unsigned        wait_q;
  logic [LAT:1]       rv_q;
  logic [LAT:1][1:0]  rc_q;
  logic [LAT:1][31:0] rd_q;

  assign res_vld = rv_q[LAT];
  assign res_ch  = rc_q[LAT];
  assign res_dat = rd_q[LAT];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= C_IDLE;
      log2_q     <= '0;
      since_op_q <= 1000;
      wait_q     <= 0;
      amp_done   <= 1'b0;
      rv_q       <= '0;
      rc_q       <= '0;
      rd_q       <= '0;
      errors     <= 0;
      for (int c = 0; c < 4; c++) begin
        acc_q[c] <= '0;
        amp_q[c] <= '0;
      end
    end else begin
      amp_done   <= 1'b0;
      since_op_q <= op_vld ? 1 : since_op_q + 1;
      if (clr) begin
        state_q <= C_ACC;
        log2_q  <= fit_log2;
        for (int c = 0; c < 4; c++) acc_q[c] <= '0;
      end
      if (op_vld && !op_sub) begin
        if (state_q != C_ACC || clr) begin
          $error("cmac: accumulation outside the fit");
          errors <= errors + 1;
        end
        acc_q[op_ch] <= acc_q[op_ch] * 3 + (op_x ^ op_s);
      end
      if (op_vld && op_sub && state_q != C_SUB) begin
        $error("cmac: subtraction before amp_done");
        errors <= errors + 1;
      end
      if (amp) begin
        if (state_q != C_ACC) begin
          $error("cmac: amp outside the fit");
          errors <= errors + 1;
        end
        if (since_op_q < LAT) begin
          $error("cmac: amp %0d cycles after an accumulation, within CMAC_LAT", since_op_q);
          errors <= errors + 1;
        end
        state_q <= C_AMP;
        wait_q  <= AMP_DLY;
        for (int c = 0; c < 4; c++) amp_q[c] <= acc_q[c] ^ 32'(log2_q);
      end
      if (state_q == C_AMP) begin
        if (op_vld) begin
          $error("cmac: operation while the amplitudes are computed");
          errors <= errors + 1;
        end
        if (wait_q == 1) begin
          amp_done <= 1'b1;
          state_q  <= C_SUB;
        end
        wait_q <= wait_q - 1;
      end

      rv_q[1] <= op_vld && op_sub;
      rc_q[1] <= op_ch;
      rd_q[1] <= op_x ^ amp_q[op_ch] ^ {op_s[15:0], op_s[31:16]};
      for (int d = 2; d <= LAT; d++) begin
        rv_q[d] <= rv_q[d-1];
        rc_q[d] <= rc_q[d-1];
        rd_q[d] <= rd_q[d-1];
      end
    end
  end

endmodule

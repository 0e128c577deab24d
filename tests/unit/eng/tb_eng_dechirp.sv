// Stand-in rim_dechirp: takes one sample every DECH_CTX cycles after start, done RUN_TAIL cycles after the 128th.

module tb_eng_dechirp #(
  parameter int unsigned CTX      = 2,
  parameter int unsigned RUN_TAIL = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        x_vld,
  output logic        x_rdy,
  output logic        done,
  output logic        take,
  output int unsigned errors
);

  logic        open_q;
  int unsigned wait_q;
  int unsigned taken_q;
  int unsigned tail_q;

  assign x_rdy = open_q && (wait_q == 0);
  assign take  = x_vld && x_rdy && !start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q  <= 1'b0;
      wait_q  <= 0;
      taken_q <= 0;
      tail_q  <= 0;
      done    <= 1'b0;
      errors  <= 0;
    end else begin
      done <= 1'b0;
      if (start) begin
        if (open_q || tail_q != 0) begin
          $error("dechirp: start while running");
          errors <= errors + 1;
        end
        if (x_vld) begin
          $error("dechirp: x_vld in the start cycle");
          errors <= errors + 1;
        end
        open_q  <= 1'b1;
        wait_q  <= 0;
        taken_q <= 0;
      end else if (take) begin
        wait_q  <= CTX - 1;
        taken_q <= taken_q + 1;
        if (taken_q == 127) begin
          open_q <= 1'b0;
          tail_q <= CTX - 1 + RUN_TAIL;
        end
      end else if (wait_q != 0) begin
        wait_q <= wait_q - 1;
      end
      if (tail_q != 0) begin
        tail_q <= tail_q - 1;
        done   <= (tail_q == 1);
      end
    end
  end

endmodule

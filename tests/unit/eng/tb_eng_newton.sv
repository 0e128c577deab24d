// Stand-in rim_newton: window WIN_DLY cycles after start, three passes of N thetas after c0, fin_vld with the job's NCO start values.

module tb_eng_newton #(
  parameter int unsigned WIN_DLY  = 30,
  parameter int unsigned PASS_DLY = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  win_start_i,
  input  logic [1:0]  win_len_i,
  input  logic [31:0] phi_i,
  input  logic [31:0] dphi_i,
  input  logic [31:0] ddphi_i,
  input  logic        policy,      // 0: th_rdy drops after the first theta of a pass, 1: after the last
  output logic        win_vld,
  output logic [8:0]  win_start,
  output logic [1:0]  win_len,
  input  logic        c0_vld,
  output logic        th_rdy,
  input  logic        th_vld,
  output logic        fin_vld,
  output logic [31:0] phi_s,
  output logic [31:0] dphi_s,
  output logic [31:0] ddphi,
  output int unsigned errors
);

  typedef enum int unsigned {N_IDLE, N_WIN, N_C0, N_PASS, N_CALC} nstate_e;

  nstate_e     state_q;
  int unsigned wait_q;
  int unsigned pass_q;
  int unsigned got_q;
  int unsigned n_win;

  assign n_win = (win_len_i == 2'd3) ? 24 : (8 << win_len_i);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q   <= N_IDLE;
      wait_q    <= 0;
      pass_q    <= 0;
      got_q     <= 0;
      win_vld   <= 1'b0;
      win_start <= '0;
      win_len   <= '0;
      th_rdy    <= 1'b0;
      fin_vld   <= 1'b0;
      phi_s     <= '0;
      dphi_s    <= '0;
      ddphi     <= '0;
      errors    <= 0;
    end else begin
      win_vld <= 1'b0;
      fin_vld <= 1'b0;
      phi_s   <= 32'($urandom);
      dphi_s  <= 32'($urandom);
      ddphi   <= 32'($urandom);
      if (start && state_q != N_IDLE) begin
        $error("newton: start while busy");
        errors <= errors + 1;
      end
      if (th_vld && !(state_q == N_PASS && got_q < n_win)) begin
        $error("newton: theta outside a pass");
        errors <= errors + 1;
      end
      if (c0_vld && state_q != N_C0) begin
        $error("newton: c0 outside its slot");
        errors <= errors + 1;
      end
      unique case (state_q)
        N_IDLE: begin
          if (start) begin
            state_q <= N_WIN;
            wait_q  <= WIN_DLY;
          end
        end
        N_WIN: begin
          if (wait_q == 1) begin
            win_vld   <= 1'b1;
            win_start <= win_start_i;
            win_len   <= win_len_i;
            state_q   <= N_C0;
            pass_q    <= 0;
          end
          wait_q <= wait_q - 1;
        end
        N_C0: begin
          if (c0_vld) begin
            state_q <= N_PASS;
            got_q   <= 0;
            th_rdy  <= 1'b1;
          end
        end
        N_PASS: begin
          if (th_vld) begin
            got_q <= got_q + 1;
            if (policy == 1'b0 || got_q == n_win - 1) begin
              th_rdy <= 1'b0;
            end
            if (got_q == n_win - 1) begin
              state_q <= N_CALC;
              wait_q  <= PASS_DLY;
              pass_q  <= pass_q + 1;
            end
          end
        end
        N_CALC: begin
          if (wait_q == 1) begin
            if (pass_q == 3) begin
              fin_vld <= 1'b1;
              phi_s   <= phi_i;
              dphi_s  <= dphi_i;
              ddphi   <= ddphi_i;
              state_q <= N_IDLE;
            end else begin
              state_q <= N_PASS;
              got_q   <= 0;
              th_rdy  <= 1'b1;
            end
          end
          wait_q <= wait_q - 1;
        end
        default: state_q <= N_IDLE;
      endcase
    end
  end

endmodule

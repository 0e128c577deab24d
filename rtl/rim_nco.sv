// Quadratic phase accumulator of the refined chirp, phase valid one cycle after load or step (specification: Estimation, Synthesis and fit).
module rim_nco
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [31:0] phi,
  input  logic [31:0] dphi,
  input  logic [31:0] ddphi,
  input  logic        step,

  output logic [15:0] phase
);

  // RIPPLE-CARRY ADDER
  // The flow maps + onto Kogge-Stone adders; a 32-bit ripple fits the cycle here.
  function automatic logic [31:0] add_rc(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] sum;
    logic        c;
    c = 1'b0;
    for (int i = 0; i < 32; i++) begin
      sum[i] = a[i] ^ b[i] ^ c;
      c      = (a[i] & b[i]) | (c & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  // PHASE STATE
  // phase_q holds phi + 2^15, so that the rounded phase is its upper half.
  logic [31:0] phase_q;
  logic [31:0] dphi_q;
  logic [31:0] ddphi_q;

  logic        load_step;
  logic        phase_gclk;
  logic        rate_gclk;

  assign load_step = load || step;

  rim_cg u_phase_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (load_step),
    .test_en_i (scan_en),
    .gclk_o    (phase_gclk)
  );

  always_ff @(posedge phase_gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      dphi_q  <= '0;
    end else if (load) begin
      phase_q <= {16'(add_rc({16'd0, phi[31:16]}, {31'd0, phi[15]})), ~phi[15], phi[14:0]};
      dphi_q  <= dphi;
    end else begin
      phase_q <= add_rc(phase_q, dphi_q);
      dphi_q  <= add_rc(dphi_q, ddphi_q);
    end
  end

  rim_cg u_rate_cg (
    .clk_i     (clk),
    .rst_ni    (rst_n),
    .en_i      (load),
    .test_en_i (scan_en),
    .gclk_o    (rate_gclk)
  );

  always_ff @(posedge rate_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ddphi_q <= '0;
    end else begin
      ddphi_q <= ddphi;
    end
  end

  assign phase = phase_q[31:16];

endmodule

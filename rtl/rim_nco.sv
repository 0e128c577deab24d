// Quadratic phase accumulator of the refined chirp, phase valid one cycle after load or step (specification: Estimation, Synthesis and fit).
module rim_nco
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [31:0] phi,
  input  logic [31:0] dphi,
  input  logic [31:0] ddphi,
  input  logic        step,

  output logic [15:0] phase
);

  // PHASE STATE
  // phase_q holds phi + 2^15, so that the rounded phase is its upper half.
  logic [31:0] phase_q;
  logic [31:0] dphi_q;
  logic [31:0] ddphi_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      dphi_q  <= '0;
      ddphi_q <= '0;
    end else if (load) begin
      phase_q <= phi + 32'h0000_8000;
      dphi_q  <= dphi;
      ddphi_q <= ddphi;
    end else if (step) begin
      phase_q <= phase_q + dphi_q;
      dphi_q  <= dphi_q + ddphi_q;
    end
  end

  assign phase = phase_q[31:16];

endmodule

// Clock gate around the kit's latch-based gate, GCLK follows CLK with no added cycle (specification, Test).
module rim_cg (
  input  logic clk_i,
  input  logic rst_ni,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  // The gate opens while its domain is in reset, so that every register
  // behind it sees clock edges during reset and leaves reset in a known
  // state, also when reset was never released from an unknown start.
  logic gate;

  assign gate = en_i | ~rst_ni;

  sg13g2_slgcp_1 u_cell (
    .GATE (gate),
    .SCE  (test_en_i),
    .CLK  (clk_i),
    .GCLK (gclk_o)
  );

endmodule

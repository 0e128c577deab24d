// Simulation model of the kit clock gate sg13g2_slgcp_1 for simulators that cannot read the kit model.
`timescale 1ns/1ps
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  // LATCH, OPEN WHILE CLK IS LOW
  /* verilator lint_off LATCH */
  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

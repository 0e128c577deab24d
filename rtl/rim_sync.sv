// Two-flop synchroniser, output two destination clock edges after the input (specification, Register ring).
module rim_sync #(
  parameter logic RST_VAL = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // First stage feeds only the second: the crossing check requires it.
  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= {2{RST_VAL}};
    end else begin
      sync_q[0] <= d;
      sync_q[1] <= sync_q[0];
    end
  end

  assign q = sync_q[1];

endmodule

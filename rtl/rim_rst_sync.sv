// Reset synchroniser, asynchronous assertion and release after the second clock edge, bypassed in test mode (specification, Reset).
module rim_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q[0] <= 1'b1;
      sync_q[1] <= sync_q[0];
    end
  end

  // BYPASS
  always_comb begin
    rst_sync_n = sync_q[1];
    if (test_mode) begin
      rst_sync_n = rst_n;
    end
  end

endmodule

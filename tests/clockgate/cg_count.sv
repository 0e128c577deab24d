// Enable activity of one clock gate: clock edges out of reset and those with the enable high.
module cg_count (
  input logic clk,
  input logic rst_n,
  input logic en
);

  longint unsigned edges   = 0;
  longint unsigned enabled = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      edges++;
      if (en) enabled++;
    end
  end

  final $display("CG %m %0d %0d", edges, enabled);

endmodule

bind rim_cg cg_count u_count (
  .clk   (clk_i),
  .rst_n (rst_ni),
  .en    (en_i)
);

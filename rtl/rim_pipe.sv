// Register pipeline of STAGES stages for the long passes along the strip; latency STAGES cycles (microarchitecture, Conventions).
module rim_pipe #(
  parameter int unsigned      WIDTH  = 1,
  parameter int unsigned      STAGES = 1,
  parameter logic [WIDTH-1:0] VALID  = '0,  // bits that open the data gate
  parameter logic [WIDTH-1:0] DATA   = '0   // bits that load only with a valid
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // FREE-RUNNING BITS
  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q[0] <= d & ~DATA;
      for (int unsigned i = 1; i < STAGES; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  // GATED DATA BITS
  // Each stage keeps the data of the last valid that passed it. The bits
  // outside DATA here, and those in DATA in stage_q, are constant zero and
  // are removed in synthesis.
  logic [STAGES:0][WIDTH-1:0] data;

  assign data[0] = d & DATA;

  if (DATA != '0) begin : g_gated
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
      logic             data_en;
      logic             data_gclk;
      logic [WIDTH-1:0] data_q;

      if (i == 0) begin : g_first
        assign data_en = |(d & VALID);
      end else begin : g_next
        assign data_en = |(stage_q[i-1] & VALID);
      end

      rim_cg u_data_cg (
        .clk_i     (clk),
        .rst_ni    (rst_n),
        .en_i      (data_en),
        .test_en_i (scan_en),
        .gclk_o    (data_gclk)
      );

      always_ff @(posedge data_gclk or negedge rst_n) begin
        if (!rst_n) begin
          data_q <= '0;
        end else begin
          data_q <= data[i];
        end
      end

      assign data[i+1] = data_q;
    end
  end else begin : g_free
    assign data[STAGES:1] = '0;
  end

  assign q = stage_q[STAGES-1] | data[STAGES];

endmodule

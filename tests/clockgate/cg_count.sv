// Enable activity of one clock gate or ungated register: clock edges out of reset and those with the enable high.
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

// CLOCK GATES
bind rim_cg cg_count u_count (
  .clk   (clk_i),
  .rst_n (rst_ni),
  .en    (en_i)
);

// UNGATED REGISTERS
// Instances are named u_en_ and the signal, as tests/clockgate/ungated.csv refers to them.
bind rim cg_count u_en_req_vld0 (.clk(clk), .rst_n(core_rst_n), .en(req_eng[0].vld));
bind rim cg_count u_en_req_vld1 (.clk(clk), .rst_n(core_rst_n), .en(req_eng[1].vld));
bind rim cg_count u_en_rsp_vld0 (.clk(clk), .rst_n(core_rst_n), .en(rsp_raw[0].rsp_vld));
bind rim cg_count u_en_rsp_vld1 (.clk(clk), .rst_n(core_rst_n), .en(rsp_raw[1].rsp_vld));

bind rim_cordic cg_count u_en_in_vld (.clk(clk), .rst_n(rst_n), .en(in_vld));

bind rim_cmac cg_count u_en_op_vld_in_q (.clk(clk), .rst_n(rst_n), .en(op_vld_in_q));

bind rim_dechirp cg_count u_en_ph_vld_q (.clk(clk), .rst_n(rst_n), .en(ph_vld_q));

bind rim_fft cg_count u_en_iss_q (.clk(clk), .rst_n(rst_n), .en(iss_q));

bind rim_newton cg_count u_en_run_q (.clk(clk), .rst_n(rst_n), .en(run_q));

bind rim_seq cg_count u_en_inc (.clk(clk), .rst_n(rst_n), .en(|inc_q));

bind rim_ring cg_count u_en_ring_in_vld (.clk(ring_clk), .rst_n(ring_rst_n), .en(ring_in_vld));

bind rim_rawport cg_count u_en_smp_vld (.clk(clk), .rst_n(rst_n), .en(smp_vld));
bind rim_rawport cg_count u_en_drain (.clk(clk), .rst_n(rst_n), .en(drn_tag_q[RAW_RD_LAT-1]));
bind rim_sram_raw cg_count u_en_req (.clk(clk), .rst_n(rst_n), .en(req));

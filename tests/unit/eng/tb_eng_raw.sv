// Stand-in raw port engine interface: two 512x64 sets, 8-entry request queue, eng_req_rdy registered, stalls of up to 8 busy cycles per 23.

module tb_eng_raw
  import rim_pkg::*;
#(
  parameter string NAME = "west"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,       // 0 none, 1 random 8 of 23 and random rdy, 2 one burst of 8, 3 drain 4 + fill 4
  input  logic        new_job,    // pick new stall phases
  input  logic        req_vld,
  input  logic        req_we,
  input  logic        req_set,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_wdat,
  output logic        req_rdy,
  output logic        rsp_vld,
  output logic [63:0] rsp_dat,
  output logic        busy,
  output int unsigned errors,
  output int unsigned pending,    // requests queued or responses not yet sent
  output int unsigned writes_done
);

  localparam int unsigned QUEUE   = 8;
  localparam int unsigned FREE_HI = 5;   // eng_req_rdy high while at least 5 entries are free
  localparam int unsigned ALLOW   = 4;   // requests allowed after the last rdy high cycle
  localparam int unsigned PERIOD  = 23;  // one sample period

  logic [63:0] mem [1024];
  logic [74:0] queue [$];
  int unsigned rsp_due [$];
  logic [63:0] rsp_word [$];
  logic [ALLOW-1:0] rdy_hist;
  logic [PERIOD-1:0] stall_mask;
  int unsigned phase_a;
  int unsigned phase_b;
  int unsigned slot;
  int unsigned cycle;
  int unsigned last_due;
  int unsigned rsp_lat;   // grant to the response register, RAW_RD_LAT unless +raw_lat=N

  initial begin
    if (!$value$plusargs("raw_lat=%d", rsp_lat)) rsp_lat = RAW_RD_LAT;
  end

  function automatic logic [PERIOD-1:0] make_mask(input logic [1:0] m, input int unsigned a, input int unsigned b);
    logic [PERIOD-1:0] mask;
    int unsigned placed;
    int unsigned pos;
    mask = '0;
    unique case (m)
      2'd1: begin
        placed = 0;
        while (placed < 8) begin
          pos = $urandom_range(PERIOD - 1);
          if (!mask[pos]) begin
            mask[pos] = 1'b1;
            placed++;
          end
        end
      end
      2'd2: begin
        for (int i = 0; i < 8; i++) mask[(a + i) % PERIOD] = 1'b1;
      end
      2'd3: begin
        for (int i = 0; i < 4; i++) mask[(a + i) % PERIOD] = 1'b1;
        for (int i = 0; i < 4; i++) mask[(a + b + 4 + i) % PERIOD] = 1'b1;
      end
      default: mask = '0;
    endcase
    return mask;
  endfunction

  assign pending = queue.size() + rsp_due.size();

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_rdy     <= 1'b0;
      rsp_vld     <= 1'b0;
      rsp_dat     <= '0;
      busy        <= 1'b0;
      errors      <= 0;
      writes_done <= 0;
      rdy_hist    <= '0;
      slot        <= 0;
      cycle       <= 0;
      last_due    <= 0;
      phase_a     <= 0;
      phase_b     <= 0;
      stall_mask  <= '0;
      queue.delete();
      rsp_due.delete();
      rsp_word.delete();
    end else begin
      cycle <= cycle + 1;

      if (new_job) begin
        phase_a <= $urandom_range(PERIOD - 1);
        phase_b <= $urandom_range(PERIOD - 9);
      end

      // stall pattern, one mask per sample period
      slot <= (slot == PERIOD - 1) ? 0 : slot + 1;
      if (slot == PERIOD - 1) begin
        stall_mask <= make_mask(mode, phase_a, phase_b);
      end

      // perform the oldest request in a free cycle
      if (queue.size() != 0 && !stall_mask[slot]) begin
        logic [74:0] head;
        int unsigned due;
        head = queue.pop_front();
        if (head[74]) begin
          mem[head[73:64]] <= head[63:0];
          writes_done <= writes_done + 1;
        end else begin
          due = cycle + rsp_lat + ((mode == 2'd1 || mode == 2'd3) ? $urandom_range(3) : 0);
          if (due <= last_due) due = last_due + 1;
          last_due <= due;
          rsp_due.push_back(due);
          rsp_word.push_back(mem[head[73:64]]);
        end
      end

      // new request, checked against the allowance
      if (req_vld) begin
        if (rdy_hist == '0) begin
          $error("%s raw port: request at cycle %0d more than %0d cycles after eng_req_rdy was high", NAME, cycle, ALLOW);
          errors <= errors + 1;
        end
        if (queue.size() >= QUEUE) begin
          $error("%s raw port: request queue overflow at cycle %0d", NAME, cycle);
          errors <= errors + 1;
        end else begin
          queue.push_back({req_we, req_set, req_addr, req_wdat});
        end
      end

      // in-order responses
      rsp_vld <= 1'b0;
      if (rsp_due.size() != 0 && rsp_due[0] <= cycle) begin
        void'(rsp_due.pop_front());
        rsp_vld <= 1'b1;
        rsp_dat <= rsp_word.pop_front();
      end

      // random mode also drops eng_req_rdy at random, which a raw port may do
      req_rdy  <= ((QUEUE - queue.size()) >= FREE_HI) && !(mode == 2'd1 && $urandom_range(3) == 0);
      rdy_hist <= {rdy_hist[ALLOW-2:0], req_rdy};
      busy     <= (queue.size() != 0) || req_vld;
    end
  end

endmodule

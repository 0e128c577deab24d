# Stream units bench (rim_seq, rim_rawport, rim_envdet, rim_sram_raw): make [BUILD=dir] [SEED=n] [RTL=dir]
ROOT  := $(abspath ../../..)
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/stream
SEED  ?= 1
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SRC := $(RTL)/rim_pkg.sv $(RTL)/rim_cg.sv $(ROOT)/tests/models/sg13g2_slgcp_1.v \
       $(KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
       $(RTL)/rim_sram_raw.sv $(RTL)/rim_envdet.sv $(RTL)/rim_rawport.sv $(RTL)/rim_seq.sv

VFLAGS := --binary --timing --assert --timescale 1ns/1ps -j 2 +define+FUNCTIONAL \
          -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tb_rim_stream

# Two builds: four lanes, and two lanes with the longer W_MAX.
.PHONY: run lint stat clean

run: lint $(BUILD)/l4/Vtb_rim_stream $(BUILD)/l2/Vtb_rim_stream
	python3 gen_stream.py $(BUILD)/v4_idle --lanes 4 --seed $(SEED) --engine idle
	python3 gen_stream.py $(BUILD)/v4_rw --lanes 4 --seed $(SEED) --engine rw
	python3 gen_stream.py $(BUILD)/v2_rw --lanes 2 --seed $(SEED) --engine rw
	($(BUILD)/l4/Vtb_rim_stream +dir=$(BUILD)/v4_idle || echo "BENCH FAIL: stopped") | tee $(BUILD)/bench_l4_idle.log
	($(BUILD)/l4/Vtb_rim_stream +dir=$(BUILD)/v4_rw +eng_rw || echo "BENCH FAIL: stopped") | tee $(BUILD)/bench_l4_rw.log
	($(BUILD)/l2/Vtb_rim_stream +dir=$(BUILD)/v2_rw +eng_rw || echo "BENCH FAIL: stopped") | tee $(BUILD)/bench_l2_rw.log
	grep -q "^BENCH PASS" $(BUILD)/bench_l4_idle.log
	grep -q "^BENCH PASS" $(BUILD)/bench_l4_rw.log
	grep -q "^BENCH PASS" $(BUILD)/bench_l2_rw.log

$(BUILD)/l4/Vtb_rim_stream: $(SRC) tb_rim_stream.sv
	mkdir -p $(BUILD)/l4
	verilator $(VFLAGS) --Mdir $(BUILD)/l4 $(SRC) tb_rim_stream.sv

$(BUILD)/l2/Vtb_rim_stream: $(SRC) tb_rim_stream.sv
	mkdir -p $(BUILD)/l2
	verilator $(VFLAGS) +define+RIM_LANES_2 --Mdir $(BUILD)/l2 $(SRC) tb_rim_stream.sv

lint:
	for top in rim_rawport rim_seq; do \
	  verilator --lint-only -Wall -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
	    -Wno-UNUSEDSIGNAL +define+FUNCTIONAL --top-module $$top $(SRC) || exit 1; \
	done

# Generic cell counts per module, macros and the clock gate cell as black boxes.
stat:
	mkdir -p $(BUILD)
	printf '(* blackbox *) module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR, input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, A_BIST_BM); endmodule\n(* blackbox *) module sg13g2_slgcp_1 (output GCLK, input GATE, SCE, CLK); endmodule\n' > $(BUILD)/blackbox.sv
	for top in rim_sram_raw rim_envdet rim_rawport rim_seq; do \
	  yosys -q -l $(BUILD)/stat_$$top.log -p "read_slang $(BUILD)/blackbox.sv $(RTL)/rim_pkg.sv $(RTL)/rim_cg.sv $(RTL)/rim_sram_raw.sv $(RTL)/rim_envdet.sv $(RTL)/rim_rawport.sv $(RTL)/rim_seq.sv --top $$top; synth -flatten -top $$top; tee -o $(BUILD)/stat_$$top.txt stat" || exit 1; \
	  echo "$$top: $$(grep -m1 -E '^ +[0-9]+ cells$$' $(BUILD)/stat_$$top.txt)"; \
	done

clean:
	rm -rf $(BUILD)

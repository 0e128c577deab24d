ROOT  := $(abspath ../../..)
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/cmac
SEED  ?= 1

VFLAGS := --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_rim_cmac --Mdir $(BUILD)/obj

.PHONY: run bench lint clean

run: lint bench

bench: $(BUILD)/obj/Vtb_rim_cmac
	python3 cmac_ref.py $(BUILD) $(SEED)
	$(BUILD)/obj/Vtb_rim_cmac +dir=$(BUILD) > $(BUILD)/bench.log 2>&1 || true
	grep -q "^BENCH" $(BUILD)/bench.log || echo "BENCH FAIL (simulation stopped)" >> $(BUILD)/bench.log
	cat $(BUILD)/bench.log
	grep -q "^BENCH PASS" $(BUILD)/bench.log

$(BUILD)/obj/Vtb_rim_cmac: $(RTL)/rim_pkg.sv $(RTL)/rim_cg.sv $(RTL)/rim_cmac.sv $(ROOT)/tests/models/sg13g2_slgcp_1.v tb_rim_cmac.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) $^

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module rim_cmac $(RTL)/rim_pkg.sv $(RTL)/rim_cg.sv $(RTL)/rim_cmac.sv \
	  $(ROOT)/tests/models/sg13g2_slgcp_1.v

clean:
	rm -rf $(BUILD)

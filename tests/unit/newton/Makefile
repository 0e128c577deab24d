ROOT  := $(abspath ../../..)
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/newton
SEED  ?= 1
CG    := $(RTL)/rim_cg.sv $(ROOT)/tests/models/sg13g2_slgcp_1.v

VFLAGS := --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_rim_newton --Mdir $(BUILD)/obj

.PHONY: run bench lint clean

run: lint bench

bench: $(BUILD)/obj/Vtb_rim_newton
	python3 newton_ref.py $(BUILD) $(SEED)
	$(BUILD)/obj/Vtb_rim_newton +dir=$(BUILD) > $(BUILD)/bench.log 2>&1 || true
	grep -q "^BENCH" $(BUILD)/bench.log || echo "BENCH FAIL (simulation stopped)" >> $(BUILD)/bench.log
	cat $(BUILD)/bench.log
	grep -q "^BENCH PASS" $(BUILD)/bench.log

$(BUILD)/obj/Vtb_rim_newton: $(RTL)/rim_pkg.sv $(RTL)/rim_newton.sv $(RTL)/rim_nco.sv $(CG) tb_rim_newton.sv
	mkdir -p $(BUILD)
	verilator $(VFLAGS) $^

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module rim_newton $(RTL)/rim_pkg.sv $(RTL)/rim_newton.sv $(CG)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --timescale 1ns/1ps --top-module rim_nco $(RTL)/rim_pkg.sv $(RTL)/rim_nco.sv $(CG)

clean:
	rm -rf $(BUILD)

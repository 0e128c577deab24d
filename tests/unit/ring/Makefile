RTL    := ../../../rtl
KIT_V  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BUILD  ?= ../../../build/unit/ring
BIN    := $(BUILD)/obj/tb_rim_ring

SRCS := $(RTL)/rim_pkg.sv $(RTL)/rim_sync.sv $(RTL)/rim_rst_sync.sv \
        $(RTL)/rim_cg.sv $(RTL)/rim_ring.sv tb_rim_ring.sv
KIT  := $(KIT_V)/sg13g2_udp.v $(KIT_V)/sg13g2_stdcell.v

# seed and core clock period in ps: five runs at 115 MHz, and two with the
# core at 20 MHz and 50 MHz so that back-to-back APPLYs meet in flight
RUNS := 1:8695 2:8695 3:8695 4:8695 5:8695 6:50000 7:20000

VFLAGS := --binary --timing -j 2 --timescale 1ns/1ps --top-module tb_rim_ring \
          -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --sched-zero-delay

.PHONY: all run clean
all: run

$(BIN): $(SRCS)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD)/obj -o tb_rim_ring $(SRCS) $(KIT) > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

run: $(BIN)
	@status=0; for r in $(RUNS); do \
	  seed=$${r%%:*}; core=$${r##*:}; \
	  $(BIN) +seed=$$seed +core_ps=$$core > $(BUILD)/run_$$seed.log 2>&1; \
	  grep -E "^(RUN|COUNTS|MISMATCH|BENCH)" $(BUILD)/run_$$seed.log; \
	  grep -q "^BENCH PASS" $(BUILD)/run_$$seed.log || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)

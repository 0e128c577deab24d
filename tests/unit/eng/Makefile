# rim_eng unit bench: make [BUILD=dir] [SEED=n] [RTL=dir] [LANES=4|2]
ROOT   := $(abspath ../../..)
RTL    ?= $(ROOT)/rtl
BUILD  ?= $(ROOT)/build/unit/eng
SEED   ?= 1
LANES  ?= 4

OBJ    := $(BUILD)/obj$(LANES)
DEFS   := $(if $(filter 2,$(LANES)),+define+RIM_LANES_2,)
RTL_F  := $(RTL)/rim_pkg.sv $(RTL)/rim_cg.sv $(RTL)/rim_eng.sv
TB_F   := $(ROOT)/tests/models/sg13g2_slgcp_1.v tb_eng_raw.sv tb_eng_dechirp.sv tb_eng_fft.sv \
          tb_eng_cordic.sv tb_eng_newton.sv tb_eng_nco.sv tb_eng_cmac.sv tb_rim_eng.sv
VFLAGS := --binary --timing --timescale 1ns/1ps -j 2 --assert -Wno-fatal -Wno-TIMESCALEMOD \
          --top-module tb_rim_eng --Mdir $(OBJ) $(DEFS)

.PHONY: run lint clean

run: lint $(OBJ)/Vtb_rim_eng
	mkdir -p $(BUILD)/vec
	python3 gen_eng.py $(BUILD)/vec $(SEED)
	$(OBJ)/Vtb_rim_eng +dir=$(BUILD)/vec +verilator+seed+$(SEED) +verilator+error+limit+100000 | tee $(BUILD)/bench$(LANES).log
	grep -q "^BENCH PASS" $(BUILD)/bench$(LANES).log

$(OBJ)/Vtb_rim_eng: $(RTL_F) $(TB_F)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) $(RTL_F) $(TB_F)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD --timescale 1ns/1ps $(DEFS) --top-module rim_eng \
	  $(RTL_F) $(ROOT)/tests/models/sg13g2_slgcp_1.v

clean:
	rm -rf $(BUILD)

RTL    ?= ../../../rtl
BUILD  ?= ../../../build/unit/fft
SEED   ?= 1
CASES  ?= 24
KIT    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL_SRC = $(RTL)/rim_pkg.sv $(RTL)/rim_cg.sv $(RTL)/rim_sram_bank.sv $(RTL)/rim_fft_twiddle.sv \
          $(RTL)/rim_fft_bfly.sv $(RTL)/rim_fft_peak.sv $(RTL)/rim_fft.sv $(RTL)/rim_dechirp.sv
KIT_SRC = $(KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          ../../models/sg13g2_slgcp_1.v

# The bench itself is built without lint warnings; make lint holds the RTL to -Wall.
# An RTL assertion stops the simulation before the bench prints its verdict.
VFLAGS  = --binary --timing --timescale 1ns/1ps -j 2 -Wno-lint -Wno-style --assert +define+FUNCTIONAL \
          --top-module tb_fft kit_waiver.vlt
# Unused package constants, the open B_DOUT pin of the banks and the cell model's timescale are expected.
LFLAGS  = --lint-only --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD +define+FUNCTIONAL kit_waiver.vlt

.PHONY: all run run2 vectors lint clean

all: run run2

vectors: $(BUILD)/cases.hex

$(BUILD)/cases.hex: gen_vectors.py
	mkdir -p $(BUILD)
	python3 gen_vectors.py --out $(BUILD) --seed $(SEED) --cases $(CASES)

$(BUILD)/lanes4/Vtb_fft: $(RTL_SRC) tb_fft.sv kit_waiver.vlt
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --Mdir $(BUILD)/lanes4 $(RTL_SRC) $(KIT_SRC) tb_fft.sv

$(BUILD)/lanes2/Vtb_fft: $(RTL_SRC) tb_fft.sv kit_waiver.vlt
	mkdir -p $(BUILD)
	verilator $(VFLAGS) +define+RIM_LANES_2 --Mdir $(BUILD)/lanes2 $(RTL_SRC) $(KIT_SRC) tb_fft.sv

run: $(BUILD)/lanes4/Vtb_fft $(BUILD)/cases.hex
	$(BUILD)/lanes4/Vtb_fft +cases=$(BUILD)/cases.hex | tee $(BUILD)/lanes4.log
	@grep -q "^BENCH" $(BUILD)/lanes4.log || echo "BENCH FAIL (simulation stopped by an assertion)" | tee -a $(BUILD)/lanes4.log
	@grep -q "^BENCH PASS" $(BUILD)/lanes4.log

run2: $(BUILD)/lanes2/Vtb_fft $(BUILD)/cases.hex
	$(BUILD)/lanes2/Vtb_fft +cases=$(BUILD)/cases.hex | tee $(BUILD)/lanes2.log
	@grep -q "^BENCH" $(BUILD)/lanes2.log || echo "BENCH FAIL (simulation stopped by an assertion)" | tee -a $(BUILD)/lanes2.log
	@grep -q "^BENCH PASS" $(BUILD)/lanes2.log

lint:
	verilator $(LFLAGS) --top-module rim_dechirp $(RTL)/rim_pkg.sv $(RTL)/rim_cg.sv ../../models/sg13g2_slgcp_1.v $(RTL)/rim_dechirp.sv
	verilator $(LFLAGS) +define+RIM_LANES_2 --top-module rim_dechirp $(RTL)/rim_pkg.sv $(RTL)/rim_cg.sv ../../models/sg13g2_slgcp_1.v $(RTL)/rim_dechirp.sv
	verilator $(LFLAGS) --top-module rim_fft $(RTL_SRC) $(KIT_SRC)
	verilator $(LFLAGS) +define+RIM_LANES_2 --top-module rim_fft $(RTL_SRC) $(KIT_SRC)

clean:
	rm -rf $(BUILD)/lanes4 $(BUILD)/lanes2 $(BUILD)/cases.hex $(BUILD)/cases.txt $(BUILD)/lanes4.log $(BUILD)/lanes2.log

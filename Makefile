# Potomac-RIM build: model, vectors, bench, flow stages, sign-off and hand-off views.

PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/rim.toml

.PHONY: all ci model-test vectors vectors-check bench function lanes2 mutants xcheck early signoff antenna-strict clean

all: bench

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q tests/model

vectors:
	$(PYTHON) model/gen_vectors.py tb/vectors

vectors-check: vectors
	git diff --exit-code --stat -- tb/vectors

# SIGN-OFF GROUPS WHILE WORKING
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# two-lane build against the model's two-lane vectors (design review DR-2)
lanes2:
	bash tests/lanes2/run.sh

# four-state reset check on Icarus (tb/rim_xcheck_tb.sv)
xcheck:
	bash tb/run_xcheck.sh

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

# function checks that CI holds at every landing
function:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants -j 4 --out build/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_ODB)

signoff:
	$(SIGNOFF) run $(CONFIG)

# LANDING CHECK
# CI has the placed database only: the scan flush runs on it
ci: model-test vectors-check bench function lanes2 xcheck place floorplan-check early
	$(MAKE) scan-flush SCAN_ODB=$(FLOW_PLACED_ODB)

include flow/flow.mk

# STRICT ANTENNA CHECK
# The kit's antenna deck, counting a diode only where it is already joined
antenna-strict: $(FLOW_RESULTS)/6_final.gds
	bash flow/antenna_strict.sh $< build/antenna

# SCAN FLUSH
# Shift a pattern through every chain of a gate netlist and compare
# (tests/scan); SCAN_ODB=DB writes the netlist from a database first
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_REPORT  ?= $(FLOW_WORK)/reports/ihp-sg13g2/rim/base/scan_chains.rpt
SCAN_BUILD   ?= build/scan
SCAN_ODB     ?=
SCAN_ENV = SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_BUILD=$(SCAN_BUILD) SCAN_ODB=$(SCAN_ODB)

.PHONY: scan-flush scan-flush-selftest
scan-flush:
	$(SCAN_ENV) bash tests/scan/run.sh

# the same on a copy with one chain cut, which must fail
scan-flush-selftest:
	$(SCAN_ENV) bash tests/scan/run.sh --selftest

# Potomac-RIM build: model, vectors, bench, flow stages, sign-off and hand-off views.

PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/rim.toml

.PHONY: all ci model-test vectors vectors-check bench function lanes2 mutants early signoff handoff clean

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
ci: model-test vectors-check bench function lanes2 place floorplan-check early

include flow/flow.mk

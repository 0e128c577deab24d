# LAYOUT MEASUREMENTS
# make measure: flow/measure.tcl on MEASURE_ODB (default the final database),
# one OpenROAD session for each mode and corner, reports in MEASURE_DIR as
# MODE_CORNER.rpt and logs as measure_MODE_CORNER.log. make measure-MODE-CORNER
# runs one session. Included by flow/flow.mk, whose FLOW_ROOT, FLOW_WORK,
# FLOW_RESULTS and ORFS it uses.
MEASURE_ODB     ?= $(FLOW_RESULTS)/6_final.odb
MEASURE_DIR      = $(FLOW_WORK)/reports/ihp-sg13g2/rim/base/measure
# The sign-off modes of flow/rim.sdc and the corners of flow/config.mk
MEASURE_MODES    = func shift
MEASURE_CORNERS  = slow fast
MEASURE_SESSIONS = $(foreach m,$(MEASURE_MODES),$(foreach c,$(MEASURE_CORNERS),$(m)-$(c)))

# One session, $(1) mode and $(2) corner. The script loads that corner alone,
# so CORNERS stays as config.mk has it.
measure_run = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/measure.tcl \
  RUN_LOG_NAME_STEM=measure_$(1)_$(2) MEASURE_ODB=$(abspath $(MEASURE_ODB)) \
  MEASURE_DIR=$(MEASURE_DIR) SIGNOFF_MODE=$(1) MEASURE_CORNER=$(2) \
  $(if $(MEASURE_SPEF_DIR),MEASURE_SPEF_DIR=$(abspath $(MEASURE_SPEF_DIR)))

# The database is checked, not made: measuring never reruns a stage
measure_check = test -f $(MEASURE_ODB) || { echo "measure: no database $(MEASURE_ODB)" >&2; exit 1; }

.PHONY: measure $(addprefix measure-,$(MEASURE_SESSIONS))
# One session after another under make -j too (.WAIT, GNU make 4.4), each on
# the two threads that the script sets
measure: $(patsubst %,measure-% .WAIT,$(MEASURE_SESSIONS))

$(addprefix measure-,$(MEASURE_SESSIONS)): measure-%:
	@$(measure_check)
	$(call measure_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# BEFORE GLOBAL ROUTING
# Repairs that the stock flow leaves out, then legalisation and supplies for
# the new cells. Hooks are sourced inside a procedure: shared names use '::'.
source $::env(RIM_ROOT)/flow/electrical.tcl
source $::env(RIM_ROOT)/flow/sram_antenna.tcl

rim_repair_electrical
rim_sram_diodes
detailed_placement
check_placement -verbose
global_connect
# The diodes' connections leave nets marked for new parasitics, and the flow's
# repair_design after global routing stops on that (EST-0104): estimate again
estimate_parasitics -placement

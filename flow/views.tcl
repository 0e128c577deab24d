# HAND-OFF VIEWS
# Timing model of the routed block for one corner, in a session of its own:
# with several corners loaded, a fast view takes the slow corner's
# clock-to-output and hides hold misses at the SoC level (sign-off tool's
# closing notes). The slow session also writes the LEF abstract.
# Environment: VIEWS_ODB, VIEWS_CORNER, VIEWS_DIR, RIM_SDC, VIEWS_SPEF_DIR
# (sign-off's parasitics folder, CORNER.spef; else the flow's 6_final.spef).
set_thread_count 2

proc rim_views {} {
  set corner $::env(VIEWS_CORNER)
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $::env(VIEWS_ODB)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(RIM_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set spef [file rootname $::env(VIEWS_ODB)].spef
  if {[info exists ::env(VIEWS_SPEF_DIR)] && $::env(VIEWS_SPEF_DIR) ne ""} {
    set spef $::env(VIEWS_SPEF_DIR)/$corner.spef
  }
  if {![file exists $spef]} {
    error "views: no $spef"
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
  # The model counts the clock ports' driving cell into every arc: ideal
  # drive on the clocks, and no source latency
  set_drive 0 [get_ports {clk ring_clk}]
  set_clock_latency -source 0 [all_clocks]
  file mkdir $::env(VIEWS_DIR)
  write_timing_model -scene $corner $::env(VIEWS_DIR)/rim_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/rim.lef
  }
  puts "views: $corner written from $spef"
}

rim_views

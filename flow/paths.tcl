# WORST PATH OF EACH CLASS
# Setup slack of the worst path of each class on a placed or later database
# (RIM_PATHS_ODB, default 3_place.odb), with the flow's SDC; one line a class.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set rim_odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(RIM_PATHS_ODB)]} {
  set rim_odb $::env(RIM_PATHS_ODB)
}
read_db $rim_odb
# Ideal clocks before the tree, propagated after it
if {[file tail $rim_odb] eq "3_place.odb"} {
  read_sdc $::env(RESULTS_DIR)/3_place.sdc
} else {
  set ::clock_tree_built 1
  source $::env(RIM_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Register data pins of the units named, so that reset recovery checks stay out
proc rim_cells {pattern} {
  set pins {}
  foreach p $pattern {
    foreach pin [get_pins -quiet $p/*/D] { lappend pins $pin }
    foreach pin [get_pins -quiet $p/*/*/D] { lappend pins $pin }
  }
  return $pins
}

proc rim_worst {name args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths] == 0} {
    puts [format "%-28s no path" $name]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-28s %8.3f ns  to %s" $name [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

set rim_macros [get_cells -quiet {u_west/u_raw_a/u_mem u_west/u_raw_b/u_mem u_east/u_raw_a/u_mem u_east/u_raw_b/u_mem}]
set rim_banks [get_cells -quiet {u_fft/u_bank0/u_mem u_fft/u_bank1/u_mem u_fft/u_bank2/u_mem u_fft/u_bank3/u_mem}]

rim_worst "raw SRAM read" -from $rim_macros
rim_worst "bank SRAM read" -from $rim_banks
rim_worst "raw SRAM inputs" -to $rim_macros
rim_worst "bank SRAM inputs" -to $rim_banks
rim_worst "passes to raw ports" -from [get_cells -quiet g_pass*/*]
rim_worst "butterflies" -to [rim_cells {u_fft/g_bfly[0].u_bfly u_fft/g_bfly[1].u_bfly}]
rim_worst "FFT permutation, peak" -to [rim_cells {u_fft/u_peak u_fft}]
rim_worst "dechirp" -to [rim_cells u_dechirp]
rim_worst "CORDIC" -to [rim_cells u_cordic]
rim_worst "Newton" -to [rim_cells u_newton]
rim_worst "CMAC" -to [rim_cells u_cmac]
rim_worst "engine sequencer" -to [rim_cells u_eng]
rim_worst "sequencer" -to [rim_cells u_seq]
rim_worst "raw ports" -to [rim_cells {u_west u_east}]
rim_worst "sample inputs" -from [get_ports {smp_vld smp_dat[*]}]
rim_worst "residual outputs" -to [get_ports {res_vld res_dat[*]}]
rim_worst "ring ports" -from [get_ports {ring_in_*}]

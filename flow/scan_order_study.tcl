set_thread_count 2

# LOAD
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STUDY_ODB)
set ::clock_tree_built 1
source $::env(RIM_ROOT)/flow/rim.sdc
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend sram_clocks [get_pins [$inst getName]/$pin]
    }
  }
}
set_clock_uncertainty -setup 0.26 $sram_clocks
set_clock_uncertainty -hold [expr {0.05 + $::env(RIM_SRAM_HOLD_MARGIN)}] $sram_clocks
source $::env(PLATFORM_DIR)/setRC.tcl

# HOLD CELLS
proc hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate4sd3_* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set names [hold_cells]
puts "STUDY hold cells in the database [llength $names]"
if {[llength $names] == 0} {
  error "study: no hold cell in $::env(STUDY_ODB)"
}
remove_buffers {*}$names
set kept [llength [hold_cells]]
puts "STUDY hold cells left by remove_buffers $kept"

# Hops whose fast-corner hold slack at SCD is under the repair margin, and
# their Manhattan length between cell origins
proc scan_hops {tag} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set margin $::env(HOLD_SLACK_MARGIN)
  set hops 0
  set short 0
  set deficit 0.0
  set length 0.0
  foreach line [split [string trim [exec cat $::env(RIM_SCAN_REPORT)]] \n] {
    if {[regexp {^chain } $line]} {
      set previous ""
      continue
    }
    set name [string trim $line]
    if {$previous ne ""} {
      set slack [get_property [get_pins $name/SCD] slack_min]
      incr hops
      if {$slack < $margin} {
        incr short
        set deficit [expr {$deficit + $margin - $slack}]
      }
      lassign [[$block findInst $name] getLocation] x1 y1
      lassign [[$block findInst $previous] getLocation] x0 y0
      set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    set previous $name
  }
  puts [format "STUDY %-8s hops %d, under the hold margin %d, their shortfall %.1f ns, hop length %.0f um" \
    $tag $hops $short $deficit $length]
}

# ORDER
scan_hops placed
if {$::env(STUDY_ORDER) eq "leaf"} {
  source $::env(RIM_ROOT)/flow/scan_order.tcl
  scan_hops leaf
}

# REPAIR
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
puts "STUDY hold cells inserted [expr {[llength [hold_cells]] - $kept}]"
scan_hops repaired

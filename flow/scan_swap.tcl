# SCAN REPLACE
# Runs before the power grid: on IHP scan_replace crashes once the grid exists.
# Scan-in and scan-enable pins stay open until scan_stitch.tcl after placement.
scan_replace

# FULL SCAN
# Every register but the SRAMs must now have a scan input
set rim_flops {}
set rim_plain {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  lappend rim_flops $inst
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    lappend rim_plain [$inst getName]
  }
}
if {[llength $rim_plain]} {
  utl::error FLW 920 "scan: [llength $rim_plain] flops have no scan twin, such as [lindex $rim_plain 0]"
}

# AREA
# Standard-cell area after replacement: the figure RIM_CELL_AREA_UM2 takes at RTL freeze
set rim_area 0.0
set rim_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set rim_area [expr {$rim_area + [$master getWidth] * [$master getHeight] / double($rim_dbu * $rim_dbu)}]
  }
}
puts [format "Scan: %d scan flops; standard cells %.0f um2" [llength $rim_flops] $rim_area]

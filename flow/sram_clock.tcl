# SRAM CLOCK ARRIVAL
# The SRAM read path (6.4 ns clock to A_DOUT at slow) binds, while the macro
# inputs have ns to spare and hold there gains from an early clock. Each SRAM
# clock pin moves up its branch of the built tree to the nearest buffer whose
# output arrives RIM_SRAM_CLOCK_LEAD ns before the mean register arrival at
# slow, where that buffer drives fewer than 8 sinks. Leaf buffers left without
# a sink are removed. Sourced from flow/post_cts.tcl, after the SDC.
set lead $::env(RIM_SRAM_CLOCK_LEAD)
set block [ord::get_db_block]
set mean [mean_clock_arrival clk slow]
set target [expr {$mean - $lead}]

# Arrival at slow, timed again after each edit
set ::rim_clock_edited 0
proc rim_arrival {iterm} {
  if {$::rim_clock_edited} {
    sta::worst_slack_cmd max
    set ::rim_clock_edited 0
  }
  set pin [get_pins [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times clk slow] * 1e9}]
}

proc rim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc rim_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set moved 0
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set before [rim_arrival $iterm]
    if {$before <= $target} continue
    # Up the branch through buffers only
    set net [$iterm getNet]
    set choice NULL
    while {1} {
      set drv [rim_driver $net]
      if {$drv eq "NULL" || ![string match sg13g2_buf_* [[[$drv getInst] getMaster] getName]]} break
      set up [[$drv getInst] findITerm A]
      set upnet [$up getNet]
      if {$upnet eq "NULL"} break
      set updrv [rim_driver $upnet]
      if {$updrv eq "NULL"} break
      if {[rim_sinks $upnet] < 8} {
        set choice $upnet
        if {[rim_arrival $updrv] <= $target} break
      }
      set net $upnet
    }
    if {$choice eq "NULL"} continue
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $choice
    set ::rim_clock_edited 1
    incr moved
    # Remove the buffers that now drive nothing
    while {[rim_sinks $old] == 0} {
      set drv [rim_driver $old]
      if {$drv eq "NULL"} break
      set buf [$drv getInst]
      set upnet [[$buf findITerm A] getNet]
      odb::dbInst_destroy $buf
      odb::dbNet_destroy $old
      incr removed
      if {$upnet eq "NULL"} break
      set old $upnet
    }
    puts [format "SRAM clock %s/%s: %.3f ns before, on %s" [$inst getName] $name $before [$choice getName]]
  }
}
puts [format "SRAM clock pins moved up the tree: %d; buffers removed: %d; target %.3f ns (mean %.3f - %s)" $moved $removed $target $mean $lead]
estimate_parasitics -placement
set ::rim_clock_edited 1

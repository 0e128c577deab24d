# LOAD
# The placed database by default; RIM_CHECK_ODB names another one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set rim_odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(RIM_CHECK_ODB)]} {
  set rim_odb $::env(RIM_CHECK_ODB)
}
read_db $rim_odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(RIM_ROOT)/flow/plan.tcl
source $::env(RIM_ROOT)/flow/scan_lib.tcl

set rim_passed 0
set rim_failed 0
proc rim_check {name ok detail} {
  if {$ok} {
    incr ::rim_passed
    puts "PASS  $name: $detail"
  } else {
    incr ::rim_failed
    puts "FAIL  $name: $detail"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc rim_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_w [rim_um [$core dx]]
set core_h [rim_um [$core dy]]

# OUTLINE AND UTILISATION
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[rim_um [$master getWidth]] * [rim_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Within 1%: the outline is rounded to whole rows and sites
set planned [expr {($::env(RIM_CELL_AREA_UM2) + $macro_area) / $::env(RIM_UTILISATION)}]
set aspect [expr {$core_w / $core_h}]
rim_check outline/aspect [expr {abs($aspect - $::env(RIM_ASPECT)) < 0.01 * $::env(RIM_ASPECT)}] \
  [format "core %.2f x %.2f um, %.3f to 1 (plan %s)" $core_w $core_h $aspect $::env(RIM_ASPECT)]
rim_check outline/area [expr {abs($core_w * $core_h - $planned) < 0.01 * $planned}] \
  [format "core %.0f um2, plan %.0f um2 from %s um2 of cells" [expr {$core_w * $core_h}] $planned $::env(RIM_CELL_AREA_UM2)]

# The outline was sized at RIM_UTILISATION; placement adds tree, repair and tie
# cells. Below 3 points under, the cells are smaller than planned and the outline
# should shrink; above 10 points over, they outgrew it.
set util [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
set target $::env(RIM_UTILISATION)
rim_check utilisation [expr {$util >= $target - 0.03 && $util <= $target + 0.10}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), planned %.0f%%" \
    [expr {100 * $util}] $cell_area $macro_area [expr {100 * $target}]]

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set box_of [dict create]
set macro_boxes {}
foreach {name master column row} $::rim_macro_plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    rim_check macro/$name 0 "no instance of $master"
    continue
  }
  set box [$inst getBBox]
  dict set box_of $column$row $box
  lappend macro_boxes $name $box
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend problems "status [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend problems "off the manufacturing grid" }
  # Signal pins on the edge that faces the core's centre line, within a tenth
  # of the macro's height
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set pin_y [tcl::mathfunc::max {*}$pin_y]
  set upper [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y}]
  set facing [expr {$upper ? [$box yMin] : [$box yMax]}]
  if {abs($pin_y - $facing) > [$box getDY] / 10} { lappend problems "pins face away from the channel ([$inst getOrient])" }
  if {$row eq "top" && [$box yMax] != [$core yMax]} { lappend problems "not flush with the core's top" }
  if {$row eq "bottom" && [$box yMin] != [$core yMin]} { lappend problems "not flush with the core's bottom" }
  if {$column eq "west" && [$box xMin] != [$core xMin]} { lappend problems "not flush with the core's west edge" }
  if {$column eq "east" && [$box xMax] != [$core xMax]} { lappend problems "not flush with the core's east edge" }
  rim_check macro/$name [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems ", "] : "[$inst getOrient] at [rim_um $x] [rim_um $y], $column $row"}]
}
set block_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr block_count }
}
rim_check macro/count [expr {$block_count == [llength $::rim_macro_plan] / 4}] "$block_count macros, [expr {[llength $::rim_macro_plan] / 4}] planned"

# KEEP-OUTS
# No row and no cell within RIM_HALO of a macro
set halo [expr {int($::env(RIM_HALO) * $dbu)}]
set rows_in 0
set cells_in {}
foreach {name box} $macro_boxes {
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} { incr rows_in }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set c [$inst getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} { lappend cells_in [$inst getName] }
  }
}
rim_check keepout/rows [expr {$rows_in == 0}] "$rows_in rows within $::env(RIM_HALO) um of a macro"
rim_check keepout/cells [expr {![llength $cells_in]}] "[llength $cells_in] cells within $::env(RIM_HALO) um of a macro [lrange $cells_in 0 2]"

# PINS
set halo_um $::env(RIM_HALO)
set intervals [dict create \
  gap_west [list [dict get $box_of westtop] [dict get $box_of lefttop]] \
  gap_centre [list [dict get $box_of lefttop] [dict get $box_of righttop]] \
  gap_east [list [dict get $box_of righttop] [dict get $box_of easttop]] \
  channel [list [dict get $box_of westbottom] [dict get $box_of westtop]]]
set planned_ports {}
foreach {edge interval names} $::rim_pin_plan {
  lassign [dict get $intervals $interval] low high
  if {$interval eq "channel"} {
    set lo [$low yMax]
    set hi [$high yMin]
  } else {
    set lo [$low xMax]
    set hi [$high xMin]
  }
  set wrong {}
  foreach name $names {
    lappend planned_ports $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      north { set ok [expr {[$box yMax] == [$die yMax] && $x > $lo && $x < $hi}] }
      south { set ok [expr {[$box yMin] == [$die yMin] && $x > $lo && $x < $hi}] }
      west  { set ok [expr {[$box xMin] == [$die xMin] && $y > $lo && $y < $hi}] }
      east  { set ok [expr {[$box xMax] == [$die xMax] && $y > $lo && $y < $hi}] }
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { set ok 0 }
    if {!$ok} { lappend wrong "$name at [rim_um $x] [rim_um $y] on $layer" }
  }
  rim_check pins/$edge/$interval [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 3] ", "] : "[llength $names] ports"}]
}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $planned_ports} { lappend unplanned [$bterm getName] }
}
rim_check pins/plan [expr {![llength $unplanned]}] "[llength $unplanned] ports outside the plan [lrange $unplanned 0 3]"

# Each data port's cells (its buffer, a hold cell) within 40 um of its pin, so
# the SoC drives no block wire (flow/port_buffers.tcl)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set far {}
set worst 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set c [[$iterm getInst] getBBox]
    set d [rim_um [expr {abs(([$c xMin] + [$c xMax] - [$pin xMin] - [$pin xMax]) / 2) + abs(([$c yMin] + [$c yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
    set worst [expr {max($worst, $d)}]
    if {$d > 40} { lappend far [format "%s %.0f um" [$bterm getName] $d] }
  }
}
rim_check pins/buffers [expr {![llength $far]}] \
  [format "%d port cells over 40 um from their pin, farthest %.0f um %s" [llength $far] $worst [lrange $far 0 2]]

# LAYERS
rim_check layers/routing [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set supply_layers {}
set top2 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top2 }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
rim_check layers/supply_pins [expr {$supply_layers eq "TopMetal1"}] "supply pins on [join $supply_layers {, }]"
rim_check layers/topmetal2 [expr {$top2 == 0}] "$top2 supply shapes on TopMetal2"

# Metal5 straps join every macro's Metal4 supply pins
foreach {key box} $macro_boxes {
  set vias {VDD 0 VSS 0}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [[$sbox getBlockVia] getBottomLayer] } else { set via [$via getBottomLayer] }
        if {[$via getName] ne "Metal4"} continue
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          dict incr vias $name
        }
      }
    }
  }
  rim_check grid/$key [expr {[dict get $vias VDD] > 0 && [dict get $vias VSS] > 0}] \
    "Metal4 to Metal5 vias: VDD [dict get $vias VDD], VSS [dict get $vias VSS]"
}

# SCAN
set domain [rim_domains]
set sync_paths [rim_sync_paths]
set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[dict exists $domain $inst]} {
    lappend plain [$inst getName]
  }
}
rim_check scan/full [expr {![llength $plain]}] "[llength $scan_flops] scan flops, [llength $plain] without scan [lrange $plain 0 2]"

proc rim_is_buffer {master} {
  if {![info exists ::rim_buffer($master)]} {
    set cell [lindex [get_lib_cells -quiet $master] 0]
    set ::rim_buffer($master) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $::rim_buffer($master)
}

# Loads of a net, through any buffers the flow inserted
proc rim_loads {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] { lappend loads $bterm }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[rim_is_buffer [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set chains 0
set seen [dict create]
set lengths {}
set chain_count [expr {$::env(RIM_SCAN_CHAINS_CLK) + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expect [expr {$chain < $::env(RIM_SCAN_CHAINS_CLK) ? "clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set problem ""
  while {$problem eq ""} {
    set next {}
    set out 0
    foreach load [rim_loads $net] {
      if {[string match "*dbBTerm" $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} { set out 1 }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {$out && ![llength $next]} break
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs after [llength $members] flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} {
      set problem "[$inst getName] is in two chains"
      break
    }
    dict set seen $inst 1
    lappend members $inst
    if {[dict exists $domain $inst] && [dict get $domain $inst] ne $expect} {
      set problem "[$inst getName] is on [dict get $domain $inst]"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { set problem "[$inst getName] has no Q net" }
  }
  if {$problem eq "" && [rim_first_stage [[lindex $members end] getName] $sync_paths]} {
    set problem "ends on the synchroniser first stage [[lindex $members end] getName]"
  }
  rim_check scan/chain$chain [expr {$problem eq ""}] \
    [expr {$problem eq "" ? "[llength $members] flops on $expect, scan_in\[$chain\] to scan_out\[$chain\]" : $problem}]
  if {$problem eq ""} { incr chains }
  if {$chain < $::env(RIM_SCAN_CHAINS_CLK)} { lappend lengths [llength $members] }
}
rim_check scan/chains [expr {$chains == $chain_count && [dict size $seen] == [llength $scan_flops]}] \
  "$chains of $chain_count chains hold [dict size $seen] of [llength $scan_flops] scan flops"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
rim_check scan/balance [expr {$spread <= 1}] "clk chains of [join $lengths {, }] flops"

set enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach load [rim_loads $enable] {
  if {![string match "*dbBTerm" $load] && [[$load getMTerm] getName] eq "SCE"} { incr enabled }
}
rim_check scan/enable [expr {$enabled >= [llength $scan_flops]}] "scan_en reaches $enabled scan enables"

# VERDICT
puts "check_floorplan: $rim_passed passed, $rim_failed failed"
if {$rim_failed} {
  exit 1
}

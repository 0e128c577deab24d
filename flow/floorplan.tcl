source $::env(RIM_ROOT)/flow/plan.tcl

# MACROS
proc rim_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rim_dbu {value} {
  # Down to the manufacturing grid
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  return [expr {int(floor($value * $dbu / $grid + 1e-6)) * $grid}]
}

proc rim_macro {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "floorplan: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 911 "floorplan: $name is [[$inst getMaster] getName], not $master"
  }
  return $inst
}

# Column x of each macro and the three pin gaps, from the core and the masters
proc rim_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set lx [rim_um [$core xMin]]
  set ux [rim_um [$core xMax]]
  set raw_w 0
  set bank_w 0
  foreach {name master column row} $::rim_macro_plan {
    set w [rim_um [[[rim_macro $name $master] getMaster] getWidth]]
    if {$column in {west east}} { set raw_w $w } else { set bank_w $w }
  }
  set gap [expr {($ux - $lx - 2 * $raw_w - 2 * $bank_w) / 3.0}]
  if {$gap < $::env(RIM_GAP_MIN)} {
    utl::error FLW 912 [format "floorplan: gaps of %.1f um, below %s: the core is too narrow" $gap $::env(RIM_GAP_MIN)]
  }
  set left [expr {$lx + $raw_w + $gap}]
  set right [expr {$left + $bank_w + $gap}]
  set halo $::env(RIM_HALO)
  return [dict create \
    west $lx left $left right $right east [expr {$ux - $raw_w}] \
    gap_west [list [expr {$lx + $raw_w + $halo}] [expr {$left - $halo}]] \
    gap_centre [list [expr {$left + $bank_w + $halo}] [expr {$right - $halo}]] \
    gap_east [list [expr {$right + $bank_w + $halo}] [expr {$ux - $raw_w - $halo}]]]
}

# Top row R0 and bottom row MX, so every pin edge faces the channel between them
proc rim_place_macros {columns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach {name master column row} $::rim_macro_plan {
    set inst [rim_macro $name $master]
    set h [[$inst getMaster] getHeight]
    if {$row eq "top"} {
      set orient R0
      set y [expr {[$core yMax] - $h}]
    } else {
      set orient MX
      set y [$core yMin]
    }
    $inst setOrient $orient
    $inst setLocation [rim_dbu [dict get $columns $column]] $y
    $inst setPlacementStatus FIRM
    puts [format "Macro %-22s %-4s at %.3f %.3f" $name $orient [rim_um [lindex [$inst getLocation] 0]] [rim_um $y]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
      utl::error FLW 913 "floorplan: macro [$inst getName] is not in the plan"
    }
  }
}

# PINS
# Spread pins evenly over [lo, hi] along one edge, centred on routing tracks
# (make_tracks.tcl pitches). Platform pin layers: Metal2 upright on north and
# south, Metal3 across on east and west; minimum width, 1 um deep, which clears
# the layers' 0.144 um2 minimum area.
proc rim_spread {names edge lo hi} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$edge in {north south}} {
    set layer Metal2
    set pitch 0.48
    set size {0.20 1.00}
    set fixed [rim_um [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
  } else {
    set layer Metal3
    set pitch 0.42
    set size {1.00 0.20}
    set fixed [rim_um [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]]
  }
  set step [expr {($hi - $lo) / $count}]
  set index 0
  foreach name $names {
    set along [expr {round(($lo + ($index + 0.5) * $step) / $pitch) * $pitch}]
    if {$edge in {north south}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc rim_place_pins {columns} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set raw_h 0
  foreach {name master column row} $::rim_macro_plan {
    if {$column eq "west"} { set raw_h [rim_um [[[rim_macro $name $master] getMaster] getHeight]] }
  }
  set halo $::env(RIM_HALO)
  set channel [list [expr {[rim_um [$core yMin]] + $raw_h + $halo}] [expr {[rim_um [$core yMax]] - $raw_h - $halo}]]

  set intervals [dict merge $columns [dict create channel $channel]]
  foreach {edge interval names} $::rim_pin_plan {
    rim_spread $names $edge {*}[dict get $intervals $interval]
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      utl::error FLW 914 "floorplan: port [$bterm getName] has no place on the edges"
    }
  }
}

set rim_columns [rim_columns]
rim_place_macros $rim_columns
rim_place_pins $rim_columns

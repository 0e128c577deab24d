# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna values, so check_antennas sees neither a
# macro input's gate at the end of a long wire nor the macro's output wiring
# at the gates it drives, while the layout can break the rule there (closing
# notes of the sign-off tool, ihp-sg13g2). One sg13g2_antennanp goes beside
# each macro input pin and beside each gate that a macro output drives;
# detailed placement then legalises them.

# Distance outside the macro edge at which a pin's diode is first put, in um:
# one row (3.78 um), the halo keeps the rest free
set ::rim_diode_offset 3.78

# Point just outside the macro edge nearest to a pin, in dbu
proc rim_outside_xy {box pin_box offset} {
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gaps [list \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $offset}]] \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $offset}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $offset}] $py]]
  lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
  return [list $x $y]
}

proc rim_add_diode {block master net x y index} {
  set inst [odb::dbInst_create $block $master "rim_sram_diode_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc rim_sram_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 951 "sram diodes: no sg13g2_antennanp in the libraries"
  }
  set offset [expr {round($::rim_diode_offset * [$block getDbUnitsPerMicron])}]
  set index 0
  set inputs 0
  set sinks 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set type [[$iterm getMTerm] getIoType]
      if {$type eq "INPUT"} {
        lassign [rim_outside_xy $box [$iterm getBBox] $offset] x y
        rim_add_diode $block $master $net $x $y [incr index]
        incr inputs
      } elseif {$type eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          if {$sink eq $iterm || ![$sink isInputSignal]} continue
          if {[[$sink getInst] getMaster] eq $master} continue
          lassign [[$sink getInst] getLocation] x y
          rim_add_diode $block $master $net $x $y [incr index]
          incr sinks
        }
      }
    }
  }
  puts "SRAM diodes: $inputs at macro inputs, $sinks at gates that macros drive"
  return $index
}

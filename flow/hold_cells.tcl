# HOLD CELLS BY LOAD
# Each chain of delay cells in HOLD_ODB is followed through buffers to the
# first other pin that it drives: 'HOLD <load> cells N chains M'.
read_db $::env(HOLD_ODB)

proc delay_cell {inst} {
  string match sg13g2_dlygate4sd3_* [[$inst getMaster] getName]
}

proc loads_of {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set kinds [concat $kinds [loads_of [[$inst findITerm X] getNet]]]
    } elseif {[delay_cell $inst]} {
      lappend kinds "delay cell"
    } elseif {[$master isBlock]} {
      lappend kinds "SRAM [regsub {\[.*} $pin {}]"
    } elseif {$pin in {D SCD}} {
      lappend kinds "flop $pin"
    } else {
      lappend kinds logic
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend kinds port
  }
  return $kinds
}

set cells [dict create]
set chains [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![delay_cell $inst]} continue
  set head 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [delay_cell [$iterm getInst]]} {
      set head 0
    }
  }
  if {!$head} continue

  set length 1
  set net [[$inst findITerm X] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [delay_cell [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr length
    set net [[$next findITerm X] getNet]
  }
  set load [lindex [lsort -unique [loads_of $net]] 0]
  dict incr cells $load $length
  dict incr chains $load
}
dict for {load count} $cells {
  puts [format "HOLD %-14s cells %5d chains %5d" $load $count [dict get $chains $load]]
}

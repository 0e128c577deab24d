# ELECTRICAL REPAIR
# repair_design leaves a few nets over Liberty's limits: in run P4, two 40-load
# nets in u_fft at 4.36 and 3.04 ns against the slow corner's 2.51 ns slew limit,
# two nets with a fanout of 9 against 8, and one SRAM output at 0.07 pF against
# 0.06 (report_check_types after global route). Each such net is split here.

# Loads a new buffer takes: below Liberty's fanout limit of 8, so that the
# driver and each buffer keep some room
set ::rim_split_loads 6
# Drive of the splitting buffers: a 4x buffer drives 6 loads and 150 um of
# Metal2-3 well inside the 2.51 ns limit at slow
set ::rim_split_buffer sg13g2_buf_4

# Nets with a violating pin, each once; a load pin's slew and a driver's
# capacitance or fanout both name the net
proc rim_violating_nets {report} {
  report_check_types -max_slew -max_cap -max_fanout -violators > $report
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    # A bus bit of a macro pin matches as printed; a flop named after a
    # bus bit needs its brackets escaped
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      utl::error FLW 941 "electrical: no single pin named $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Location of a pin in um: a cell's origin, or for a macro the pin's own
# shape (a macro's origin can lie a whole macro away from its pins; run P5e
# put SRAM output buffers there and loaded A_DOUT with 196 fF)
proc rim_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$inst getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc rim_by_location {a b} {
  lassign [rim_pin_xy $a] ax ay
  lassign [rim_pin_xy $b] bx by
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}]
}

# Centre of a group of pins in um
proc rim_centre_xy {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [rim_pin_xy $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $pins]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Names given here: the tool's own naming crashes in a hierarchical block
set ::rim_name_index 0
proc rim_new_name {stem} {
  incr ::rim_name_index
  return "rim_${stem}_$::rim_name_index"
}

# A net with many loads gets one buffer for each group of nearby loads; a net
# with few (a long wire, or a macro output) gets one buffer beside its driver
proc rim_split_net {net} {
  set loads [lsort -command rim_by_location [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || [llength $loads] == 0} {
    utl::warn FLW 942 "electrical: [get_full_name $net] has [llength $drivers] drivers and [llength $loads] loads; left"
    return 0
  }
  if {[llength $loads] <= $::rim_split_loads} {
    insert_buffer -buffer_cell $::rim_split_buffer -net $net -location [rim_pin_xy $drivers] \
      -buffer_name [rim_new_name split] -net_name [rim_new_name split_net]
    return 1
  }
  set added 0
  for {set i 0} {$i < [llength $loads]} {incr i $::rim_split_loads} {
    set group [lrange $loads $i [expr {$i + $::rim_split_loads - 1}]]
    insert_buffer -buffer_cell $::rim_split_buffer -load_pins $group -location [rim_centre_xy $group] \
      -buffer_name [rim_new_name split] -net_name [rim_new_name split_net]
    incr added
  }
  return $added
}

# Two rounds: a split net's driver can itself need a second level
proc rim_repair_electrical {} {
  set report $::env(REPORTS_DIR)/rim_electrical.rpt
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set nets [rim_violating_nets $report]
    if {[llength $nets] == 0} break
    set added 0
    foreach net $nets {
      incr added [rim_split_net $net]
    }
    puts "Electrical repair, round $round: [llength $nets] nets, $added buffers"
  }
  estimate_parasitics -placement
  set left [llength [rim_violating_nets $report]]
  puts "Electrical repair: $left nets left over a limit (rim_electrical.rpt)"
}

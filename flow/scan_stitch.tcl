# PLACEMENT FOR STITCHING
# Every port is placed in the floorplan, so the flow skips this step's global
# placement; the chains are ordered by location, so place here first.
proc rim_placed {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      return 0
    }
  }
  return 1
}

if {![rim_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(RIM_ROOT)/flow/scan_lib.tcl

# ORDER
proc rim_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rim_by_x {a b} {
  return [expr {[lindex [rim_centre $a] 0] - [lindex [rim_centre $b] 0]}]
}

proc rim_by_y {a b} {
  return [expr {[lindex [rim_centre $a] 1] - [lindex [rim_centre $b] 1]}]
}

# Equal counts in horizontal bands from the bottom up, each ordered west to east
proc rim_bands {flops count} {
  set flops [lsort -command rim_by_y $flops]
  set total [llength $flops]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set lo [expr {$band * $total / $count}]
    set hi [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lsort -command rim_by_x [lrange $flops $lo $hi]]
  }
  return $bands
}

# Move the last flop that is no synchroniser first stage to the chain's end
proc rim_fix_end {chain first} {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [dict exists $first [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 931 "scan: a chain holds only synchroniser first stages"
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

# STITCH
proc rim_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc rim_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[rim_unescape [$inst getName]]_q"]
    $iterm connect $net
  }
  return $net
}

proc rim_signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
  }
  return $count
}

proc rim_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL: take the port from its tie cell
proc rim_drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [rim_signal_pins $inst] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc rim_stitch {} {
  set block [ord::get_db_block]
  set domain [rim_domains]
  set sync_paths [rim_sync_paths]
  set scan_en [rim_port_net scan_en]

  set flops {clk {} ring_clk {}}
  set first [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    if {![dict exists $domain $inst]} {
      utl::error FLW 932 "scan: [$inst getName] is clocked by neither clk nor ring_clk"
    }
    dict lappend flops [dict get $domain $inst] $inst
    if {[rim_first_stage [$inst getName] $sync_paths]} {
      dict set first $inst 1
    }
  }

  # Chains 0 to 6 take the clk bands in the order of their scan_in pins
  set core_chains {}
  for {set chain 0} {$chain < $::env(RIM_SCAN_CHAINS_CLK)} {incr chain} {
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend core_chains [list $chain [$pin yMin]]
  }
  set core_chains [lsort -integer -index 1 $core_chains]
  set order [dict create]
  foreach entry $core_chains band [rim_bands [dict get $flops clk] $::env(RIM_SCAN_CHAINS_CLK)] {
    dict set order [lindex $entry 0] $band
  }
  dict set order $::env(RIM_SCAN_CHAINS_CLK) [lindex [rim_bands [dict get $flops ring_clk] 1] 0]

  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  dict for {chain members} $order {
    set members [rim_fix_end $members $first]
    set net [rim_port_net "scan_in\[$chain\]"]
    foreach inst $members {
      rim_connect $inst SCE $scan_en
      rim_connect $inst SCD $net
      set net [rim_q_net $inst]
    }
    rim_drive_port "scan_out\[$chain\]" $net
    set clock [dict get $domain [lindex $members 0]]
    puts [format "Scan chain %d on %s: %d flops" $chain $clock [llength $members]]
    puts $report "chain $chain $clock [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}

rim_stitch

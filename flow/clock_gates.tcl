# CLOCK GATE ARRIVAL
# A gated register is later than the ungated registers of its tap by the gate
# and the gate's own tree. Each clock gate's CLK pin moves up its branch, no
# higher than its tap, to the first net whose driver arrives the gate's own
# insertion (CLK to its registers, on the mean) ahead of the tap's ungated
# mean at slow. Two rounds, each on one timing of the tree. A gate that cannot
# reach its target below the tap moves to a feed beside the tap, one trunk
# level higher.
set block [ord::get_db_block]

proc rim_registers_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $iterm
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      lappend found {*}[rim_registers_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set ck [$inst findITerm CLK]
  if {[$ck getNet] eq "NULL"} continue
  set tap [lindex [rim_tap_of $ck] 0]
  if {$tap ne "" && [dict exists $::rim_tap_ungated $tap]} {
    lappend gates [list $inst $tap]
  }
}

for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set ::rim_clock_edited 1
  set means [dict create]
  dict for {tap pins} $::rim_tap_ungated {
    dict set means $tap [rim_mean $pins]
  }
  set moved 0
  foreach entry $gates {
    lassign $entry gate tap
    set ck [$gate findITerm CLK]
    set registers [rim_registers_below [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set at [rim_arrival $ck]
    set own [expr {[rim_mean $registers] - $at}]
    set target [expr {[dict get $means $tap] - $own}]
    if {$at <= $target + 0.05} continue
    set choice [rim_move_up $ck $target clk_tap_*]
    # The round's arrivals stand until its end: one timing update a move
    # would take minutes
    set ::rim_clock_edited 0
    if {$choice ne "NULL"} {
      incr moved
      puts [format "clock gate %s round %d: CLK %.3f ns, own %.3f ns, target %.3f, on %s" [$gate getName] $round $at $own $target [$choice getName]]
    }
  }
  puts "clock gates round $round: $moved of [llength $gates] gates moved"
  if {!$moved} break
}

# DEEP GATES
# A gate whose own insertion is deeper than its tap's tree stays late at the
# tap's output. The deep gates of a tap share a feed buffer beside the tap,
# driven by the net that drives the tap's quarter node, so they arrive a trunk
# stage earlier, and the feed gets pads up to the target.
estimate_parasitics -placement
set ::rim_clock_edited 1
set dbu [[$block getTech] getDbUnitsPerMicron]
set means [dict create]
dict for {tap pins} $::rim_tap_ungated {
  dict set means $tap [rim_mean $pins]
}
set deep [dict create]
foreach entry $gates {
  lassign $entry gate tap
  set ck [$gate findITerm CLK]
  set registers [rim_registers_below [[$gate findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  set at [rim_arrival $ck]
  set own [expr {[rim_mean $registers] - $at}]
  set target [expr {[dict get $means $tap] - $own}]
  if {$at > $target + $::env(RIM_CLOCK_PAD_NS) / 2.0} {
    dict lappend deep $tap [list $gate $own]
    puts [format "deep clock gate %s: CLK %.3f ns, own %.3f ns, target %.3f" [$gate getName] $at $own $target]
  }
}
set master [[ord::get_db] findMaster sg13g2_buf_16]
set feeds {}
set ::rim_tap_feeds [dict create]
dict for {tap members} $deep {
  set tap_inst [$block findInst $tap]
  set node [[rim_driver [[$tap_inst findITerm A] getNet]] getInst]
  set source [[$node findITerm A] getNet]
  lassign [$tap_inst getLocation] x y
  # Gates of like own insertion share a feed, at most eight: a feed's pads
  # then suit each of its gates
  set groups {}
  set group {}
  foreach member [lsort -real -decreasing -index 1 $members] {
    lassign $member gate own
    if {[llength $group] == 8 || ([llength $group] && $first_own - $own > $::env(RIM_CLOCK_PAD_NS) / 2.0)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set first_own $own
    }
    lappend group $gate
  }
  lappend groups $group
  foreach group $groups {
    set name clk_feed_[llength $feeds]
    set feed [odb::dbInst_create $block $master $name]
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect $source
    set out [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    [$feed findITerm X] connect $out
    foreach gate $group {
      set ck [$gate findITerm CLK]
      set old [$ck getNet]
      $ck disconnect
      $ck connect $out
      rim_drop_empty $old
    }
    lappend feeds [list $feed $tap $group]
    dict lappend ::rim_tap_feeds $tap $name
  }
}
estimate_parasitics -placement
set ::rim_clock_edited 1
set padded 0
foreach entry $feeds {
  lassign $entry feed tap members
  set registers {}
  foreach gate $members {
    lappend registers {*}[rim_registers_below [[$gate findITerm GCLK] getNet]]
  }
  set lead [expr {[dict get $means $tap] - [rim_mean $registers]}]
  set count [expr {int(($lead + $::env(RIM_CLOCK_BALANCE_NS)) / $::env(RIM_CLOCK_PAD_NS))}]
  puts [format "clock gate feed %s: %d gates on %s, %.3f ns ahead, %d pads" [$feed getName] [llength $members] $tap $lead $count]
  lassign [$feed getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(RIM_CLOCK_PAD_CELL) -load_pins [get_pins [$feed getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clk_feed_pad_$padded -net_name clk_feed_pad_${padded}_clk
    incr padded
  }
}
puts "clock gates: [dict size $deep] taps with deep gates, [llength $feeds] feeds, $padded pads"
global_connect

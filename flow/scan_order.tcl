# SCAN ORDER BY CLOCK LEAF
# After the clock tree and ahead of hold repair. Neighbours by location often
# sit on different leaves of the tree, so a hop meets up to 0.6 ns of skew
# over a short wire and needs hold cells. Each chain keeps its flops, its
# first flop and its last (never a synchroniser first stage); the rest are
# grouped by the clock net at their CLK pin. The leaves of a band are split
# into RIM_SCAN_ROWS rows by their centroid's y, and the rows are walked west
# to east and back, so an odd count ends in the east as before.
set block [ord::get_db_block]
set rows $::env(RIM_SCAN_ROWS)
set report_file $::env(RIM_SCAN_REPORT)

proc rim_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A repair buffer on an old hop is removed once it drives nothing
proc rim_drop_unloaded {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::rim_dropped
    set net $input
  }
}
set ::rim_dropped 0
set moved 0

# READ CHAINS
set chains {}
set source [open $report_file]
foreach line [split [read $source] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> number clock count]} {
    lappend chains [list $number $clock $count {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lset chains end 3 [concat [lindex $chains end 3] [list $name]]
  }
}
close $source
if {[llength $chains] == 0} {
  utl::error FLW 941 "scan order: no chain in $report_file"
}

# ORDER AND STITCH
set report [open $report_file w]
foreach chain $chains {
  lassign $chain number clock count members
  if {[llength $members] != $count} {
    utl::error FLW 942 "scan order: chain $number lists [llength $members] flops, not $count"
  }
  set leaves [dict create]
  foreach name [lrange $members 1 end-1] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 943 "scan order: no instance $name"
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [concat [list $name] [rim_centre $inst]]
  }

  set centroids {}
  dict for {leaf flops} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    lappend centroids [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set centroids [lsort -real -index 2 $centroids]

  set ordered [list [lindex $members 0]]
  set total [llength $centroids]
  for {set row 0} {$row < $rows} {incr row} {
    set direction [expr {$row % 2 == 0 ? "-increasing" : "-decreasing"}]
    set part [lrange $centroids [expr {$row * $total / $rows}] [expr {($row + 1) * $total / $rows - 1}]]
    foreach entry [lsort -real $direction -index 1 $part] {
      foreach flop [lsort -real $direction -index 1 [dict get $leaves [lindex $entry 0]]] {
        lappend ordered [lindex $flop 0]
      }
    }
  }
  lappend ordered [lindex $members end]
  if {[lsort $ordered] ne [lsort $members]} {
    utl::error FLW 944 "scan order: chain $number lost or gained a flop"
  }

  # Each SCD takes its new predecessor's Q net
  set previous [$block findInst [lindex $ordered 0]]
  foreach name [lrange $ordered 1 end] {
    set inst [$block findInst $name]
    set net [[$previous findITerm Q] getNet]
    set iterm [$inst findITerm SCD]
    set old [$iterm getNet]
    if {$old ne $net} {
      $iterm disconnect
      $iterm connect $net
      rim_drop_unloaded $old
      incr moved
    }
    set previous $inst
  }

  puts [format "Scan chain %d on %s: %d flops ordered by clock leaf" $number $clock $count]
  puts $report "chain $number $clock $count"
  foreach name $ordered {
    puts $report "  $name"
  }
}
close $report
puts "Scan order: $moved SCD pins moved, $::rim_dropped buffers without a load removed"

# BEFORE GLOBAL PLACEMENT
# Each SRAM read-data register goes into the rows in front of its A_DOUT pin,
# found from the macro's pins, and is held there through global placement
# (FIRM); flow/sram_regs_free.tcl frees it after, in the same session. The A_DOUT nets are then
# a short wire across the keep-out that needs no buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Free sites of each row, as a list of occupied [x0 x1) intervals
set ::rim_row_used [dict create]

proc rim_row_fits {row x w} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $w > [$box xMax]} { return 0 }
  foreach span [dict get $::rim_row_used [$row getName]] {
    lassign $span a b
    if {$x < $b && $x + $w > $a} { return 0 }
  }
  return 1
}

# Nearest free site to x in the row, searched outward up to reach dbu; or ""
proc rim_row_slot {row x w reach} {
  set site [[$row getSite] getWidth]
  set x0 [[$row getBBox] xMin]
  set x [expr {$x0 + round(double($x - $x0) / $site) * $site}]
  for {set d 0} {$d <= $reach} {incr d $site} {
    foreach cand [list [expr {$x - $d}] [expr {$x + $d}]] {
      if {[rim_row_fits $row $cand $w]} { return $cand }
    }
  }
  return ""
}

foreach row [$block getRows] {
  dict set ::rim_row_used [$row getName] {}
}

set placed 0
set ::rim_sram_regs {}
set skipped {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set mbox [$inst getBBox]
  # Pins face the channel: bottom edge for R0 (top row), top edge for MX
  set down [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$down ? [$mbox yMin] : [$mbox yMax]}]
  # Rows beside the macro's x span, nearest the pin edge first
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] <= [$mbox xMin] || [$rbox xMin] >= [$mbox xMax]} continue
    if {$down && [$rbox yMax] <= $edge} {
      lappend rows [list [expr {$edge - [$rbox yMax]}] $row]
    } elseif {!$down && [$rbox yMin] >= $edge} {
      lappend rows [list [expr {[$rbox yMin] - $edge}] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pbox [$iterm getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set flops {}
    foreach load [$net getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} continue
      if {[[$load getInst] isFixed]} continue
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [$load getInst]
      }
    }
    if {[llength $flops] != 1} {
      lappend skipped "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lappend loads [list $px [lindex $flops 0]]
  }
  foreach pair [lsort -integer -index 0 $loads] {
    lassign $pair px flop
    set w [[$flop getMaster] getWidth]
    set done 0
    foreach entry [lrange $rows 0 5] {
      set row [lindex $entry 1]
      set x [rim_row_slot $row [expr {$px - $w / 2}] $w [expr {60 * $dbu}]]
      if {$x eq ""} continue
      set rbox [$row getBBox]
      $flop setOrient [$row getOrient]
      $flop setLocation $x [$rbox yMin]
      $flop setPlacementStatus FIRM
      dict lappend ::rim_row_used [$row getName] [list $x [expr {$x + $w}]]
      lappend ::rim_sram_regs $flop
      incr placed
      set done 1
      break
    }
    if {!$done} {
      lappend skipped [$flop getName]
    }
  }
}

puts "SRAM read-data registers held at their pins: $placed"
if {[llength $skipped]} {
  utl::error FLW 920 "sram_regs: [llength $skipped] read-data pins without a single register or a free site: [lrange $skipped 0 4]"
}

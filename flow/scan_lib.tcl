# SYNCHRONISER FIRST STAGES
# Instance paths of the synchroniser modules, from the synthesised netlist
proc rim_unescape {name} {
  return [string map {\\[ [ \\] ] \\ {}} $name]
}

proc rim_sync_paths {} {
  set file [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set children [dict create]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
      set module [rim_unescape $name]
      dict set children $module {}
    } elseif {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type inst]} {
      dict lappend children $module [list [rim_unescape $type] [rim_unescape $inst]]
    }
  }
  close $file
  set found {}
  set stack [list [list $::env(DESIGN_NAME) ""]]
  while {[llength $stack]} {
    lassign [lindex $stack end] module prefix
    set stack [lrange $stack 0 end-1]
    foreach child [dict get $children $module] {
      lassign $child type inst
      if {![dict exists $children $type]} continue
      set path [expr {$prefix eq "" ? $inst : "$prefix/$inst"}]
      foreach pattern $::env(RIM_SCAN_SYNC_MODULES) {
        if {[string match $pattern $type]} { lappend found $path }
      }
      lappend stack [list $type $path]
    }
  }
  return $found
}

proc rim_first_stage {name sync_paths} {
  set name [rim_unescape $name]
  set parent [file dirname $name]
  set register [lindex [split [file tail $name] \$] 0]
  if {$parent ni $sync_paths} {
    return 0
  }
  foreach first $::env(RIM_SCAN_SYNC_FIRST) {
    if {$register eq $first || [string first "$first\[" $register] == 0} {
      return 1
    }
  }
  return 0
}

# DOMAINS
proc rim_domains {} {
  set domain [dict create]
  foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $domain $inst]} {
        utl::error FLW 930 "scan: [$inst getName] is clocked by both clocks"
      }
      dict set domain $inst $clock
    }
  }
  return $domain
}

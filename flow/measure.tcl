# LAYOUT MEASUREMENTS
# Figures that sign-off does not report, on a clock-tree or later database, in
# one session for one mode and one corner: utilisation and outline, clock
# insertion and spread at the register and SRAM clock pins, clock offsets of
# the registers on port paths, and the parasitics used.
# Environment: MEASURE_ODB (the database), SIGNOFF_MODE (func or shift),
# MEASURE_CORNER (one of CORNERS), MEASURE_DIR (report folder), MEASURE_SPEF
# (optional, a SPEF to read in place of the one beside the database) or
# MEASURE_SPEF_DIR (optional, a folder with CORNER.spef for each corner).
# Each figure is one line 'MEASURE <name> <value> <unit>'. A figure that can't
# be measured stops the session with an error: nothing is printed in its place.

# Two threads: the machine is shared (flow/config.mk's NUM_CORES is for stages)
set_thread_count 2

# OUTPUT
proc rim_line {text} {
  puts $text
  puts $::rim_report $text
}

# One figure; value must be a number
proc rim_measure {name value unit {format %.3f}} {
  if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} {
    error "measure: $name has no value"
  }
  rim_line [format "MEASURE %s $format %s" $name $value $unit]
}

proc rim_heading {text} {
  rim_line ""
  rim_line "# $text"
}

proc rim_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "measure: $name is not set"
  }
  return $::env($name)
}

# LOAD
# One corner in this session: its own Liberty list (the platform's cells and
# the SRAM views of flow/config.mk, as ORFS's SLOW_LIB_FILES / FAST_LIB_FILES).
proc rim_load {odb mode corner} {
  if {$mode ni {func shift}} {
    error "measure: unknown mode '$mode' (func or shift)"
  }
  if {$corner ni [rim_env CORNERS]} {
    error "measure: unknown corner '$corner' (one of [rim_env CORNERS])"
  }
  if {![file readable $odb]} {
    error "measure: no database $odb"
  }
  define_corners $corner
  foreach lib [rim_env [string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $lib
  }
  read_db $odb
  # As flow/post_cts.tcl: the SDC takes the mode from the environment and
  # propagates the clocks once the tree is built
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [rim_env RIM_SDC]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# A built tree drives each register clock pin from a net of a few sinks. The
# placed netlist drives them from the clock port or a clock gate, by the
# hundred or thousand. 32 is four times Liberty's fanout limit of 8, which the tree keeps
# (flow/config.mk, CTS).
proc rim_require_tree {} {
  set limit 32
  set block [ord::get_db_block]
  set sinks_of [dict create]
  set worst 0
  set worst_net ""
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $sinks_of $name]} {
      dict set sinks_of $name [expr {[llength [$net getITerms]] - 1}]
    }
    if {[dict get $sinks_of $name] > $worst} {
      set worst [dict get $sinks_of $name]
      set worst_net $name
    }
  }
  if {![dict size $sinks_of]} {
    error "measure: no register clock pin is on a net"
  }
  if {$worst > $limit} {
    error "measure: no clock tree: net $worst_net drives $worst sinks (a built tree drives at most $limit)"
  }
  return [list $worst $worst_net]
}

# PARASITICS
# The extracted SPEF if the flow wrote one beside the database (ORFS's final
# report step writes <stem>.spef, from one RCX model for every corner), else
# the global route's guides, else placement.
proc rim_parasitics {odb corner} {
  set stem [file rootname $odb]
  set spef ""
  if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    set spef $::env(MEASURE_SPEF)
  } elseif {[info exists ::env(MEASURE_SPEF_DIR)] && $::env(MEASURE_SPEF_DIR) ne ""} {
    # Sign-off's own extraction, one SPEF a corner (its parasitics folder)
    set spef $::env(MEASURE_SPEF_DIR)/$corner.spef
    if {![file exists $spef]} {
      error "measure: no $spef"
    }
  } elseif {[file exists ${stem}_$corner.spef]} {
    set spef ${stem}_$corner.spef
  } elseif {[file exists $stem.spef]} {
    set spef $stem.spef
  }
  if {$spef ne ""} {
    read_spef $spef
    return [list spef $spef]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getGuides]]} {
      estimate_parasitics -global_routing
      return [list global_route "route guides in the database"]
    }
  }
  estimate_parasitics -placement
  return [list placement "no SPEF and no route guides"]
}

# UTILISATION
# As 'signoff help layout', placement: cells without fill, decap or tap; the
# kit's fill and decap cells are LEF class CORE SPACER.
proc rim_utilisation {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set n_cells 0
  set n_taps 0
  set n_macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      incr n_macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
      incr n_taps
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr n_cells
    }
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "measure: the database has no core area"
  }
  rim_heading "UTILISATION"
  rim_line [format "%-10s %8s %14s" item count "area (um2)"]
  rim_line [format "%-10s %8d %14.1f" cells $n_cells $cells]
  rim_line [format "%-10s %8d %14.1f" taps $n_taps $taps]
  rim_line [format "%-10s %8d %14.1f" macros $n_macros $macros]
  rim_measure placed_cells $n_cells cells %d
  rim_measure cell_area_um2 $cells um2 %.1f
  rim_measure tap_cells $n_taps cells %d
  rim_measure tap_area_um2 $taps um2 %.1f
  rim_measure macros $n_macros macros %d
  rim_measure macro_area_um2 $macros um2 %.1f
  rim_heading "OUTLINE"
  rim_line [format "%-6s %12s %12s %14s" box "width (um)" "height (um)" "area (um2)"]
  foreach {name box} [list die $die core $core] {
    set w [expr {[$box dx] / $dbu}]
    set h [expr {[$box dy] / $dbu}]
    rim_line [format "%-6s %12.2f %12.2f %14.1f" $name $w $h [expr {$w * $h}]]
    rim_measure ${name}_width_um $w um %.2f
    rim_measure ${name}_height_um $h um %.2f
    rim_measure ${name}_area_um2 [expr {$w * $h}] um2 %.1f
  }
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  rim_measure utilisation_pct [expr {100.0 * ($cells + $taps + $macros) / $core_area}] % %.2f
}

# CLOCK ARRIVALS
# Each register clock pin's arrival from the clock port at its active edge,
# midway between early and late, as sign-off's clock_arrival procedures
# (sdc.tcl, which flow/rim.sdc sources) count it for port budgets; clock gates
# and macros are not registers there. Returns {clock {instance ns}}; those
# procedures give seconds.
proc rim_register_arrivals {corner} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      dict set found $clock [get_full_name [$pin instance]] [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  return $found
}

proc rim_stats {values} {
  set n [llength $values]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  return [list $n $min [expr {[tcl::mathop::+ {*}$values] / $n}] $max]
}

# report_clock_skew's figure: setup or hold skew with uncertainty and CRPR.
# Called below the command, whose -clocks option is broken in this OpenROAD;
# 4 digits, 0.1 ps.
proc rim_skew {clock check} {
  sta::redirect_string_begin
  sta::report_clk_skew [get_clocks $clock] [sta::scenes] $check 0 4
  set text [sta::redirect_string_end]
  if {![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
    error "measure: report_clock_skew gave no $check skew for $clock"
  }
  return $skew
}

proc rim_clocks {arrivals} {
  rim_heading "CLOCK INSERTION AT REGISTER CLOCK PINS (ns)"
  rim_line [format "%-9s %6s %7s %7s %7s %7s %11s %10s" clock sinks min mean max spread "skew setup" "skew hold"]
  set means [dict create]
  foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    if {![dict exists $arrivals $clock]} {
      error "measure: clock $clock reaches no register through a propagated tree"
    }
    lassign [rim_stats [dict values [dict get $arrivals $clock]]] n min mean max
    set setup [rim_skew $clock setup]
    set hold [rim_skew $clock hold]
    dict set means $clock $mean
    rim_line [format "%-9s %6d %7.3f %7.3f %7.3f %7.3f %11.3f %10.3f" $clock $n $min $mean $max [expr {$max - $min}] $setup $hold]
    rim_measure ${clock}_sinks $n pins %d
    rim_measure ${clock}_insertion_min_ns $min ns
    rim_measure ${clock}_insertion_mean_ns $mean ns
    rim_measure ${clock}_insertion_max_ns $max ns
    rim_measure ${clock}_insertion_spread_ns [expr {$max - $min}] ns
    rim_measure ${clock}_skew_setup_ns $setup ns
    rim_measure ${clock}_skew_hold_ns $hold ns
  }
  return $means
}

# SRAM clock pins, at the rising edge that the macros' Liberty clocks on
proc rim_sram_clocks {corner means} {
  rim_heading "SRAM CLOCK PINS (ns)"
  rim_line [format "%-32s %-9s %8s %14s" pin clock arrival "minus mean"]
  set times [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} continue
    foreach name {A_CLK B_CLK} {
      if {[$inst findITerm $name] eq "NULL"} continue
      set pin [get_pins [$inst getName]/$name]
      set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict size $at]} {
        error "measure: no clock arrives at [$inst getName]/$name"
      }
      dict for {clock corners} $at {
        set t [expr {[dict get $corners $corner] * 1e9}]
        dict lappend times $clock $t
        rim_line [format "%-32s %-9s %8.3f %14.3f" [$inst getName]/$name $clock $t [expr {$t - [dict get $means $clock]}]]
      }
    }
  }
  if {![dict size $times]} {
    error "measure: no SRAM clock pin found"
  }
  dict for {clock values} $times {
    lassign [rim_stats $values] n min mean max
    rim_measure sram_${clock}_pins $n pins %d
    rim_measure sram_${clock}_insertion_min_ns $min ns
    rim_measure sram_${clock}_insertion_max_ns $max ns
    rim_measure sram_${clock}_minus_mean_min_ns [expr {$min - [dict get $means $clock]}] ns
    rim_measure sram_${clock}_minus_mean_max_ns [expr {$max - [dict get $means $clock]}] ns
  }
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port
# through combinational logic only; nets held constant by case analysis are
# not traced. The clocks, rst_n and the test controls (held by case analysis
# in each mode) are left out.
proc rim_port_registers {arrivals means} {
  set skip {rst_n scan_en test_mode}
  # instance -> {clock ns}
  set clocks_of [dict create]
  dict for {clock insts} $arrivals {
    dict for {inst t} $insts { dict set clocks_of $inst $clock $t }
  }
  # instance -> ports
  set ports_of [dict create]
  set other 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set inst [get_full_name [$pin instance]]
      if {[dict exists $clocks_of $inst]} { dict lappend ports_of $inst $name } else { incr other }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      set inst [get_full_name [$pin instance]]
      if {[dict exists $clocks_of $inst]} { dict lappend ports_of $inst $name } else { incr other }
    }
  }
  if {![dict size $ports_of]} {
    error "measure: no register found on a port path"
  }
  # Offset from the mean of the register's clock; the larger if it has two
  set rows {}
  dict for {inst ports} $ports_of {
    set best ""
    dict for {clock t} [dict get $clocks_of $inst] {
      set off [expr {$t - [dict get $means $clock]}]
      if {$best eq "" || abs($off) > abs([lindex $best 1])} { set best [list $clock $off] }
    }
    lappend rows [list $inst {*}$best [lsort -unique $ports]]
  }
  set rows [lsort -decreasing -command rim_by_offset $rows]
  # 'signoff help timing', clocks: registers on port paths within 2% of the
  # period or 300 ps of the mean, and with macros 3% or 500 ps (this block has
  # eight SRAMs). Taken as the wider of the two; both counts are printed.
  # 0.25 ns is about that 3% at the core period (0.26 ns); 0.1 ns marks a
  # register measurably off the mean.
  set beyond_100 0
  set beyond_250 0
  set beyond_pct 0
  set beyond_500 0
  set beyond_allowance 0
  foreach row $rows {
    lassign $row inst clock off
    set period [get_property [get_clocks $clock] period]
    set pct [expr {0.03 * $period}]
    if {abs($off) > 0.1} { incr beyond_100 }
    if {abs($off) > 0.25} { incr beyond_250 }
    if {abs($off) > $pct} { incr beyond_pct }
    if {abs($off) > 0.5} { incr beyond_500 }
    if {abs($off) > max($pct, 0.5)} { incr beyond_allowance }
  }
  # Worst 10 by size of offset
  rim_heading "PORT REGISTERS: CLOCK ARRIVAL MINUS THE CLOCK'S MEAN, WORST 10 (ns)"
  rim_line [format "%-60s %-9s %8s  %s" register clock offset ports]
  foreach row [lrange $rows 0 9] {
    lassign $row inst clock off ports
    set shown [lrange $ports 0 1]
    if {[llength $ports] > 2} { lappend shown "+[expr {[llength $ports] - 2}]" }
    rim_line [format "%-60s %-9s %8.3f  %s" $inst $clock $off [join $shown " "]]
  }
  rim_line "port-path pins on no register (clock gates, SRAM pins): $other"
  rim_measure port_registers [llength $rows] registers %d
  rim_measure port_registers_worst_offset_ns [lindex $rows 0 2] ns
  rim_measure port_registers_beyond_0p1ns $beyond_100 registers %d
  rim_measure port_registers_beyond_0p25ns $beyond_250 registers %d
  rim_measure port_registers_beyond_3pct $beyond_pct registers %d
  rim_measure port_registers_beyond_0p5ns $beyond_500 registers %d
  rim_measure port_registers_beyond_allowance $beyond_allowance registers %d
}

proc rim_by_offset {a b} {
  set d [expr {abs([lindex $a 2]) - abs([lindex $b 2])}]
  return [expr {$d > 0 ? 1 : ($d < 0 ? -1 : [string compare [lindex $b 0] [lindex $a 0]])}]
}

# SESSION
proc rim_session {odb mode corner} {
  set start [clock milliseconds]
  rim_load $odb $mode $corner
  rim_line "# LAYOUT MEASUREMENTS: [file tail $odb], mode $mode, corner $corner"
  lassign [rim_require_tree] sinks net
  rim_measure clock_net_max_sinks $sinks pins %d
  lassign [rim_parasitics $odb $corner] rc from
  rim_line "# parasitics: $rc ($from)"
  rim_line "MEASURE parasitics $rc source"
  rim_utilisation
  set arrivals [rim_register_arrivals $corner]
  set means [rim_clocks $arrivals]
  rim_sram_clocks $corner $means
  rim_port_registers $arrivals $means
  rim_measure session_s [expr {([clock milliseconds] - $start) / 1000.0}] s %.1f
}

set rim_mode [rim_env SIGNOFF_MODE]
set rim_corner [rim_env MEASURE_CORNER]
set rim_dir $::env(REPORTS_DIR)/measure
if {[info exists ::env(MEASURE_DIR)] && $::env(MEASURE_DIR) ne ""} {
  set rim_dir $::env(MEASURE_DIR)
}
# A report is written whole or not at all: an earlier one goes first
file mkdir $rim_dir
set rim_file $rim_dir/${rim_mode}_$rim_corner.rpt
file delete $rim_file
set rim_report [open $rim_file.tmp w]
if {[catch {rim_session [rim_env MEASURE_ODB] $rim_mode $rim_corner} rim_error rim_options]} {
  close $rim_report
  file delete $rim_file.tmp
  return -options $rim_options $rim_error
}
close $rim_report
file rename -force $rim_file.tmp $rim_file
puts "measure: $rim_file"

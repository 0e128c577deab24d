set_thread_count 2

set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set dir $::env(CHECK_DIR)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# FLAT BLOCK
# Budgets count from the clock's mean register arrival (sign-off's
# mean_clock_arrival, beside the installed sign-off command). They are written
# as plain delays from the clock ports, so the model reads the same file.
if {$side eq "flat"} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $views/rim.v
  link_design rim
  read_spef $views/rim_$corner.spef
  read_sdc $dir/base.sdc

  set path [auto_execok signoff]
  if {$path eq ""} {
    error "views check: no signoff command"
  }
  while {[file type $path] eq "link"} {
    set path [file join [file dirname $path] [file readlink $path]]
  }
  source [file join [file dirname [file dirname $path]] sdc.tcl]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean($name) [mean_clock_arrival $name]
    if {$mean($name) == 0.0} {
      error "views check: no clock arrival for $name"
    }
  }

  set sdc [open $dir/top_$corner.sdc w]
  set base [open $dir/base.sdc]
  puts -nonewline $sdc [read $base]
  close $base
  foreach name [lsort [array names mean]] {
    puts $sdc [format "# %s mean register arrival %.4f ns" $name $mean($name)]
  }
  set budgets [open $dir/delays.txt]
  foreach line [split [string trim [read $budgets]] \n] {
    lassign $line port direction clock low high
    if {$direction eq "input"} {
      set commands [list \
        [format "set_input_delay -clock %s -min %.4f \[get_ports {%s}\]" $clock [expr {$low + $mean($clock)}] $port] \
        [format "set_input_delay -clock %s -max %.4f -add_delay \[get_ports {%s}\]" $clock [expr {$high + $mean($clock)}] $port]]
    } else {
      set commands [list \
        [format "set_output_delay -clock %s -min %.4f \[get_ports {%s}\]" $clock [expr {$low - $mean($clock)}] $port] \
        [format "set_output_delay -clock %s -max %.4f -add_delay \[get_ports {%s}\]" $clock [expr {$high - $mean($clock)}] $port]]
    }
    foreach command $commands {
      puts $sdc $command
      eval $command
    }
  }
  close $budgets
  close $sdc
}

# TOP WITH THE VIEWS
if {$side eq "model"} {
  read_lef $views/rim.lef
  read_liberty -corner $corner $::env(CHECK_LIB)
  read_verilog $dir/top.v
  link_design rim_top
  read_sdc $dir/top_$corner.sdc
}

# PORT SLACKS
report_worst_slack -max
report_worst_slack -min
set out [open $dir/${side}_$corner.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      set slack none
    }
    lappend values $slack
  }
  puts $out "[get_full_name $port] [join $values]"
}
close $out

# RING_CLK TREE
# The leaf buffers of RIM_CTS_FLAGS serve clk. ring_clk's tree, its gates'
# branches included, keeps sg13g2_buf_16 throughout as the stock tree has it
# (D3: 0.261 ns spread with sg13g2_buf_4 leaves).
set ring_buf [[ord::get_db] findMaster sg13g2_buf_16]
set nets [list [[ord::get_db_block] findNet ring_clk]]
set swapped 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name]} {
      if {$name ne "sg13g2_buf_16"} {
        $inst swapMaster $ring_buf
        incr swapped
      }
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_*lgcp* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "ring_clk tree: $swapped buffers to sg13g2_buf_16"
estimate_parasitics -placement

source $::env(RIM_ROOT)/flow/clock_ports.tcl

# CLOCK ARRIVALS
# The tree is edited with the SDC read up to its port budgets. The flow has
# erased SDC_FILE by now: RIM_SDC.
set ::clock_tree_built 1
set ::rim_sdc_clocks_only 1
source $::env(RIM_SDC)
source $::env(RIM_ROOT)/flow/clock_lib.tcl
source $::env(RIM_ROOT)/flow/clock_gates.tcl
source $::env(RIM_ROOT)/flow/sram_clock.tcl
source $::env(RIM_ROOT)/flow/clock_balance.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the edited tree's mean register arrival
set ::rim_sdc_clocks_only 0
source $::env(RIM_SDC)

# SRAM HOLD MARGIN
# Repair only: extra hold uncertainty on the SRAM clock pins, whose hold times
# are long at slow (architecture, section 4). The sign-off SDC keeps 50 ps.
set rim_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend rim_sram_clocks [get_pins [$inst getName]/$pin]
    }
  }
}
set_clock_uncertainty -setup 0.26 $rim_sram_clocks
set_clock_uncertainty -hold [expr {0.05 + $::env(RIM_SRAM_HOLD_MARGIN)}] $rim_sram_clocks

# SCAN ORDER
set ::env(RIM_SCAN_REPORT) $::env(REPORTS_DIR)/scan_chains.rpt
source $::env(RIM_ROOT)/flow/scan_order.tcl

# REPAIR
estimate_parasitics -placement
repair_timing_helper
# A hold buffer that drives a long SRAM input net can break the macros' 0.6 ns
# slew limit: repair the nets, then timing once more.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

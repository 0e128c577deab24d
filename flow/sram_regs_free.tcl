# AFTER GLOBAL PLACEMENT
# The read-data registers that flow/sram_regs.tcl held: free for repair and legalisation
foreach inst $::rim_sram_regs {
  $inst setPlacementStatus PLACED
}
puts "SRAM read-data registers freed: [llength $::rim_sram_regs]"
source $::env(RIM_ROOT)/flow/port_buffers.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# SRAM array and periphery share the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails feed from TopMetal1 through via stacks. Metal5 stays free over the
# logic for the long east-west passes: a core Metal5 strap parallel to the rails
# also leaves pdngen unable to close its channels (PDN-0179).
# TopMetal1 straps are the block's supply pins; TopMetal2 stays with the SoC.
set rim_tm1_width 2.2
# Platform pitch: one strap of each net every 75.6 um
set rim_tm1_pitch 75.6
set rim_tm1_spacing [expr {$rim_tm1_pitch / 2.0 - $rim_tm1_width}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Platform offset
add_pdn_stripe -grid core -layer TopMetal1 -width $rim_tm1_width -pitch $rim_tm1_pitch \
  -spacing $rim_tm1_spacing -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# SRAM supply pins run upright on Metal4. Metal5 straps across each macro cross
# them and reach the TopMetal1 straps above.
set rim_m5_width 1.6
# Two crossings of each net on the 39 um VDD! and 84 um VDDARRAY! pin sections
set rim_m5_pitch 25.2
set rim_m5_spacing [expr {$rim_m5_pitch / 2.0 - $rim_m5_width}]

# No grid halo: the rows are already cut around each macro, and a halo also
# strips the Metal1 via stacks of the first rail beyond the keep-out, which then
# fed 800 um of rail from one end (15% drop on VSS).
define_pdn_grid -macro -name sram -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo {0 0}
# First pair 4 um inside the macro edge
add_pdn_stripe -grid sram -layer Metal5 -width $rim_m5_width -pitch $rim_m5_pitch \
  -spacing $rim_m5_spacing -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

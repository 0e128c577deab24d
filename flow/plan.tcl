# MACRO PLAN
# instance, master, column, row (architecture, section 6)
set ::rim_macro_plan {
  u_west/u_raw_a/u_mem RM_IHPSG13_1P_512x64_c2_bm_bist west  top
  u_west/u_raw_b/u_mem RM_IHPSG13_1P_512x64_c2_bm_bist west  bottom
  u_fft/u_bank0/u_mem  RM_IHPSG13_2P_256x32_c2_bm_bist left  top
  u_fft/u_bank1/u_mem  RM_IHPSG13_2P_256x32_c2_bm_bist right top
  u_fft/u_bank2/u_mem  RM_IHPSG13_2P_256x32_c2_bm_bist left  bottom
  u_fft/u_bank3/u_mem  RM_IHPSG13_2P_256x32_c2_bm_bist right bottom
  u_east/u_raw_a/u_mem RM_IHPSG13_1P_512x64_c2_bm_bist east  top
  u_east/u_raw_b/u_mem RM_IHPSG13_1P_512x64_c2_bm_bist east  bottom
}

# PIN PLAN
# edge, interval, ports in order (west to east, or bottom to top).
# Scan pins stand in chain order from the bottom up, as scan_stitch.tcl bands the flops.
proc rim_bits {bus lo hi} {
  set names {}
  for {set bit $lo} {$bit <= $hi} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

set ::rim_pin_plan [list \
  north gap_west [rim_bits smp_dat 0 63] \
  north gap_east [rim_bits smp_dat 64 127] \
  north gap_centre smp_vld \
  south gap_west [rim_bits res_dat 0 63] \
  south gap_east [rim_bits res_dat 64 127] \
  south gap_centre res_vld \
  west channel [concat [rim_bits scan_in 0 3] ring_in_vld [rim_bits ring_in_dat 0 7] \
    clk ring_clk rst_n scan_en test_mode [rim_bits scan_in 4 7]] \
  east channel [concat [rim_bits scan_out 0 3] ring_out_vld [rim_bits ring_out_dat 0 7] \
    [rim_bits scan_out 4 7]]]

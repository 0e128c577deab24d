# OUTLINE
# Core area = (RIM_CELL_AREA_UM2 + macro area) / RIM_UTILISATION, with width equal
# to RIM_ASPECT times height; height is rounded to whole rows and width to sites.
proc rim_outline {} {
  set block [ord::get_db_block]
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
  }
  set dbu [$block getDbUnitsPerMicron]
  set site_w [expr {[$site getWidth] / double($dbu)}]
  set row_h [expr {[$site getHeight] / double($dbu)}]

  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }

  set area [expr {($::env(RIM_CELL_AREA_UM2) + $macro_area) / $::env(RIM_UTILISATION)}]
  set height [expr {sqrt($area / $::env(RIM_ASPECT))}]
  set height [expr {round($height / $row_h) * $row_h}]
  set width [expr {round($::env(RIM_ASPECT) * $height / $site_w) * $site_w}]
  # Margins in whole sites and rows, so the die-based tracks fit the cells
  set margin_x [expr {ceil($::env(RIM_CORE_MARGIN) / $site_w - 1e-6) * $site_w}]
  set margin_y [expr {ceil($::env(RIM_CORE_MARGIN) / $row_h - 1e-6) * $row_h}]

  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
  set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
  puts [format "Outline: cells %.0f um2 + macros %.0f um2 at %.0f%% gives core %.2f x %.2f um" \
    $::env(RIM_CELL_AREA_UM2) $macro_area [expr {100 * $::env(RIM_UTILISATION)}] $width $height]
}

rim_outline

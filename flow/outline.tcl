# Fixed die and core, and the synthesized area against the planned utilization

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each flop is counted at its scan twin's size, because the swap comes right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} { set master $twin }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Snap to the site and the row
set site NULL
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found ; break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The die is fixed: the footprint given to chip integration. The core is the die less the margin
# on each side, snapped inwards to the site and the row.
set margin $::env(CPR_CORE_MARGIN)
set core_width [expr {floor(($::env(CPR_DIE_WIDTH) - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($::env(CPR_DIE_HEIGHT) - 2 * $margin) / $row_height + 1e-6) * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# The plan holds the synthesized area within a point of the planned utilization, so a design
# that no longer fits the footprint stops here rather than in routing.
set planned $::env(CPR_UTILIZATION)
if {abs($utilization - $planned) > 1.0} {
  utl::error FLW 940 [format "Outline: cells and macros fill %.1f%% of the fixed core, planned %s%% within a point" \
    $utilization $planned]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "Outline: cells %.1f um2 (scan twins), macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]

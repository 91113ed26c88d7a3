set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area, each flop counted as the scan flop that replaces it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^DFFHQNx} [$master getName] SDFHx]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# die twice as tall as wide: core w by h with h + 2m = 2 (w + 2m), w h = area / u
set core_area [expr {$cell_area / $utilization}]
set margin $core_margin
set width [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_area)) / 4.0}]

foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set sites [expr {int(ceil($width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil(($core_area / $core_width) / $row_height))}]
set core_height [expr {$rows * $row_height}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $rows $sites $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

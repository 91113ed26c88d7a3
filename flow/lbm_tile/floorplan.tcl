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

set margin $core_margin
lassign $die_size die_width die_height
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
set core_width [expr {[ord::microns_to_dbu $die_width] - 2 * [ord::microns_to_dbu $margin]}]
set core_height [expr {[ord::microns_to_dbu $die_height] - 2 * [ord::microns_to_dbu $margin]}]
if {$core_width % $site_width || $core_height % $row_height} {
  error "floorplan: a core of [ord::dbu_to_microns $core_width] x [ord::dbu_to_microns $core_height] um is not whole sites and rows"
}
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
set core_width [ord::dbu_to_microns $core_width]
set core_height [ord::dbu_to_microns $core_height]
set fill [expr {$cell_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $rows $sites $die_width $die_height [expr {100.0 * $fill}]]
if {$fill > $max_utilization} {
  error [format "floorplan: the cells fill %.2f%% of the fixed core, over %.0f%%" [expr {100.0 * $fill}] [expr {100.0 * $max_utilization}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# l outline with the northeast corner left to the hbm phy
set outline [list \
  0 0  $die_width 0  $die_width $notch_y \
  $notch_x $notch_y  $notch_x $die_height  0 $die_height]

set inner_x [expr {$die_width - $core_margin}]
set inner_y [expr {$die_height - $core_margin}]
set core [list \
  $core_margin $core_margin  $inner_x $core_margin \
  $inner_x [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] $inner_y  $core_margin $inner_y]

initialize_floorplan -site $::site -die_area $outline -core_area $core

# notch closed to cells and wires
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_box [list \
  [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]

odb::dbBlockage_create $block {*}$notch_box
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch_box
}

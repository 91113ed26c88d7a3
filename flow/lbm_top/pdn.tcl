# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails, straps up to m7, mesh on m8 and m9 under the bumps
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
set mesh_offset [expr {($bump_pitch - $mesh_pitch) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: m5 straps onto their m4 supply straps
define_pdn_grid -macro -cells $bank_master -name bank -halo $macro_halo
add_pdn_stripe -grid bank -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# tiles: m7 straps onto their m6 supply straps
define_pdn_grid -macro -cells $tile_master -name tile -halo $macro_halo
add_pdn_stripe -grid tile -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# bump landings: a bump every bump pitch in both directions, the supplies
# alternating like a checkerboard, each bump a pin on every m9 strap of its
# net that it covers
set block [ord::get_db_block]
set m9 [[$block getTech] findLayer M9]
set half_length [ord::microns_to_dbu [expr {$bump_length / 2}]]
set pitch [ord::microns_to_dbu $bump_pitch]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set straps($name) {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m9 || [$wire isVia]} continue
      lappend straps($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bterms($name) $bterm
}
# The rows of bumps are centred on the core, so that the cells along the
# north and south edges are as far from a bump as each other.
set core [$block getCoreArea]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
set first_row [expr {[$core yMin] + ([$core yMax] - [$core yMin] - ($rows - 1) * $pitch) / 2}]
set column 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  set row 0
  for {set y $first_row} {$y < [$core yMax]} {incr y $pitch} {
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    incr row
    foreach strap $straps($name) {
      lassign $strap x0 y0 x1 y1
      if {($x0 + $x1) / 2 < $x - $half_length || ($x0 + $x1) / 2 > $x + $half_length} continue
      if {$y - $half_length < $y0 || $y + $half_length > $y1} continue
      set pin [odb::dbBPin_create $bterms($name)]
      odb::dbBox_create $pin $m9 $x0 [expr {$y - $half_length}] $x1 [expr {$y + $half_length}]
      $pin setPlacementStatus FIRM
    }
  }
  incr column
}

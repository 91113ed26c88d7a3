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
# The VSS strap nearest the north edge lies 8.6 um below the edge rail, and
# the VDD strap 3.2 um, so the edge rows get a VSS strap 1.3 um below it.
set core [[ord::get_db_block] getCoreArea]
set north_offset [expr {[ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]] - 1.26}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset $north_offset -nets VSS -number_of_straps 1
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

# bump landings
source flow/lbm_top/bumps.tcl
land_bumps $bump_length
if {$plain_channels} {
  source flow/lbm_top/channels.tcl
}

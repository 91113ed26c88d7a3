source flow/common/load.tcl

source flow/$level/floorplan.tcl
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

if {[file exists flow/$level/macros.tcl]} {
  source flow/$level/macros.tcl
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

source flow/$level/pdn.tcl
source flow/$level/pins.tcl
source flow/common/scan_swap.tcl

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

report_design_area

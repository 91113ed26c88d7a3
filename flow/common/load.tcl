source flow/common/platform.tcl

set level $::env(LEVEL)
set build_dir build/$level
set blocks $::env(BLOCKS)
set corners $::env(CORNERS)
set min_clock_layer M4
set scan_not_last {}
set scan_reset {}
set scan_reset_edges {}
set signal_wire_layers {}
set max_wire_length 0
set keep_port_buffers 0
set eco_setup_margin 0.0
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $macro_masters {
  read_lef [macro_lef $name]
}
foreach name $blocks {
  read_lef build/$name/abstract/$name.lef
}

if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope {}
  if {[llength $corners] > 1} {
    set scope [list -corner $corner]
  }
  foreach lib [corner_libs $corner] {
    read_liberty {*}$scope $lib
  }
  foreach name $macro_masters {
    read_liberty {*}$scope [macro_lib $name]
  }
  foreach name $blocks {
    read_liberty {*}$scope build/$name/abstract/${name}_$corner.lib
  }
}

if {[info exists ::env(INPUT_DEF)]} {
  read_def $::env(INPUT_DEF)
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
} elseif {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}

# the layout tool's own settings, in the layout stages alone
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
  if {([info exists ::env(INPUT_DEF)] || [info exists ::env(INPUT_DB)]) && [file exists flow/$level/net_layers.tcl]} {
    source flow/$level/net_layers.tcl
  }
}

set ::env(SIGNOFF_MODE) flow
if {[info exists ::env(SDC_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
}
set ::clock_tree_built 0
read_sdc $::env(SDC)
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The SDC measures the mean clock arrival of the built tree when it is read,
# and port budgets count from it. Stages after the tree therefore read it
# again once their parasitics are in place.
proc read_sdc_against_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
# The platform gives M1 no capacitance and twice its extracted resistance.
if {$min_route_layer eq "M1"} {
  set_layer_rc -layer M1 -resistance $m1_resistance -capacitance $m1_capacitance
}
if {[llength $signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set_dont_use $dont_use_cells

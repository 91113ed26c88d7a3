set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set clk_period 5000.0
} else {
  set clk_period 680.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
if {$mode eq "shift"} {
  set pclk_period 5000.0
} else {
  set pclk_period 10000.0
}
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan enable
# Held by case analysis in the sign-off modes, so that each mode times only
# its own paths. The layout stages leave it free, so that scan_en gets a
# buffer tree and the shift paths get hold repair.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# The layout stages time scan_en's paths as the shift mode does, because in
# the functional mode it is held low. At the core period they would take
# every scan multiplexer's select (16,000 endpoints) into setup repair.
if {$mode eq "flow"} {
  set_max_delay 5000.0 -from [get_ports scan_en]
}

# Before the tree is built the clock net has no buffers, and its slew of
# about 25 ns at the macros' clock pins sends the timing views of the tiles
# and SRAMs far off their tables (-950 ps of hold at every tile output). The
# layout stages before the tree give those pins the slew of a built tree.
if {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == lbm_tile || ref_name == fakeram_256x128" *] -filter "name == clk"]
  foreach scene [get_scenes] {
    # one timer lists scenes by name, the other as objects
    if {![catch {get_name $scene} name]} {
      set scene $name
    }
    set_assigned_transition -scene $scene 30.0 $macro_clocks
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# stream ports
# The chip's stream engine is adjacent, so 272 ps of the 680 ps period is
# spent outside the block, counted from the mean clock arrival.
set stream_share [expr {272.0 / 680.0}]
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max [expr {$stream_share * $clk_period}] $stream_in
set_input_delay {*}$core_outside -min 0.0 $stream_in
set_output_delay {*}$core_outside -max [expr {$stream_share * $clk_period}] $stream_out
set_output_delay {*}$core_outside -min 0.0 $stream_out

# APB ports
# The APB master is given 4.5 ns of the 10 ns period. In the shift mode the
# APB ports only have to be constrained, and they take the stream ports'
# share of the 5 ns period, because 45% at both ends leaves too little for the
# read multiplexer between address and read data.
if {$mode eq "shift"} {
  set apb_share $stream_share
} else {
  set apb_share [expr {4500.0 / 10000.0}]
}
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max [expr {$apb_share * $pclk_period}] $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max [expr {$apb_share * $pclk_period}] $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# scan ports
# The last chain holds the pclk registers and every other chain the clk
# registers. The tester drives them with the stream ports' share of the
# period.
set scan_width [llength [get_ports scan_in*]]
set scan_core_in [get_ports scan_en]
set scan_core_out {}
for {set bit 0} {$bit < $scan_width - 1} {incr bit} {
  lappend scan_core_in [get_ports "scan_in\[$bit\]"]
  lappend scan_core_out [get_ports "scan_out\[$bit\]"]
}
set scan_apb_in [get_ports "scan_in\[[expr {$scan_width - 1}]\]"]
set scan_apb_out [get_ports "scan_out\[[expr {$scan_width - 1}]\]"]
set_input_delay {*}$core_outside -max [expr {$stream_share * $clk_period}] $scan_core_in
set_input_delay {*}$core_outside -min 0.0 $scan_core_in
set_output_delay {*}$core_outside -max [expr {$stream_share * $clk_period}] $scan_core_out
set_output_delay {*}$core_outside -min 0.0 $scan_core_out
set_input_delay {*}$apb_outside -max [expr {$stream_share * $pclk_period}] $scan_apb_in
set_input_delay {*}$apb_outside -min 0.0 $scan_apb_in
set_output_delay {*}$apb_outside -max [expr {$stream_share * $pclk_period}] $scan_apb_out
set_output_delay {*}$apb_outside -min 0.0 $scan_apb_out

# In the functional mode scan_en holds every scan multiplexer on its data
# input, so no value from scan_in is taken and scan_out is not read. The
# scan paths are still bounded, by the shift period, so that they stay
# constrained. The layout stages bound them the same way.
if {$mode in {func flow}} {
  set_max_delay 5000.0 -from [get_ports scan_in*]
  set_max_delay 5000.0 -to [get_ports scan_out*]
}

# resets
# rst_n and presetn are asynchronous and each enters a two-flop synchronizer
# of its own domain. The bound keeps the first stage's input within one core
# period of the pin, and hold is not checked because the synchronizer takes
# either value.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# clk and pclk are asynchronous. Every crossing is a two-flop synchronizer or
# data held stable while a synchronized request or acknowledge qualifies it.
# The bound of one core period keeps the skew between the bits of held data
# far below the two destination cycles of the synchronizer, and hold is not
# checked across the crossing because the scheme takes either value.
set_max_delay 680.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 680.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

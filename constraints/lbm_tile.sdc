set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 5000.0
} else {
  set period 680.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
# Held by case analysis in the sign-off modes, so that each mode times only
# its own paths. The layout stages (flow, abstract) leave it free, so that
# scan_en gets a buffer tree and the shift paths get hold repair.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
# The timing views are written without them, so that the top's own drivers
# and loads count once.
if {$mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5.0 [all_outputs]
}

# port budgets
# Every data input is launched by a register in the top's transport strip
# and every output is captured by one there. The top takes 60% of the period
# (clock to output of its register, up to 170 um of buffered wire between
# strip and pin, skew between the two trees), and the tile keeps the rest
# less the setup uncertainty for its port buffer, up to one tile height of
# wire and the setup or clock to output of its own register. At 680 ps that
# is 408 ps outside the tile and 252 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_budget [expr {0.6 * $period}]
set data_inputs [get_ports {f_in* coef* scan_in*}]
set_input_delay {*}$outside -max $data_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $data_budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# clk_en, rst_n and scan_en reach the clock gate at the root of the tile's
# tree, which is clocked about one tree latency (220 ps at SS) before the
# registers whose mean arrival the budget counts from. The top gets 40% of
# the period for them (272 ps at 680 ps), so that the gate's enable setup
# keeps the same margin as the data inputs.
set gate_budget [expr {0.4 * $period}]
set gate_inputs [get_ports {clk_en rst_n scan_en}]
set_input_delay {*}$outside -max $gate_budget $gate_inputs
set_input_delay {*}$outside -min 0.0 $gate_inputs

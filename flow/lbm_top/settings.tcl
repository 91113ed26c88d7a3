# floorplan
set macro_masters {fakeram_256x128}
set bank_master fakeram_256x128
set tile_master lbm_tile

set die_height 369.9
set die_width [expr {2 * $die_height}]
set notch_x [expr {round(0.65 * $die_width / 0.054) * 0.054}]
set notch_y [expr {$die_height / 2}]
set core_margin 1.08

set port_strip_width 16.2
set bank_columns 9
set pair_channel 14.0
set bank_row_gap 1.08
set tile_channel 24.0
# Plain channels of 12 um hold no rows, cells or straps, with M1 open in them
# and in a band above each mouth, and only each channel net's driver and
# receiver stand in a column over the mouth. They need the tile's data pins
# in its north band (data_pin_band in the tile's settings). With
# plain_channels 0 the flow builds 24 um channels with the W0 and R1
# registers beside the pins, as in release 1.4.
set plain_channels 0
set channel_band 3.0
# share of the column over each mouth that its cells fill
set channel_column_density 0.6
# the inverter that drives a tile input across a channel
set channel_driver INVx6
# the buffer through which a result register takes its channel net
set channel_receiver BUFx2_ASAP7_75t_R

# direction and buffer of a bank, and lane of a tile, from the instance names
set bank_name_pattern {pair\D*(\d+)\D.*\.u_bank_([ab])}
set tile_name_pattern {tile\D*(\d+)}
set result_name_pattern {^u_feeder\.result\\?\[(\d+)}
set input_name_pattern {^u_feeder\.tile_input\\?\[(\d+)}
set transport_name_pattern {^u_feeder\.transport\\?\[(\d+)}
# a register-to-register hop that fits one cycle, in um of Manhattan length
# (the floorplan document, section Wire reach in one cycle)
set transport_reach 450.0
# registers held beside the port that they count, and how far into the core
set port_registers {{^u_stream_load\.(position|address)\\?\[} s_axis_tvalid}
set port_register_inset 10.0
set input_valid_pattern {^u_feeder\.tile_input_valid\\?\[(\d+)}

set macro_halo {1.08 0.54}
set tap_distance 25

# power grid
set bump_pitch 40.0
set bump_length 16.0
set mesh_pitch 8.0
set mesh_width 1.6
# the mesh and bumps as the ECO stage reinforces them
set eco_mesh_width 2.0
# the core grid's M5 straps, whose supplies alternate from the first named
# here (flow/lbm_top/pdn.tcl)
set core_m5_width 0.12
set core_m5_pitch 5.4
set core_m5_offset 1.35
set core_m5_nets {VSS VDD}
# the largest distance from a pair channel's end to its first strap of each
# supply, in um, beyond which the channel gets a strap near that end
set channel_strap_gap 2.0
set eco_bump_length 24.0

# placement
set place_density 0.55

# Long nets of the top run on M4 and M5, whose resistance is about half the
# platform's average, and are cut for repeaters at 200 um.
set signal_wire_layers {M4 M5}
set max_wire_length 200
set keep_port_buffers 1

# routing
set min_route_layer [expr {$plain_channels ? "M1" : "M2"}]
# M1 at its extracted values, in kohm and fF per um
set m1_resistance 0.031
set m1_capacitance 0.20
set channel_layers M1-M7
set max_route_layer M7

# scan
set scan_chains {{clk 44 19} {pclk 63 1}}
set scan_max_length 1000
set scan_reset {{rst_n 0} {presetn 0}}
set scan_reset_edges {clk 59 pclk 4}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 5.0
# SRAM clock pins nearer the mean flop arrival than this are moved up
set sram_lead_min 15.0
# routed clock nets are held below the plan's 80 ps with some margin
set clock_slew_limit 75.0
# the driver and wide rule of clock nets over the slew limit, and their
# layers (flow/lbm_top/clock_rules.tcl; the floorplan document, section
# Clock tree routing)
set clock_slew_driver BUFx24_ASAP7_75t_L
# drive that a slow net's driver needs behind it to be upsized
set clock_upsize_parent 12
set clock_rule_layers M6
set clock_wide_width 0.16
set clock_wide_spacing 0.072
set clock_upper_layers M6-M7
set clock_leaf_layers M4-M7
# seeds of the router tried on a wide clock net left with a marker, and
# how far over the slew limit its route may stay (flow/lbm_top/clock_rules.tcl)
# Each seed routes the whole top again, 2 to 4 minutes. Where the wide rule
# makes a net slower, no seed meets the limit, and the next round takes the
# rule back.
set clock_route_seeds 4
set clock_slew_slack 2.0
# Skew of clk that the ECO stage's leaf resizing aims at, in ps, and the
# corner at which it is measured (flow/lbm_top/clock_skew.tcl); the clock
# plan allows 60 ps at SS, and sign-off's extraction and the last timing
# repair move single leaves by a few ps.
set clock_skew_goal 50.0
set clock_skew_corner SS
set clock_skew_rounds 2

# setup slack that the ECO stage's last repair aims at beyond its reading of
# sign-off, in ps. The reading takes late data 3% slower than the router's
# extraction, but the long transport nets read 3.6% slower at sign-off and
# their capture clock 5 ps earlier, so 5 ps left one at +3.1 ps.
set eco_setup_margin 15.0

# recovery holds slew to 300 ps, as the ECO stage's second pass does
set recover_max_transition 300

# global route
# With plain channels the upper layers keep a smaller reserve, because the
# strip above the tiles then carries the channels' nets east and west.
set route_adjustments {M2-M7 0.25}
if {$plain_channels} {
  set route_adjustments {M1-M3 0.25 M4 0.10 M5 0.15 M6 0.10 M7 0.15}
}

# floorplan
# The outline was fixed at RTL freeze from the first synthesis at 66%. The
# floorplan stage fails if the cells would fill more of the core than the
# utilization check's tolerance allows.
set die_size {81.378 162.81}
set max_utilization 0.67
set core_margin 1.08

set macro_masters {}
set macro_halo {2.0 2.0}
set tap_distance 25

# pins
# With the band on, the data pins stand at the north end of the west and east
# edges, so that the nets of a plain channel between tiles stay short (the
# floorplan document, section Tile pins). Off, they are spread over the whole
# edge as in release 1.4.
set data_pin_band 0
set data_pin_step 3
set north_pin_step 5

# routing layers
set min_route_layer M2
set max_route_layer M6
set min_clock_layer M4

# placement
set place_density 0.70

# scan
set scan_chains {{clk 0 11}}
set scan_max_length 1000
set scan_not_last {}
set scan_reset {{rst_n 0}}
set scan_reset_edges {clk 1}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 5.0

# global route
set route_adjustments {M2-M6 0.25}

# every port on the west edge, none on the notch edges
exclude_io_pin_region -region top:* -region right:* -region bottom:*

# stream ports and the clock at the height of the transport strip, apb
# above them, scan below
proc west_group {patterns from to} {
  set ports [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
  set_io_pin_constraint -pin_names $ports -region left:$from-$to
  set_io_pin_constraint -pin_names $ports -group -order
}
west_group {scan_en scan_in* scan_out*} 4.0 [expr {$notch_y - 75}]
west_group {s_axis_*} [expr {$notch_y - 72}] [expr {$notch_y - 3}]
west_group {clk rst_n} [expr {$notch_y - 2}] [expr {$notch_y + 2}]
west_group {m_axis_*} [expr {$notch_y + 3}] [expr {$notch_y + 72}]
west_group {pclk presetn apb_*} [expr {$notch_y + 75}] [expr {$die_height - 4.0}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0

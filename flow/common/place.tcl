source flow/common/load.tcl

# first placement, for the scan order
global_placement -density $place_density
if {[file exists flow/$level/pin_registers.tcl]} {
  source flow/$level/pin_registers.tcl
}
source flow/common/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement

# Legalizing moves repeaters that stood over macros by up to hundreds of
# microns, so the repair runs once more on the legal placement.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

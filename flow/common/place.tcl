source flow/common/load.tcl

# first placement, for the scan order
global_placement -density $place_density
source flow/common/scan_stitch.tcl

global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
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

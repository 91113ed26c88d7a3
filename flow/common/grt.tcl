source flow/common/load.tcl

set_wire_rc -clock -layer M5
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(OUTPUT)_congestion.rpt

estimate_parasitics -global_routing
read_sdc_against_tree
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $::env(OUTPUT)_congestion.rpt

estimate_parasitics -global_routing
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

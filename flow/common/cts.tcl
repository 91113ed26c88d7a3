source flow/common/load.tcl

# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
if {[file exists flow/$level/clock_plan.tcl]} {
  source flow/$level/clock_plan.tcl
}
estimate_parasitics -placement
read_sdc_against_tree

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

report_clock_skew
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

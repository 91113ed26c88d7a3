source flow/common/load.tcl

set_wire_rc -clock -layer M5
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(OUTPUT)_congestion.rpt
detailed_route -output_drc $::env(OUTPUT)_drc.rpt -verbose 1

# The router can stop with a few knots left after its rounds. A further call
# starts from its wires, so it is given up to two more.
for {set call 2} {$call <= 3} {incr call} {
  if {![file exists $::env(OUTPUT)_drc.rpt]} {
    error "route: the router wrote no $::env(OUTPUT)_drc.rpt"
  }
  set report [open $::env(OUTPUT)_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {!$left} break
  puts "route: $left violations left, detailed routing call $call"
  detailed_route -output_drc $::env(OUTPUT)_drc.rpt -verbose 1
}

# The stages' own repair works on estimated wires. Once the design is
# routed, timing is repaired on extracted wires by the tools' own round of
# repair and rerouting. Timing sees extracted wires only through a SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
read_sdc_against_tree
if {[file exists flow/$level/clock_slew.tcl]} {
  source flow/$level/clock_slew.tcl
}
source $::env(ROUTE_REPAIR)

filler_placement $fill_masters
check_placement
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
read_sdc_against_tree
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

source flow/common/load.tcl

# the routed design timed on its own extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
read_sdc_against_tree
report_worst_slack -max
report_tns
report_worst_slack -min

# the level's clock changes, ahead of the last repair so that it sees them
if {$::env(ECO_LAST) && [file exists flow/$level/eco_clock.tcl]} {
  source flow/$level/eco_clock.tcl
}
# the last violations, repaired and rerouted in rounds on the routed database
source $::env(ECO_REPAIR)
# the level's own changes on the routed database, after the last repair
if {$::env(ECO_LAST) && [file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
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

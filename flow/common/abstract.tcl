source flow/common/load.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
} else {
  set_wire_rc -clock -layer M5
  if {$::env(PARASITICS) eq "extracted"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(OUTPUT).spef
    read_spef $::env(OUTPUT).spef
  } else {
    estimate_parasitics -$::env(PARASITICS)
  }
  if {$tree_built} {
    read_sdc_against_tree
  }
  write_timing_model -library_name $::env(OUTPUT_NAME) $::env(OUTPUT).lib
}

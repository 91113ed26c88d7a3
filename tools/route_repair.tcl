# setup and hold repaired on extracted wires, with routing redone in rounds
repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# the router's rules checked on the repaired routing
drt::check_drc -output_file $::env(OUTPUT)_drc.rpt

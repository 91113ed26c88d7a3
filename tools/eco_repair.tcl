# The top's cells take a fifth of its rows, so area is priced low, and the
# repair may also shorten late nets and move late registers' clocks.
set_opt_config -area_per_period 20
repair_routed_timing -all_gains -more_rounds -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# the router's rules checked on the repaired routing
drt::check_drc -output_file $::env(OUTPUT)_drc.rpt

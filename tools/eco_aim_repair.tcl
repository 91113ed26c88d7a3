# The ECO stage's second pass, in a session of its own on the first pass's
# database, aims at sign-off's reading. The layout tool's extraction reads
# long wires faster than sign-off's extraction of the same layout: after the
# first pass the top met 680 ps in its own timer and missed it by 17.7 ps at
# sign-off (runs/top_signoff_3.rst). Late data are read 3% slower, without
# crosstalk, which sign-off does not count, and slew is held to 300 ps
# against the libraries' 320 ps.
# Without a margin the repair stops where the aim reads zero, and paths whose
# long wires read more than 3% slower at sign-off end short of it, so it aims
# $eco_setup_margin beyond (the level's settings).
set_opt_config -area_per_period 20
set_signoff_aim -share 1.03 -coupling 1 -stacks 0 -early 1 -ports 0
set_max_transition 300 [current_design]
report_worst_slack -max
report_tns
repair_routed_timing -all_gains -more_rounds -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# the router's rules checked on the repaired routing
drt::check_drc -output_file $::env(OUTPUT)_drc.rpt

# The aim is kept in the database; later stages time plainly.
set_signoff_aim -off

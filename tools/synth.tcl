source flow/common/platform.tcl

set level $::env(LEVEL)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lefs
read_liberty [corner_libs SS]
foreach name $::env(MACROS) {
  read_liberty [macro_lib $name]
}
set_dont_use $dont_use_cells

# every constant output gets its own tie cell, so that stitching can free
# the tied scan outputs one by one
set_tie_cells -low $tie_low -high $tie_high -per_port

# registers stay as written and store the source's value, so that the
# sign-off rtl check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach name $::env(BLACKBOXES) {
  read_rtl -blackbox $name
}
read_rtl -top $level {*}$::env(RTL_FILES)

set ::env(SIGNOFF_MODE) flow
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize
write_netlist $::env(OUT)

report_results > $::env(REPORT)
report_cell_usage >> $::env(REPORT)
report_checks -path_count 5 >> $::env(REPORT)

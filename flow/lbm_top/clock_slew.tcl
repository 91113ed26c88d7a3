# Routed clock nets that break the plan's slew limit at a pin, mostly long
# nets that the router took through crowded lower layers in short jogs, are
# routed again without the tree's wider spacing. The tree itself stays.
set block [ord::get_db_block]
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clk" || [$net getName] eq "pclk"} continue
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst > $clock_slew_limit} {
    lappend slow_nets $net
    puts "clock slew: [$net getName] [format %.1f $worst] ps"
  }
}
if {[llength $slow_nets]} {
  global_route -start_incremental
  foreach net $slow_nets {
    $net setNonDefaultRule NULL
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(OUTPUT)_clock_drc.rpt -verbose 0
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(OUTPUT).spef
  read_spef $::env(OUTPUT).spef
  read_sdc_against_tree
}
puts "clock slew: [llength $slow_nets] clock nets routed again"

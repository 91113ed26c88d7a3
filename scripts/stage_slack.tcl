# Setup slack of listed register-to-register paths on one stage's database,
# with the parasitics that the stage itself reads: the placement estimate
# (place, cts), the global route (grt) or a SPEF (routed stages). Run in
# the layout tool with the flow's loading script:
#   LEVEL=... INPUT_DB=build/LEVEL/STAGE.odb PARASITICS=placement|global_routing|extracted
#   [SPEF=...] PATHS=list.tsv OUT=result.tsv
# PATHS holds one path a line: endpoint pin and startpoint pin, tab apart.
# OUT gets the endpoint, the startpoint, the path's slack and the
# endpoint's slack (ps), and the stage's worst slack on a last line.
# With WORST=N in place of PATHS, the N worst paths of clk, one an endpoint,
# are written to OUT as such a list.
source flow/common/load.tcl

if {$tree_built} {
  # clock wires as the stages after the tree estimate them
  set_wire_rc -clock -layer M5
} else {
  # an ideal clock reaches the macros' clock pins with the placement stage's
  # slew
  set macro_clocks [get_pins -of_objects [get_cells -filter "is_macro == 1" *] -filter "name == clk"]
  foreach scene [get_scenes] {
    set_assigned_transition -scene [get_name $scene] 30.0 $macro_clocks
  }
}
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted { read_spef $::env(SPEF) }
  default { error "stage_slack: unknown parasitics $::env(PARASITICS)" }
}
if {$tree_built} {
  read_sdc_against_tree
}

# a pin, or a port where the name has no instance part
proc pin_of {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $escaped]
  if {![llength $pin]} {
    set pin [get_ports -quiet $escaped]
  }
  if {![llength $pin]} {
    error "stage_slack: no pin or port $name"
  }
  return $pin
}

# the launching cell of a startpoint, or the port itself
proc start_of {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $escaped]
  if {[llength $pin]} {
    return [get_cells -of_objects $pin]
  }
  return [pin_of $name]
}

if {[info exists ::env(WORST)]} {
  set out [open $::env(OUT) w]
  foreach path [find_timing_paths -path_delay max -group_path_count $::env(WORST) \
      -endpoint_path_count 1 -sort_by_slack -path_group clk] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out "$end\t$start"
  }
  close $out
  exit
}
set in [open $::env(PATHS)]
set out [open $::env(OUT) w]
set count 0
while {[gets $in line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line \t] end start
  set end_pin [pin_of $end]
  set start_inst [start_of $start]
  set paths [find_timing_paths -from $start_inst -to $end_pin -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "stage_slack: no path from $start to $end"
  }
  set slack [format %.2f [get_property [lindex $paths 0] slack]]
  set end_slack [format %.2f [get_property $end_pin slack_max]]
  puts $out [join [list $end $start $slack $end_slack] \t]
  incr count
}
puts $out [join [list worst - [format %.2f [sta::worst_slack -max]] -] \t]
close $in
close $out
puts "stage_slack: $count paths timed"

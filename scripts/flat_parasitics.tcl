source flow/common/load.tcl
set block [ord::get_db_block]

# A routed layout is extracted. A placed one gets placement estimates, so
# that the top can be timed before it is routed.
set routed 0
set placed 1
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}

set output $::env(OUTPUT)
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $output.spef
  puts "flat: $level extracted from its wires"
} elseif {$placed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $output.spef
  puts "flat: $level estimated from its placement"
} else {
  puts "flat: fail, $level in $::env(INPUT_DEF) is neither placed nor routed"
  exit 1
}

# physical cells have no timing view and are left out of the netlist
write_verilog -remove_cells [concat $fill_masters $tap_master] $output.v

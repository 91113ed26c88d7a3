source flow/common/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc verdict {name failures detail} {
  puts "check: $name [expr {$failures ? "fail" : "pass"}] $detail"
}

# constraints
check_setup -verbose

# macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros [llength $illegal] "[llength $macros] macros [lrange $illegal 0 4]"

# supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [llength $open] "[llength $open] open [lrange $open 0 4]"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} result]
  verdict grid_$net [expr {$failed || !$result}] $net
}

# placement
set failed [catch {check_placement} result]
verdict placement $failed $result

# routing: the router's last violations and nets left without wires
if {$::env(PARASITICS) eq "extracted"} {
  set report [open $::env(ROUTE_DRC)]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  verdict routing [expr {$violations + [llength $unrouted]}] \
    "$violations violations, [llength $unrouted] unrouted nets [lrange $unrouted 0 4]"
}

# timing at SS in the functional mode
set_wire_rc -clock -layer M5

# before the tree, macros' clock pins get a built tree's slew, as in the
# layout stages, or their timing views read far off their tables
if {!$tree_built && [llength $macros]} {
  set macro_clocks [get_pins -of_objects [get_cells [lmap inst $macros {$inst getName}]] -filter "name == clk"]
  foreach scene [get_scenes] {
    set_assigned_transition -scene [get_name $scene] 30.0 $macro_clocks
  }
}
if {$::env(PARASITICS) eq "extracted"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  read_sdc_against_tree
}
puts "figure: setup_slack [sta::worst_slack -max]"
puts "figure: setup_tns [sta::total_negative_slack -max]"
puts "figure: hold_slack [sta::worst_slack -min]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

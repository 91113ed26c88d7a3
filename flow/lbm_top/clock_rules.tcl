# The wide clock rule and the repair of clock slew on the routed database,
# from the slew budget in the floorplan document (section Clock tree
# routing).
#
# A clock net whose extracted slew passes the limit at a pin takes
# clock_wide, 0.16 um on M6 and M7 (clock_rule_layers), the next width after
# the minimum (0.032 um) that the kit's width table allows, at the 0.072 um
# of spacing that the table asks of it: five tracks of M6 or M7. It is then
# routed again on M6 and M7 (clock_upper_layers), or on M4 to M7
# (clock_leaf_layers) if it reaches a register's or a macro's clock pin, so
# that the wide rule is not sidestepped on M4 and M5 at the minimum width.

proc clock_wide_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_wide]
  if {$rule eq "NULL"} {
    create_ndr -name clock_wide -width [list $::clock_rule_layers $::clock_wide_width] \
      -spacing [list $::clock_rule_layers $::clock_wide_spacing]
    set rule [$block findNonDefaultRule clock_wide]
  }
  return $rule
}

# Is the net a leaf of the tree: does it reach a register's or a macro's
# clock pin rather than only the tree's own buffers?
proc clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
      return 1
    }
  }
  return 0
}

# the clock nets that a buffer of the tree drives
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getBTermCount] == 0 && [$net getFirstDriverInst] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# On extracted wires, in rounds: every tree net with a pin over the limit
# takes clock_wide and is routed again. A net that the wide rule made slower
# gets its former rule and layers back and is routed again, and is left so.
# The rounds end when no net is left to change. The SPEF of the result is
# written to $spef and read back. Returns the number of nets left over the
# limit.
proc repair_clock_slew {limit rounds spef drc_report} {
  set wide [clock_wide_rule]
  set tried [dict create]
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_sdc_against_tree
  for {set round 1} {$round <= $rounds} {incr round} {
    set slow {}
    set back {}
    foreach net [tree_nets] {
      set slew [clock_net_slew $net]
      set name [$net getName]
      if {[dict exists $tried $name]} {
        lassign [dict get $tried $name] before rule state
        if {$state eq "wide" && $slew > $before} {
          puts [format "clock slew: round %d %s %.1f ps with the wide rule, %.1f ps before: rule taken back" \
            $round $name $slew $before]
          lappend back $net
          dict set tried $name [list $before $rule back]
        } elseif {$slew > $limit} {
          puts [format "clock slew: round %d %s %.1f ps, left (%s)" $round $name $slew \
            [expr {$state eq "wide" ? "wide already" : "slower when wide"}]]
        }
        continue
      }
      if {$slew <= $limit} continue
      puts [format "clock slew: round %d %s %.1f ps" $round $name $slew]
      dict set tried $name [list $slew [$net getNonDefaultRule] wide]
      lappend slow $net
    }
    if {![llength $slow] && ![llength $back]} break
    global_route -start_incremental
    set upper {}
    set leaves {}
    foreach net $slow {
      $net setNonDefaultRule $wide
      odb::dbWire_destroy [$net getWire]
      if {[clock_leaf $net]} {
        lappend leaves $net
      } else {
        lappend upper $net
      }
    }
    foreach net $back {
      $net setNonDefaultRule [lindex [dict get $tried [$net getName]] 1]
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [info commands route_nets_on]]} {
      route_nets_on $::clock_upper_layers $upper
      route_nets_on $::clock_leaf_layers $leaves
      route_nets_free $back
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 0
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_sdc_against_tree
  }
  set open 0
  foreach net [tree_nets] {
    if {[clock_net_slew $net] > $limit} {
      incr open
    }
  }
  puts "clock slew: $open clock nets over $limit ps after [expr {min($round, $rounds)}] rounds"
  return $open
}

# The repair of clock slew on the routed database, from the slew budget in
# the floorplan document (section Clock tree routing).
#
# A tree net whose extracted slew passes the limit at a pin gets the
# strongest clock buffer as its driver (clock_slew_driver) and the rule
# clock_wide: 0.16 um on M6 (clock_rule_layers), the next width after the
# minimum (0.032 um) that the kit's width table allows, at the 0.072 um of
# spacing that the table asks of it, five tracks of M6. It is then routed
# again on M6 and M7 (clock_upper_layers), or on M4 to M7
# (clock_leaf_layers) if it reaches a register's or a macro's clock pin, so
# that the rule is not sidestepped on M4 and M5 at the minimum width. M7
# keeps the minimum width: with the wide rule on M7 too, the router joined
# two parallel M7 runs of one net by a short M6 jog and left a 0.032 um gap
# between them, which the kit allows no patch for (M7 takes rectangles only).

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

# removes a net's routed wire, where it has one
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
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

# Gives the drivers of the nets the strongest clock buffer, legalizes the
# placement around them and destroys the wires of every net of a cell that
# moved. Runs inside an incremental global route, with the fillers out.
proc upsize_clock_drivers {nets} {
  set block [ord::get_db_block]
  set strongest [[ord::get_db] findMaster $::clock_slew_driver]
  set drivers {}
  foreach net $nets {
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && [$driver getMaster] ne $strongest
        && [regexp {^BUF} [[$driver getMaster] getName]]} {
      lappend drivers $driver
    }
  }
  if {![llength $drivers]} {
    return 0
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  foreach driver $drivers {
    puts "clock slew: [$driver getName] [[$driver getMaster] getName] to $::clock_slew_driver"
    $driver swapMaster $strongest
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {$inst in $drivers || [dict get $places [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
  }
  foreach net [lsort -unique $touched] {
    destroy_wire $net
  }
  return [llength $drivers]
}

# the nets named by the router's rule check in a report
proc marked_nets {report} {
  set names {}
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[string match "*srcs:*" $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $in
  return [lsort -unique $names]
}

# Nets that the router left with a rule check marker after a clock net was
# routed again (the wide rule on M7 left one, see above). Each such net is
# routed again with the router's seeds 1, 2 and on, up to
# $::clock_route_seeds, until a route leaves it without a marker, adds none
# elsewhere and keeps its slew within $::clock_slew_slack ps of the limit.
# Ends with the rule check in $drc_report; returns the number of nets
# marked.
proc clean_clock_routes {nets limit drc_report} {
  drt::check_drc -output_file $drc_report
  set marked {}
  foreach net $nets {
    if {[$net getName] in [marked_nets $drc_report]} {
      lappend marked $net
    }
  }
  foreach net $marked {
    set others [llength [lsearch -all -inline -not -exact [marked_nets $drc_report] [$net getName]]]
    set kept 0
    for {set seed 1} {$seed <= $::clock_route_seeds} {incr seed} {
      reroute_net $net $seed $drc_report
      set names [marked_nets $drc_report]
      set slew [clock_net_slew $net]
      puts [format "clock slew: %s routed with seed %d: %d nets marked, %.1f ps" \
        [$net getName] $seed [llength $names] $slew]
      if {[$net getName] ni $names && [llength $names] <= $others
          && $slew <= $limit + $::clock_slew_slack} {
        set kept 1
        break
      }
    }
    if {$kept} {
      puts "clock slew: [$net getName] kept with seed $seed"
    } else {
      puts "clock slew: [$net getName] found no route within $::clock_route_seeds seeds"
    }
  }
  return [llength [marked_nets $drc_report]]
}

proc reroute_net {net seed drc_report} {
  global_route -start_incremental
  destroy_wire $net
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 0 -or_seed $seed
  drt::check_drc -output_file $drc_report
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::clock_spef
  read_spef $::clock_spef
  read_sdc_against_tree
}

# On extracted wires, in rounds: every tree net with a pin over the limit
# gets the strongest driver and clock_wide and is routed again, with other seeds of the router where
# it is left with a rule check marker. A net that the wide rule made slower
# gets its former rule and layers back and is routed again, and is left so.
# The rounds end when no net is left to change. The SPEF of the result is
# written to $spef and read back. Returns the number of nets left over the
# limit.
proc repair_clock_slew {limit rounds spef drc_report} {
  set ::clock_spef $spef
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
    remove_fillers
    global_route -start_incremental
    upsize_clock_drivers $slow
    filler_placement $::fill_masters
    set upper {}
    set leaves {}
    foreach net $slow {
      $net setNonDefaultRule $wide
      destroy_wire $net
      if {[clock_leaf $net]} {
        lappend leaves $net
      } else {
        lappend upper $net
      }
    }
    foreach net $back {
      $net setNonDefaultRule [lindex [dict get $tried [$net getName]] 1]
      destroy_wire $net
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
    clean_clock_routes [concat $slow $back] $limit $drc_report
  }
  set open 0
  foreach net [tree_nets] {
    if {[clock_net_slew $net] > $limit} {
      incr open
    }
  }
  drt::check_drc -output_file $drc_report
  puts "clock slew: $open clock nets over $limit ps after [expr {min($round, $rounds)}] rounds,\
    [llength [marked_nets $drc_report]] nets with rule check markers"
  return $open
}

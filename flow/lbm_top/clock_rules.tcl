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

# Moves a clock driver to the middle of its loads' bounding box, where the
# longest branch of its net is shortest. The upsized driver does not fit
# where the tree builder put it, and the legalizer had moved one 19 um away
# from its loads, which left its net at 83 ps with the wide rule.
proc centre_driver {driver} {
  set net [[$driver findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} return
  set master [$driver getMaster]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2}]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}

# Splits a clock net's loads in two along the longer side of their bounding
# box, and gives the far half a copy of the driver, fed from the driver's
# own input. Both drivers are then centred on their loads. A net whose
# upsized and centred driver still leaves it over the limit has too much
# wire for one driver: one such net of ten loads over 57 x 86 um stayed at
# 83 ps with BUFx24 and the wide rule.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver [$net getFirstDriverInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] - x y
    lappend loads [list $iterm $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set name [$driver getName]_split
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  $copy_net setNonDefaultRule [$net getNonDefaultRule]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  centre_driver $driver
  centre_driver $copy
  puts "clock slew: [$net getName] split, [llength $far] of [llength $loads] loads to $name"
  return $copy_net
}

# The drive of a clock buffer from its master's name (BUFx12f is 12); the
# clock port, which has no cell, counts as strong.
proc buffer_strength {inst} {
  if {$inst eq "NULL"} {
    return 1000
  }
  return [master_strength [$inst getMaster]]
}

proc master_strength {master} {
  if {[regexp {^BUFx(\d+)} [$master getName] -> strength]} {
    return $strength
  }
  return 0
}

# Gives the drivers of the nets the strongest clock buffer, centres them on
# their loads, splits the nets of $splits, legalizes the placement around
# them and destroys the wires of every net of a cell that moved. Runs inside an incremental global route, with the fillers out.
# Returns the other clock nets whose wires it destroyed, such as the net
# into an upsized driver.
proc upsize_clock_drivers {nets {splits {}}} {
  set block [ord::get_db_block]
  set strongest [[ord::get_db] findMaster $::clock_slew_driver]
  set tree_buffer [[ord::get_db] findMaster $::clock_root_buffer]
  set drivers {}
  foreach net $nets {
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && [$driver getMaster] ne $strongest
        && [regexp {^BUF} [[$driver getMaster] getName]]} {
      lappend drivers $driver
    }
  }
  if {![llength $drivers] && ![llength $splits]} {
    return {}
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  # A driver weaker than the tree's own buffer takes that buffer first: a
  # BUFx4 made BUFx24 brought its 1,085 flops so much earlier that an SRAM's
  # clock came after the mean flop arrival at FF.
  foreach driver $drivers {
    set master [expr {[buffer_strength $driver] < [master_strength $tree_buffer] ? $tree_buffer : $strongest}]
    puts "clock slew: [$driver getName] [[$driver getMaster] getName] to [$master getName]"
    $driver swapMaster $master
    centre_driver $driver
  }
  set added {}
  foreach net $splits {
    lappend added [split_clock_net $net]
    lappend drivers [$net getFirstDriverInst] [[lindex $added end] getFirstDriverInst]
  }
  global_connect
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {$inst in $drivers || ![dict exists $places [$inst getName]]
        || [dict get $places [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched $net
        }
      }
    }
  }
  set clocks {}
  foreach net [lsort -unique [concat $touched $added]] {
    destroy_wire $net
    if {[$net getSigType] eq "CLOCK" && $net ni $nets} {
      lappend clocks $net
    }
  }
  return $clocks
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
# Where no seed does, the net is routed again with the seed that gave the
# lowest slew without a marker. A seed that leaves the net open is passed
# by, because the rule check marks no open and extraction refuses the layout
# (one seed left a strip net open on M1 at a crowded pin). Ends with the
# rule check in $drc_report; returns the number of nets marked.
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
    set best {}
    set closed 0
    for {set seed 1} {$seed <= $::clock_route_seeds} {incr seed} {
      set closed [reroute_net $net $seed $drc_report]
      if {!$closed} {
        puts "clock slew: [$net getName] routed with seed $seed: left open"
        continue
      }
      set names [marked_nets $drc_report]
      set slew [clock_net_slew $net]
      puts [format "clock slew: %s routed with seed %d: %d nets marked, %.1f ps" \
        [$net getName] $seed [llength $names] $slew]
      set clean [expr {[$net getName] ni $names && [llength $names] <= $others}]
      if {$clean && $slew <= $limit + $::clock_slew_slack} {
        set kept 1
        break
      }
      if {$clean && (![llength $best] || $slew < [lindex $best 0])} {
        set best [list $slew $seed]
      }
    }
    if {$kept} {
      puts "clock slew: [$net getName] kept with seed $seed"
    } elseif {[llength $best]} {
      set seed [lindex $best 1]
      if {![reroute_net $net $seed $drc_report]} {
        error "clock slew: [$net getName] left open with seed $seed, which had closed it before"
      }
      puts [format "clock slew: %s kept with seed %d, %.1f ps, the lowest without a marker" \
        [$net getName] $seed [clock_net_slew $net]]
    } else {
      puts "clock slew: [$net getName] found no route within $::clock_route_seeds seeds"
      if {!$closed} {
        error "clock slew: [$net getName] is left open"
      }
    }
  }
  return [llength [marked_nets $drc_report]]
}

# returns 0 where extraction refuses the route, as it does an open net
proc reroute_net {net seed drc_report} {
  global_route -start_incremental
  destroy_wire $net
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 0 -or_seed $seed
  drt::check_drc -output_file $drc_report
  if {[catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules}]} {
    return 0
  }
  write_spef $::clock_spef
  read_spef $::clock_spef
  read_sdc_against_tree
  return 1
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
    set splits {}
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
        } elseif {$slew > $limit && $state eq "wide"} {
          puts [format "clock slew: round %d %s %.1f ps with the wide rule: split" $round $name $slew]
          lappend splits $net
          dict set tried $name [list $before $rule split]
        } elseif {$slew > $limit} {
          puts [format "clock slew: round %d %s %.1f ps, left (%s)" $round $name $slew \
            [expr {$state eq "split" ? "split already" : "slower when wide"}]]
        }
        continue
      }
      if {$slew <= $limit} continue
      # Behind a weaker buffer than x$::clock_upsize_parent, an upsized driver
      # slows the net above it: a BUFx24 behind a BUFx4 made that net's other
      # 1,085 flops 8 to 21 ps later and the tree's skew 66.9 ps. The wide
      # rule alone made such nets slower. Their loads are split instead.
      set parent [[[$net getFirstDriverInst] findITerm A] getNet]
      if {[buffer_strength [$parent getFirstDriverInst]] < $::clock_upsize_parent} {
        puts [format "clock slew: round %d %s %.1f ps behind a weak buffer: split" $round $name $slew]
        dict set tried $name [list $slew [$net getNonDefaultRule] split]
        lappend splits $net
        continue
      }
      puts [format "clock slew: round %d %s %.1f ps" $round $name $slew]
      dict set tried $name [list $slew [$net getNonDefaultRule] wide]
      lappend slow $net
    }
    if {![llength $slow] && ![llength $back] && ![llength $splits]} break
    remove_fillers
    global_route -start_incremental
    set neighbours [upsize_clock_drivers $slow $splits]
    filler_placement $::fill_masters
    set upper {}
    set leaves {}
    foreach net $slow {
      $net setNonDefaultRule $wide
      destroy_wire $net
    }
    # A clock net that the upsizing opened keeps its rule and is held to the
    # same layers as a repaired one. Routed free, the net into an upsized
    # driver rose from 56 to 85 ps and from 72 to 129 ps, and the next round
    # upsized its own driver in turn.
    set parted {}
    foreach net $splits {
      lappend parted $net [[ord::get_db_block] findNet [$net getName]_split]
    }
    foreach net [concat $slow $neighbours] {
      if {$net in $parted} continue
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
      route_nets_free [concat $back $parted]
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 0
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_sdc_against_tree
    clean_clock_routes [concat $slow $back $splits] $limit $drc_report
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

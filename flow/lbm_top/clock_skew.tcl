# The skew of clk at SS on the routed database, brought inside the clock
# plan's bound (specification, section Clock trees) by the size of the leaf
# buffers. Needs flow/lbm_top/clock_rules.tcl.
#
# The tree builder, as the clock stage runs it, sets no bound on skew.
# Below one parent, a leaf of the
# top's tree with 22 to 30 flip-flops clocks them about 10 ps sooner as a
# BUFx12f than as a BUFx8, and the builder gives both sizes: the earliest
# flip-flops of the tree hung from the BUFx12f leaves of one branch, the
# latest from the BUFx8 leaves at the far end of another. A leaf whose
# earliest flip-flop comes more than half of $::clock_skew_goal before the
# mean flip-flop arrival takes the next weaker buffer of $::clock_buffers,
# and one whose latest comes more than half of it after the mean takes the
# next stronger one. Arrivals are midpoints of early and late at
# $::clock_skew_corner, as the clock plan measures them. Sizing a parent
# instead did not serve: a BUFx24 in place of the BUFx12f above the latest
# leaves made them later (479.7 to 483.4 ps), since it loads its own parent
# more.

# early and late arrival of the rising clock edge at a pin, at one corner
proc clock_pin_arrival {clock pin corner} {
  set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

# Arrival of the clock at every register that a leaf of the tree drives:
# a dict from each leaf net to the list of its registers' arrivals.
proc leaf_arrivals {clock corner} {
  set arrivals [dict create]
  foreach net [tree_nets] {
    if {![clock_leaf $net]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV)} [$master getName]]} continue
      set pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      set arrival [clock_pin_arrival $clock $pin $corner]
      if {$arrival ne ""} {
        dict lappend arrivals $net $arrival
      }
    }
  }
  return $arrivals
}

# the clock buffer of $::clock_buffers one step weaker (-1) or stronger
# (+1) than a master, or none at either end of the list
proc clock_buffer_step {master step} {
  set index [lsearch -exact $::clock_buffers [$master getName]]
  if {$index < 0 || $index + $step < 0 || $index + $step >= [llength $::clock_buffers]} {
    return {}
  }
  return [[ord::get_db] findMaster [lindex $::clock_buffers [expr {$index + $step}]]]
}

# Reports the spread of the leaves' registers and returns the leaves to
# change, as pairs of driver and new master; with $report 0, reports the
# spread alone.
proc skew_changes {arrivals goal {report 1}} {
  set all [concat {*}[dict values $arrivals]]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$all]] / [llength $all]}]
  set low [expr {$mean - $goal / 2}]
  set high [expr {$mean + $goal / 2}]
  puts [format "clock skew: %d registers, %.1f to %.1f ps, mean %.1f, skew %.1f, band %.1f to %.1f" \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $low $high]
  set changes {}
  if {!$report} {
    return $changes
  }
  dict for {net values} $arrivals {
    set driver [$net getFirstDriverInst]
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    set master {}
    if {$first < $low && $last < $high} {
      set master [clock_buffer_step [$driver getMaster] -1]
    } elseif {$last > $high && $first > $low} {
      set master [clock_buffer_step [$driver getMaster] 1]
    }
    if {$master ne ""} {
      puts [format "clock skew: %s %d registers at %.1f to %.1f ps, %s to %s" [$driver getName] \
        [llength $values] $first $last [[$driver getMaster] getName] [$master getName]]
      lappend changes [list $driver $master]
    }
  }
  return $changes
}

# Swaps the leaves' masters, legalizes the placement around them, routes
# again every net of a cell that changed or moved and extracts the result
# into $spef. Runs with the fillers out.
proc resize_clock_leaves {changes spef drc_report} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  set drivers {}
  foreach change $changes {
    lassign $change driver master
    $driver swapMaster $master
    lappend drivers $driver
  }
  global_connect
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
  set touched [lsort -unique $touched]
  set leaves {}
  set upper {}
  foreach net $touched {
    destroy_wire $net
    if {[$net getSigType] eq "CLOCK"} {
      if {[clock_leaf $net]} {
        lappend leaves $net
      } else {
        lappend upper $net
      }
    }
  }
  if {[llength [info commands route_nets_on]]} {
    route_nets_on $::clock_leaf_layers $leaves
    route_nets_on $::clock_upper_layers $upper
  }
  filler_placement $::fill_masters
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 0
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_sdc_against_tree
  set ::clock_spef $spef
  set marked [clean_clock_routes [concat $leaves $upper] $::clock_slew_limit $drc_report]
  puts "clock skew: [llength $changes] leaves resized, [llength $touched] nets routed again,\
    $marked nets with rule check markers"
}

# Up to $rounds rounds of resizing, each measured on extracted wires; ends
# when no leaf lies outside the band or none can change. A second round
# takes a leaf one size further, or changes one that the first round pushed
# out of the band.
proc balance_clock_skew {clock corner goal rounds spef drc_report} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set changes [skew_changes [leaf_arrivals $clock $corner] $goal]
    if {![llength $changes]} break
    puts "clock skew: round $round, [llength $changes] leaves"
    resize_clock_leaves $changes $spef $drc_report
  }
  skew_changes [leaf_arrivals $clock $corner] $goal 0
}

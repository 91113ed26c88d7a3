source flow/common/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)

set_wire_rc -clock -layer M5
if {$::env(PARASITICS) eq "extracted"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -$::env(PARASITICS)
}
if {$tree_built} {
  read_sdc_against_tree
}

proc report_figures {label} {
  puts "figure: ${label}_setup_slack [format %.2f [sta::worst_slack -max]]"
  puts "figure: ${label}_setup_tns [format %.2f [sta::total_negative_slack -max]]"
  puts "figure: ${label}_hold_slack [format %.2f [sta::worst_slack -min]]"
  puts "figure: ${label}_slew_violations [sta::max_slew_violation_count]"
  puts "figure: ${label}_capacitance_violations [sta::max_capacitance_violation_count]"
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register {inst} {
  [$inst getMaster] isSequential
}

# A level may hold slew below the libraries' limit during recovery: the
# layout tool's timer reads some slews a few tenths of a picosecond lower
# than sign-off's OpenSTA on the same SPEF.
if {[info exists recover_max_transition]} {
  set_max_transition $recover_max_transition [current_design]
}

# The design's worst setup and hold slack must not fall. A pin above its
# margin may lose slack down to the margin, but never below the design's
# worst.
report_figures before
set setup_floor [sta::worst_slack -max]
set hold_floor [sta::worst_slack -min]
set tns_before [sta::total_negative_slack -max]
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]
set setup_keep [expr {max($setup_margin, $setup_floor)}]
set hold_keep [expr {max($hold_margin, $hold_floor)}]

# kept cells
# Registers are never swapped. scan_en reaches the SE pin of every register,
# so any register swap can move the scan enable's arcs in the timing views
# (0.03 ps at FF in the first trial), and a register's clock pin load moves
# the clock arrival of its neighbours on the leaf.
set kept {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set kept $inst register
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [sta::is_clock [sta_pin $iterm]]} {
      dict set kept $inst clock
      break
    }
  }
}

# a cone ends at a register or at the clock network
proc ends_cone {inst} {
  expr {[dict exists $::kept $inst] && [dict get $::kept $inst] ne "port"}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# input port cones, up to the first registers
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
    continue
  }
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [ends_cone $inst]} {
        continue
      }
      dict set kept $inst port
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}

# output port cones, back to the last registers
# Every load on a net of the cone is kept too, because its input capacitance
# is part of the port path.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[ends_cone $inst]} {
        continue
      }
      dict set kept $inst port
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend queue [$in getNet]
        }
      }
    }
  }
}

# side loads of the input cones
foreach {inst reason} $kept {
  if {$reason ne "port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $kept [$load getInst]]} {
        dict set kept [$load getInst] port
      }
    }
  }
}

set kept_counts {}
dict for {inst reason} $kept {
  if {[regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr kept_counts "$reason $vt"
  }
}
puts "recover: kept by reason and flavor: [lsort [lmap {key count} $kept_counts {list {*}$key $count}]]"

# candidates
# Only masters of the same size are taken, so nothing is placed or routed
# again.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $kept $inst] || [$inst isDoNotTouch] || [$master isBlock]} {
    continue
  }
  if {![regexp {^(.*)_(L|SL)$} [$master getName] -> base vt]} {
    continue
  }
  set options {}
  foreach target [expr {$vt eq "SL" ? {R L} : {R}}] {
    set other [$db findMaster ${base}_$target]
    if {$other ne "NULL" && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]
        && [get_lib_cells -quiet [$other getName]] ne ""} {
      lappend options $other
    }
  }
  if {![llength $options]} {
    continue
  }

  # The cell's own pins, its drivers' outputs, whose load changes, and its
  # loads' outputs, whose slew changes also on paths from their other inputs.
  set pins {}
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    lappend pins $pin
    set slack [expr {min($slack, [get_property $pin slack_max])}]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend pins [sta_pin $other]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        foreach load_output [[$other getInst] getITerms] {
          if {[$load_output isOutputSignal]} {
            lappend pins [sta_pin $load_output]
          }
        }
      }
    }
  }
  set pins [lsort -unique $pins]
  lappend candidates [list $inst $slack $options $pins]
}
puts "recover: [llength $candidates] candidates"

# swaps, largest slack first
# Each swap is timed again at once. It stands only if every pin checked
# keeps its setup and hold slack above the floor, or loses none where it was
# below the floor already.
set swaps {}
set tried 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate inst slack options pins
  incr tried
  set floors {}
  foreach pin $pins {
    lappend floors [expr {min([get_property $pin slack_max], $setup_keep)}] \
      [expr {min([get_property $pin slack_min], $hold_keep)}]
  }
  set original [$inst getMaster]
  set chosen ""
  foreach master $options {
    $inst swapMaster $master
    set ok 1
    foreach pin $pins {least_setup least_hold} $floors {
      if {[get_property $pin slack_max] < $least_setup || [get_property $pin slack_min] < $least_hold} {
        set ok 0
        break
      }
    }
    if {$ok} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster $original
  } else {
    dict set swaps $inst $original
  }
  if {$tried % 5000 == 0} {
    puts "recover: $tried tried, [dict size $swaps] swapped, setup [format %.2f [sta::worst_slack -max]]\
      hold [format %.2f [sta::worst_slack -min]]"
  }
}
puts "recover: [dict size $swaps] of $tried candidates swapped"

# second-order losses
# A swap also changes the slew that later cells see, which the check of each
# swap does not cover in full. Where a path falls below its floor, the swaps
# on it and on the cells up to two nets away are taken back one at a time,
# nearest first, and each stays taken back only if the path gains.
set taken_back 0
for {set round 1} {$round <= 10} {incr round} {
  set ends {}
  foreach {side floor} [list max $setup_floor min $hold_floor] {
    foreach end [find_timing_paths -path_delay $side -slack_max [expr {$floor - 0.001}] -group_path_count 100 -endpoint_path_count 1] {
      lappend ends [list $side $floor $end]
    }
  }
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach item $ends {
    lassign $item side floor end
    set endpoint [get_property $end endpoint]
    set suspects {}
    foreach point [get_property $end points] {
      set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
      if {$inst ne "NULL"} {
        dict set suspects $inst 1
      }
    }
    foreach step {1 2} {
      foreach inst [dict keys $suspects] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            foreach other [[$iterm getNet] getITerms] {
              dict set suspects [$other getInst] 1
            }
          }
        }
      }
    }
    foreach inst [dict keys $suspects] {
      set slack [get_property $endpoint slack_$side]
      if {$slack >= $floor} {
        break
      }
      if {![dict exists $swaps $inst]} {
        continue
      }
      set chosen [$inst getMaster]
      $inst swapMaster [dict get $swaps $inst]
      if {[get_property $endpoint slack_$side] > $slack} {
        dict unset swaps $inst
        incr count
      } else {
        $inst swapMaster $chosen
      }
    }
  }
  puts "recover: round $round, [llength $ends] paths below their floor, $count swaps taken back"
  incr taken_back $count
  if {!$count} {
    break
  }
}
puts "recover: $taken_back swaps taken back, [dict size $swaps] kept"

# slew limits
# A cell at a higher threshold drives slower edges, and a slow edge at its
# input slows the edge at its output. Where a pin is over its slew limit,
# the swaps of its own cell, of its net's driver and of the drivers of that
# driver's inputs are taken back, until no pin is over.
proc slew_violators {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators -no_line_splits}
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}
proc driver_instances {pin} {
  set drivers {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [$driver instance]
    }
  }
  return $drivers
}
set slew_taken_back 0
for {set round 1} {$round <= 5} {incr round} {
  set violators [slew_violators]
  if {![llength $violators]} {
    break
  }
  set count 0
  foreach name $violators {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set suspects [list [$pin instance]]
    foreach driver [driver_instances $pin] {
      lappend suspects $driver
      foreach input [get_pins -quiet -of_objects $driver -filter "direction == input"] {
        lappend suspects {*}[driver_instances $input]
      }
    }
    foreach cell $suspects {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [dict exists $swaps $inst]} {
        $inst swapMaster [dict get $swaps $inst]
        dict unset swaps $inst
        incr count
      }
    }
  }
  puts "recover: slew round $round, [llength $violators] pins over their limit, $count swaps taken back"
  incr slew_taken_back $count
  if {!$count} {
    break
  }
}
puts "recover: $slew_taken_back swaps taken back for slew, [dict size $swaps] kept"

set report [open $::env(OUTPUT)_swaps.txt w]
dict for {inst original} $swaps {
  puts $report "[$inst getName] [$original getName] [[$inst getMaster] getName]"
}
close $report

report_figures after
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_checks -path_delay max

set slew_after [sta::max_slew_violation_count]
set capacitance_after [sta::max_capacitance_violation_count]
if {$slew_after > $slew_before || $capacitance_after > $capacitance_before} {
  error "recover: limits broken ($slew_after pins over their slew limit against $slew_before,\
    $capacitance_after over their capacitance limit against $capacitance_before)"
}
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set tns_after [sta::total_negative_slack -max]
if {$setup_after < $setup_floor || $hold_after < $hold_floor || $tns_after < $tns_before} {
  error "recover: timing lost (setup [format %.2f $setup_after] against [format %.2f $setup_floor],\
    hold [format %.2f $hold_after] against [format %.2f $hold_floor], tns [format %.2f $tns_after])"
}

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
# Only masters of the same size were swapped, so the wires and their SPEF
# stand as they were.

set block [ord::get_db_block]

# the clock port that a pin's clock comes from, through buffers,
# inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# flops by clock port
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

# liberty function of an output pin, as a tcl expression over v
proc output_expression {master pin} {
  set key "$master/$pin"
  if {![info exists ::output_expressions($key)]} {
    set function ""
    set lib_pins [get_lib_pins -quiet $key]
    if {[llength $lib_pins] > 0} {
      set function [get_property [lindex $lib_pins 0] function]
    }
    set expression ""
    if {[regexp {^[A-Za-z0-9_()!*+^ ]+$} $function]} {
      set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]]
    }
    set ::output_expressions($key) $expression
  }
  return $::output_expressions($key)
}

proc net_value {net} {
  if {[info exists ::reset_values($net)]} {
    return $::reset_values($net)
  }
  return X
}

# an output is known only if every choice of the unknown inputs agrees
proc cell_value {expression inputs} {
  set unknown {}
  dict for {pin net} $inputs {
    set v($pin) [net_value $net]
    if {$v($pin) eq "X"} {
      lappend unknown $pin
    }
  }
  if {[llength $unknown] > 0 && [llength $unknown] == [dict size $inputs]} {
    return X
  }
  set result ""
  for {set choice 0} {$choice < (1 << [llength $unknown])} {incr choice} {
    set shift 0
    foreach pin $unknown {
      set v($pin) [expr {($choice >> $shift) & 1}]
      incr shift
    }
    set value [expr "($expression) ? 1 : 0"]
    if {$result eq ""} {
      set result $value
    } elseif {$value != $result} {
      return X
    }
  }
  return $result
}

proc set_net_value {net value pending_name} {
  upvar $pending_name pending
  if {[net_value $net] eq $value} {
    return
  }
  if {$value eq "X"} {
    unset ::reset_values($net)
  } else {
    set ::reset_values($net) $value
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pending([$iterm getInst]) 1
    }
  }
}

# registers known after the shortest reset, with the reset ports asserted,
# every other input unknown and each clock giving the reset's edges.
# Clock gates are not followed, so a register behind a gate that the reset
# keeps closed would be taken as set. The four-state check catches that.
if {[llength $scan_reset] == 0} {
  error "scan stitch: scan_reset names no reset port, so no chain end can be chosen"
}
dict for {clock members} $flops {
  if {![dict exists $scan_reset_edges $clock]} {
    error "scan stitch: scan_reset_edges gives no edge count for clock $clock"
  }
}
array unset reset_values
array set pending {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [output_expression $master [[$iterm getMTerm] getName]] in {0 1}} {
      set pending($inst) 1
    }
  }
}
foreach reset $scan_reset {
  lassign $reset port value
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan stitch: no reset port $port"
  }
  set_net_value [$bterm getNet] $value pending
}

set registers {}
dict for {clock members} $flops {
  foreach member $members {
    lappend registers [lindex $member 0] $clock
  }
}
set states {}
set edges [tcl::mathfunc::max {*}[dict values $scan_reset_edges]]
for {set edge 0} {$edge < $edges} {incr edge} {
  while {[array size pending] > 0} {
    set insts [array names pending]
    array unset pending
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$iterm isInputSignal]} {
          dict set inputs [[$iterm getMTerm] getName] $net
        } elseif {[$iterm isOutputSignal]} {
          lappend outputs [[$iterm getMTerm] getName] $net
        }
      }
      foreach {pin net} $outputs {
        set expression [output_expression $master $pin]
        set value X
        if {$expression ne ""} {
          set value [cell_value $expression $inputs]
        }
        set_net_value $net $value pending
      }
    }
  }

  # one clock edge: each register takes its D, and SDFHx drives only QN
  set next {}
  foreach {inst clock} $registers {
    if {$edge < [dict get $scan_reset_edges $clock]} {
      set value [net_value [[$inst findITerm D] getNet]]
    } elseif {[dict exists $states $inst]} {
      set value [dict get $states $inst]
    } else {
      set value X
    }
    dict set next $inst $value
    set out [[$inst findITerm QN] getNet]
    if {$out ne "NULL"} {
      set_net_value $out [expr {$value eq "X" ? "X" : 1 - $value}] pending
    }
  }
  if {$next eq $states} {
    break
  }
  set states $next
}

# true if a net comes from a reset port through buffers and inverters alone
proc from_reset_port {net ports} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $ports} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      set expression [output_expression [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
      if {[llength $inputs] == 1 && $expression ne ""} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Possible chain ends. The resets are asynchronous, so a register that
# samples a reset port is a synchronizer's first stage and never ends a
# chain, nor does a register that scan_not_last names.
set reset_ports [lmap reset $scan_reset {lindex $reset 0}]
set ends {}
dict for {inst value} $states {
  if {$value eq "X"} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact [lmap pattern $scan_not_last {string match $pattern $name}] 1] >= 0} {
    continue
  }
  if {[from_reset_port [[$inst findITerm D] getNet] $reset_ports]} {
    puts "scan stitch: $name samples a reset port and ends no chain"
    continue
  }
  dict set ends $inst 1
}
puts "scan stitch: [dict size $ends] registers known after reset"

set core [$block getCoreArea]
set report [open $build_dir/scan_chains.txt w]

# order along bands that snake from bottom to top, two bands a chain
proc snake_chains {members count core} {
  set bands [expr {2 * $count}]
  set band_height [expr {double([$core yMax] - [$core yMin]) / $bands}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $member]
  }
  set ordered [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set ordered [lsort -integer -index 0 $ordered]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {([llength $ordered] - $start) / ($count - $chain)}]
    lappend chains [lmap item [lrange $ordered $start [expr {$start + $length - 1}]] {lindex $item 3}]
    incr start $length
  }
  return $chains
}

foreach group $scan_chains {
  lassign $group clock first count
  if {![dict exists $flops $clock]} {
    error "scan stitch: no flops on clock $clock"
  }
  puts $report "plan $clock $first $count"
  set members [dict get $flops $clock]
  set total [llength $members]

  # Every chain ends on a register known after reset, so that scan_out is
  # known after reset in the functional mode. Each chain of a first cut takes
  # the free one nearest its tail, and the others are then cut again.
  set candidates {}
  foreach member $members {
    if {[dict exists $ends [lindex $member 0]]} {
      lappend candidates $member
    }
  }
  if {[llength $candidates] < $count} {
    error "scan stitch: $count chains on $clock but only [llength $candidates] registers known after reset"
  }
  set pairs {}
  set chain 0
  foreach draft [snake_chains $members $count $core] {
    lassign [lindex $draft end] tail tail_x tail_y
    foreach candidate $candidates {
      lassign $candidate inst x y
      lappend pairs [list [expr {abs($x - $tail_x) + abs($y - $tail_y)}] $chain $candidate]
    }
    incr chain
  }
  set chain_ends {}
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain candidate
    if {[dict exists $chain_ends $chain] || [dict exists $taken [lindex $candidate 0]]} {
      continue
    }
    dict set chain_ends $chain $candidate
    dict set taken [lindex $candidate 0] 1
  }
  set rest {}
  foreach member $members {
    if {![dict exists $taken [lindex $member 0]]} {
      lappend rest $member
    }
  }

  set chain 0
  foreach body [snake_chains $rest $count $core] {
    set chain_flops [lmap member [concat $body [list [dict get $chain_ends $chain]]] {lindex $member 0}]
    set length [llength $chain_flops]
    if {$length > $scan_max_length} {
      error "scan stitch: chain [expr {$first + $chain}] would hold $length flops"
    }

    # SDFHx* has only QN, so the shifted data is inverted at every flop
    set bit [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$bit\]"]
    foreach inst $chain_flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $block [$inst findITerm QN]]
    }

    # the RTL ties the scan output low: drop the tie cell and move the port
    # onto the last flop's output
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      $out_port disconnect
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $out_port connect $previous

    puts $report "chain $bit clock $clock length $length"
    foreach inst $chain_flops {
      puts $report "  [$inst getName]"
    }
    puts "scan stitch: chain $bit ends on [[lindex $chain_flops end] getName]"
    incr chain
  }
  puts "scan stitch: $total flops on $clock in $count chains"
}
close $report

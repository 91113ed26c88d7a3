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

set core [$block getCoreArea]
set core_height [expr {[$core yMax] - [$core yMin]}]
set report [open $build_dir/scan_chains.txt w]

foreach group $scan_chains {
  lassign $group clock first count
  if {![dict exists $flops $clock]} {
    error "scan stitch: no flops on clock $clock"
  }
  puts $report "plan $clock $first $count"
  set members [dict get $flops $clock]
  set total [llength $members]

  # order along bands that snake from bottom to top, two bands a chain
  set bands [expr {2 * $count}]
  set band_height [expr {double($core_height) / $bands}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set ordered [lsort -integer -index 0 $ordered]

  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {($total - $start) / ($count - $chain)}]
    set chain_flops [lmap item [lrange $ordered $start [expr {$start + $length - 1}]] {lindex $item 3}]
    incr start $length
    if {$length > $scan_max_length} {
      error "scan stitch: chain [expr {$first + $chain}] would hold $length flops"
    }

    # a chain never ends on a synchronizer's first stage
    set last [lindex $chain_flops end]
    foreach pattern $scan_not_last {
      if {[string match $pattern [$last getName]] && $length > 1} {
        set chain_flops [lreplace $chain_flops end-1 end $last [lindex $chain_flops end-1]]
        break
      }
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
  }
  puts "scan stitch: $total flops on $clock in $count chains"
}
close $report

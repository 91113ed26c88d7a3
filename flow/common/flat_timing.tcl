source flow/common/platform.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set blocks $::env(BLOCKS)
set view $::env(VIEW)
set flat_dir $::env(FLAT_DIR)
source flow/$level/settings.tcl

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach name $macro_masters {
  read_liberty [macro_lib $name]
}
if {$view eq "macro"} {
  foreach name $blocks {
    read_liberty build/$name/abstract/${name}_$corner.lib
  }
}

read_verilog $flat_dir/$level.v
if {$view eq "flat"} {
  foreach name $blocks {
    read_verilog $flat_dir/$name.v
  }
}
link_design $level

# parasitics, each block's own under its instance path
read_spef $flat_dir/$level.spef
set instances {}
foreach name $blocks {
  foreach cell [get_cells -hierarchical -filter "ref_name == $name"] {
    lappend instances $cell
    if {$view eq "flat"} {
      read_spef -path [get_full_name $cell] $flat_dir/$name.spef
    }
  }
}
puts "flat: $level, $view, [llength $instances] block instances, corner $corner, mode $::env(SIGNOFF_MODE)"
if {[llength $blocks] && ![llength $instances]} {
  puts "flat: fail, no instance of [join $blocks] in $level"
  exit 1
}

set ::clock_tree_built 1
# Port budgets count from the register nearest the mean clock arrival. With
# the blocks flat, the mean would take in their registers too, so the flat
# session reads a copy of the SDC with the reference that the macro session
# of the same mode and corner chose from the level's own registers.
set reference $::env(PORT_REFERENCE)
if {$view eq "flat" && [llength $blocks]} {
  if {$reference eq "" || [llength $reference] % 2} {
    puts "flat: fail, no port reference from the macro session: '$reference'"
    exit 1
  }
  set stream [open constraints/$level.sdc]
  set text [read $stream]
  close $stream
  foreach {clock pin} $reference {
    set call "\[at_mean_arrival $clock\]"
    if {[string first $call $text] < 0} {
      puts "flat: fail, constraints/$level.sdc has no $call"
      exit 1
    }
    set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    puts "flat: ports of $clock count from $pin"
  }
  if {[string first at_mean_arrival $text] >= 0} {
    puts "flat: fail, the SDC has a port reference that the macro session did not give"
    exit 1
  }
  set copy $flat_dir/${level}_$::env(SIGNOFF_MODE)_${corner}_ports.sdc
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_sdc $copy
} else {
  read_sdc constraints/$level.sdc
  if {[array exists ::clock_arrival::chosen]} {
    set seen {}
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      set clock [lindex [split $key ,] 0]
      if {$clock in $seen} {
        puts "flat: fail, two port references for $clock"
        exit 1
      }
      lappend seen $clock
      puts "reference: $clock [string range $key [string length $clock,] end]"
    }
  }
}
set_propagated_clock [all_clocks]

# A driver without parasitics is allowed only on a net with no load, which
# has no wire. Any other points at a wrong instance path or a stale SPEF.
sta::with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set loaded {}
set net_pins {}
foreach line [lrange [split [string trim $unannotated] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set net_name [get_full_name $net]
  if {![dict exists $net_pins $net_name]} {
    dict set net_pins $net_name [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {[dict get $net_pins $net_name] > 1} {
    lappend loaded $name
  }
}
puts "flat: [lindex [split [string trim $unannotated] \n] 0] [llength $loaded] pins listed are on nets with loads"
if {[llength $loaded]} {
  set inside 0
  foreach name $loaded {
    foreach cell $instances {
      if {[string first "[get_full_name $cell]/" [string map {\\ ""} $name]] == 0} {
        incr inside
        break
      }
    }
  }
  puts "flat: fail, [llength $loaded] pins on loaded nets have no parasitics ($inside inside blocks), first [lrange $loaded 0 4]"
  exit 1
}

puts "figure: setup_slack [format %.2f [sta::worst_slack -max]]"
puts "figure: setup_tns [format %.2f [sta::total_negative_slack -max]]"
puts "figure: hold_slack [format %.2f [sta::worst_slack -min]]"

# paths across the block boundary
# Flat, a path crosses a block's pin. With the blocks as macros, it ends at
# an input pin's check or starts at an output pin's arc.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  format %.2f [get_property [lindex $ends 0] slack]
}
if {[llength $instances]} {
  set inputs {}
  set outputs {}
  foreach cell $instances {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }
  if {$view eq "flat"} {
    set into [list -through $inputs]
    set out_of [list -through $outputs]
  } else {
    set into [list -to $inputs]
    set out_of [list -from $outputs]
  }
  puts "figure: into_blocks_setup_slack [worst max {*}$into]"
  puts "figure: into_blocks_hold_slack [worst min {*}$into]"
  puts "figure: out_of_blocks_setup_slack [worst max {*}$out_of]"
  puts "figure: out_of_blocks_hold_slack [worst min {*}$out_of]"
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min

source flow/common/load.tcl
set block [ord::get_db_block]
set mode $::env(SIGNOFF_MODE)

# parasitics
# A routed database is extracted here rather than paired with the route
# stage's SPEF, which a later run of that stage can replace while the
# level's latest database stays as it was. The timer sees extracted wires
# only through a SPEF, so they are written and read back.
set_wire_rc -clock -layer M5
set parasitics $::env(PARASITICS)
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [file rootname $::env(OUTPUT)].spef
  read_spef [file rootname $::env(OUTPUT)].spef
} else {
  estimate_parasitics -$parasitics
}
read_sdc_against_tree

set input [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : $::env(INPUT_DEF)}]
set report [open $::env(OUTPUT) w]
puts $report "design $level $mode $input $parasitics"
puts $report "corners $corners"

# odb escapes brackets in instance names, the timer does not
proc timer_name {inst} {
  string map {\\ {}} [$inst getName]
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name [$pin instance]] [get_full_name $pin]
}
set falling {}
foreach pin [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins] {
  dict set falling [get_full_name $pin] 1
}

proc scene_option {corner} {
  if {[llength $::corners] > 1} {
    return [list -scene $corner]
  }
  return {}
}

# Early and late arrival of the clock edge that reaches the pin, from the
# timer's own report, since the pin properties take the worst over every
# corner. A pin that the edge does not reach gets none.
proc arrival {clock edge pin corner} {
  with_output_to_variable text [list report_arrival {*}[scene_option $corner] -digits 6 $pin]
  set head [string map {( \\( ) \\) ^ \\^} "($clock $edge)"]
  if {![regexp "$head r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {- -}
  }
  if {[string is double -strict $rise_early]} {
    return [list $rise_early $rise_late]
  }
  if {[string is double -strict $fall_early]} {
    return [list $fall_early $fall_late]
  }
  return {- -}
}

# worst late slew of either transition
proc slew {pin corner} {
  with_output_to_variable text [list report_slews {*}[scene_option $corner] -digits 6 $pin]
  if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "no slew at $pin: $text"
  }
  set worst {}
  foreach value [list $rise_late $fall_late] {
    if {[string is double -strict $value]} {
      lappend worst $value
    }
  }
  if {![llength $worst]} {
    error "no slew at $pin: $text"
  }
  tcl::mathfunc::max {*}$worst
}

# hardened tiles and SRAMs
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $blocks} {
    puts $report "instance tile [timer_name $inst] $master"
  } elseif {$master in $macro_masters} {
    puts $report "instance sram [timer_name $inst] $master"
  }
}

# clock networks
# Each clock is followed from its port through every cell that is neither a
# register nor a macro, so that the sinks are the register clock pins, the
# SRAM and tile clock pins and any other pin that the clock reaches.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  puts $report "clock $name [get_property $clock period] [lmap source $sources {get_full_name $source}]"

  set nets {}
  foreach source $sources {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock $name: source [get_full_name $source] is not a connected port"
    }
    lappend nets [list [$bterm getNet] 0]
  }
  set seen {}
  set sinks {}
  set nodes {}
  set counts [dict create buffer 0 inverter 0 gate 0 other 0]
  set levels 0
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [timer_name $inst]
      set pin $cell/[[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set kind macro
        if {[$master getName] in $blocks} {
          set kind tile
        } elseif {[$master getName] in $macro_masters} {
          set kind sram
        }
        lappend sinks [list $kind $pin]
        set levels [expr {max($levels, $depth)}]
        continue
      }
      if {[dict exists $registers $cell]} {
        lappend sinks [list [expr {[dict get $registers $cell] eq $pin ? "flop" : "data"}] $pin]
        set levels [expr {max($levels, $depth)}]
        continue
      }
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      switch -regexp -- [$master getName] {
        {^(BUF|HB|CKBUF)} { set kind buffer }
        {^(INV|CKINV)} { set kind inverter }
        {^ICG} { set kind gate }
        default { set kind other }
      }
      dict incr counts $kind
      lappend nodes $pin
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend nodes $cell/[[$output getMTerm] getName]
        lappend nets [list [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  puts $report "tree $name [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate] [dict get $counts other] $levels"

  foreach sink $sinks {
    lassign $sink kind pin
    set edge [expr {[dict exists $falling $pin] ? "v" : "^"}]
    foreach corner $corners {
      if {$kind eq "data"} {
        puts $report "sink $name $kind $pin $corner - - [slew $pin $corner]"
        continue
      }
      lassign [arrival $name $edge $pin $corner] early late
      puts $report "sink $name $kind $pin $corner $early $late [slew $pin $corner]"
    }
  }
  foreach pin $nodes {
    foreach corner $corners {
      puts $report "node $name $pin $corner [slew $pin $corner]"
    }
  }
}

# port registers
# The nearest registers to each port, through any cells that are neither
# registers nor macros: forward from an input, backward from an output. A
# register reached at its clock pin is gated by the port, not fed by it, so
# it is passed by. A port with no load, or driven by tie cells alone, is
# marked as such.
proc endpoints {bterm} {
  set found {}
  set seen {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {$input} {
      set terms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach other [$net getBTerms] {
        if {$other ne $bterm && [$other getIoType] eq "OUTPUT"} {
          lappend found "port [$other getName]"
        }
      }
    } else {
      set terms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      foreach other [$net getBTerms] {
        if {$other ne $bterm && [$other getIoType] eq "INPUT"} {
          lappend found "port [$other getName]"
        }
      }
    }
    foreach iterm $terms {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [timer_name $inst]
      if {[$master isBlock]} {
        lappend found "macro $cell/[[$iterm getMTerm] getName]"
        continue
      }
      if {[dict exists $::registers $cell]} {
        set clock_pin [dict get $::registers $cell]
        if {$clock_pin ne "$cell/[[$iterm getMTerm] getName]"} {
          lappend found "register $clock_pin"
        }
        continue
      }
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      set inputs 0
      foreach next [$inst getITerms] {
        if {[$next isInputSignal]} {
          incr inputs
        }
        if {($input && [$next isOutputSignal]) || (!$input && [$next isInputSignal])} {
          lappend nets [$next getNet]
        }
      }
      if {!$input && !$inputs} {
        lappend found "constant $cell"
      }
    }
  }
  if {![llength $found] && ![dict size $seen]} {
    lappend found "unused -"
  }
  lsort -unique $found
}

foreach pattern $::env(PORTS) {
  set matched 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    incr matched
    set direction [string tolower [$bterm getIoType]]
    set found [endpoints $bterm]
    if {![llength $found]} {
      puts $report "port [$bterm getName] $direction none -"
    }
    foreach endpoint $found {
      puts $report "port [$bterm getName] $direction $endpoint"
    }
  }
  puts $report "ports $pattern $matched"
}

puts $report end
close $report

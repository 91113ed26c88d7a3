set block [ord::get_db_block]

proc ports_by_index {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [regexp {\[([0-9]+)\]$} $name -> index]} {
      lappend found [list $index $name]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# f_out bit k is level with f_in bit k, so that each direction crosses the
# tile in one band
set west [concat f_in_valid [ports_by_index $block {f_in\[*}]]
set east [concat f_out_valid [ports_by_index $block {f_out\[*}]]
set coef [ports_by_index $block {coef\[*}]
set half [expr {[llength $coef] / 2}]
# clock mid-edge, over the clock gate
set north [concat \
  [ports_by_index $block {scan_in\[*}] \
  [lrange $coef 0 [expr {$half - 1}]] \
  scan_en clk_en clk rst_n \
  [lrange $coef $half end] \
  [ports_by_index $block {scan_out\[*}]]

# each edge's pins are spread evenly between its corners, in list order
# from south to north or from west to east
proc spread_pins {names edge layer} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set corner 2.0
  if {$edge eq "top"} {
    set length [expr {double([$die dx]) / $dbu - 2 * $corner}]
  } else {
    set length [expr {double([$die dy]) / $dbu - 2 * $corner}]
  }
  set step [expr {$length / [llength $names]}]
  set position [expr {$corner + $step / 2}]
  foreach name $names {
    switch $edge {
      left {set location [list 0 $position]}
      right {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
      top {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# data pins in a band at the north end of the side edges, on every few M4
# tracks, bit k of each edge on the same track; north pins on every few M5
# tracks, centred on the edge
proc band_pins {names edge layer step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set corner [ord::microns_to_dbu 2.0]
  if {$edge eq "top"} {
    set tracks [$grid getGridX]
    set low [expr {[$die xMin] + $corner}]
    set high [expr {[$die xMax] - $corner}]
  } else {
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $corner}]
    set high [expr {[$die yMax] - $corner}]
  }
  set tracks [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]
  set needed [expr {([llength $names] - 1) * $step + 1}]
  if {$needed > [llength $tracks]} {
    error "pins: [llength $names] pins on every ${step}th $layer track need $needed tracks, the $edge edge has [llength $tracks]"
  }
  if {$edge eq "top"} {
    set first [expr {([llength $tracks] - $needed) / 2}]
  } else {
    set first [expr {[llength $tracks] - $needed}]
  }
  set index $first
  foreach name $names {
    set position [ord::dbu_to_microns [lindex $tracks $index]]
    switch $edge {
      left {set location [list 0 $position]}
      right {set location [list [ord::dbu_to_microns [$die xMax]] $position]}
      top {set location [list $position [ord::dbu_to_microns [$die yMax]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index $step
  }
  puts [format "pins: %d on the %s edge, %s, %.3f to %.3f um" [llength $names] $edge $layer \
    [ord::dbu_to_microns [lindex $tracks $first]] [ord::dbu_to_microns [lindex $tracks [expr {$index - $step}]]]]
}

set signal_ports [lsearch -all -inline -not -regexp \
  [lmap bterm [$block getBTerms] {list [$bterm getName] [$bterm getSigType]}] {POWER|GROUND}]
if {[llength [concat $west $east $north]] != [llength $signal_ports]} {
  error "pins: [llength [concat $west $east $north]] of [llength $signal_ports] ports have an edge"
}

if {$data_pin_band} {
  band_pins $west left M4 $data_pin_step
  band_pins $east right M4 $data_pin_step
  band_pins $north top M5 $north_pin_step
} else {
  spread_pins $west left M4
  spread_pins $east right M4
  spread_pins $north top M5
}

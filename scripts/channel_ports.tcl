# slack and slew at every tile port on the channels, at each loaded corner
source flow/common/load.tcl
switch $::env(PARASITICS) {
  extracted {
    read_spef $::env(SPEF)
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}
read_sdc_against_tree

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set top [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![regexp {^f_(in|out)} $port]} continue
    set box [$iterm getBBox]
    set depth [ord::dbu_to_microns [expr {$top - ([$box yMin] + [$box yMax]) / 2}]]
    set pin [get_pins "[$inst getName]/$port"]
    if {[string match f_in* $port]} {
      set slack [get_property $pin slack_max]
      set slew [get_property $pin slew_max]
    } else {
      # an output is judged at the loads of its net
      set slack 1e30
      set slew 0
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set slack [expr {min($slack, [get_property $load slack_max])}]
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
    }
    lappend rows [list [$inst getName] $port $depth $slack $slew]
  }
}
set out [open $::env(OUTPUT) w]
foreach row [lsort -real -index 3 $rows] {
  puts $out [join $row "\t"]
}
close $out
foreach kind {f_in f_out} {
  set worst_slack 1e30
  set worst_slew 0
  set count 0
  foreach row $rows {
    if {![string match ${kind}* [lindex $row 1]]} continue
    incr count
    set worst_slack [expr {min($worst_slack, [lindex $row 3])}]
    set worst_slew [expr {max($worst_slew, [lindex $row 4])}]
  }
  puts [format "channel ports: %d %s pins, worst setup slack %.1f ps, worst slew %.1f ps" $count $kind $worst_slack $worst_slew]
}

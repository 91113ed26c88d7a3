# nets of the plain channels
# A channel has no row for a repeater, and a repair buffer there is legalized
# to the nearest row, west of the tile row or in the strip, which turns a
# 160 um net into one of 400 um or more. The channel nets are therefore left
# unbuffered between the tile pin and its register north of the mouth. A net
# whose pin lies deep in the channel keeps to the upper layers for its run to
# the mouth, since M1 and M3 would give it kilohms; the nets of the pins near
# the mouth may take M1 as well.
if {$plain_channels} {
  set block [ord::get_db_block]
  set long_run [ord::microns_to_dbu $channel_long_run]
  set pin_reach [ord::microns_to_dbu 1.0]
  set tile_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend tile_boxes [list [$inst getBBox] $inst]
    }
  }
  set tile_boxes [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $tile_boxes]
  set channels {}
  foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
    lappend channels [[lindex $left 0] xMax] [[lindex $right 0] xMin]
  }

  set deep {}
  set shallow {}
  set pins {}
  foreach tile $tile_boxes {
    lassign $tile box inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^f_(in|out)} [[$iterm getMTerm] getName]]} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set in_channel 0
      foreach {west east} $channels {
        if {$x >= $west - $pin_reach && $x <= $east + $pin_reach} {
          set in_channel 1
        }
      }
      if {!$in_channel} continue
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$box yMax] - ([$pin yMin] + [$pin yMax]) / 2 > $long_run} {
        lappend deep $net
      } else {
        lappend shallow $net
      }
    }
  }
  route_nets_on $channel_deep_layers $deep
  route_nets_on $channel_shallow_layers $shallow
  set_dont_touch [get_nets -of_objects $pins]
  puts "channel nets: [llength $deep] on $channel_deep_layers, [llength $shallow] on $channel_shallow_layers, all unbuffered"
}

# nets of the plain channels
# A channel has no row for a repeater, and a repair buffer there is legalized
# to the nearest row, west of the tile row or in the strip. The channel nets
# are therefore left unbuffered between the tile pin and its cell over the
# mouth, at most the depth of the tile's pin band below it.
if {$plain_channels} {
  set block [ord::get_db_block]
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

  set nets {}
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
      lappend nets $net
    }
  }
  route_nets_on $channel_layers $nets
  set_dont_touch [get_nets -of_objects $pins]
  puts "channel nets: [llength $nets] on $channel_layers, unbuffered"

  # M1 outside the channels and the bands above their mouths
  # The rails close M1 over the rows. Global routing is given no M1 anywhere
  # else, so that only the channel nets take it, because obstructions there
  # would meet the rails' ends, which the router's rule check marks. The
  # regions stop one gcell short of each channel and band.
  set die [$block getDieArea]
  set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]
  set gap [ord::microns_to_dbu 0.6]
  set tile_top [[lindex $tile_boxes 0 0] yMax]
  set band_top [expr {$tile_top + [ord::microns_to_dbu $channel_band]}]
  set regions [list [list [$die xMin] [expr {$band_top + $gap}] [$die xMax] [$die yMax]]]
  foreach {y0 y1 widen} [list [$die yMin] $tile_top 0 $tile_top [expr {$band_top + $gap}] $halo_x] {
    set x [$die xMin]
    foreach {west east} $channels {
      lappend regions [list $x $y0 [expr {$west - $widen - $gap}] $y1]
      set x [expr {$east + $widen + $gap}]
    }
    lappend regions [list $x $y0 [$die xMax] $y1]
  }
  foreach region $regions {
    set_global_routing_region_adjustment [lmap value $region {ord::dbu_to_microns $value}] -layer M1 -adjustment 1.0
  }
  puts "channel nets: M1 taken from global routing in [llength $regions] regions outside the channels"
}

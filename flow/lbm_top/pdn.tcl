# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails, straps up to m7, mesh on m8 and m9 under the bumps
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $core_m5_width -pitch $core_m5_pitch -offset $core_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
# The VSS strap nearest the north edge lies 8.6 um below the edge rail, and
# the VDD strap 3.2 um, so the edge rows get a VSS strap 1.3 um below it.
set core [[ord::get_db_block] getCoreArea]
set north_offset [expr {[ord::dbu_to_microns [expr {[$core yMax] - [$core yMin]}]] - 1.26}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset $north_offset -nets VSS -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
# The rails of a pair's channel reach the grid only through the M5 straps
# that lie wholly inside the channel, two or three of each supply, and a
# rail end up to 6.5 um from its supply's nearest strap dropped up to 6 mV
# in its rails and stacks (runs/top_ir_diagnosis.rst). Such ends decide the
# top's worst drop: a repair buffer at the west end of a VDD rail that took
# 8.0 uW in place of 2.2 uW raised it by 1.1 mV. Where a supply's first
# or last strap in a channel lies more than $channel_strap_gap um from the
# channel's end, the channel gets one more strap of that supply near the
# end, midway between two straps of the core grid so that it keeps their
# spacing.
proc channel_strap_offsets {} {
  set block [ord::get_db_block]
  set x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set halo [lindex $::macro_halo 0]
  set width $::core_m5_width
  set half [expr {$::core_m5_pitch / 2}]
  # channel ends, from the two banks of each pair
  set sides [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_master} continue
    if {![regexp $::bank_name_pattern [$inst getName] -> direction buffer]} continue
    set box [$inst getBBox]
    if {$buffer eq "a"} {
      dict set sides $direction west [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
    } else {
      dict set sides $direction east [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
    }
  }
  set channels {}
  dict for {direction ends} $sides {
    lappend channels [list [dict get $ends west] [dict get $ends east]]
  }
  set offsets {}
  foreach channel [lsort -unique $channels] {
    lassign $channel west east
    # the core grid's straps that reach the channel's rails: the first
    # supply at the grid's offset, the second half a pitch later; the grid
    # cuts a strap whose edge lies within about 0.1 um of a bank's halo
    # (cut at 0.055 um, kept at 0.145 um)
    set straps {}
    foreach net $::core_m5_nets start [list 0 $half] {
      set xs {}
      for {set x [expr {$x0 + $::core_m5_offset + $start}]} {$x < $east} {set x [expr {$x + $::core_m5_pitch}]} {
        if {$x - $width / 2 >= $west + 0.1 && $x + $width / 2 <= $east - 0.1} {
          lappend xs $x
        }
      }
      dict set straps $net $xs
    }
    # free places midway between the grid's straps, from either end
    set places {}
    for {set x [expr {$x0 + $::core_m5_offset + $half / 2}]} {$x < $east} {set x [expr {$x + $half}]} {
      if {$x - $width / 2 >= $west + 0.1 && $x + $width / 2 <= $east - 0.1} {
        lappend places $x
      }
    }
    # each end's free places go to the supply whose strap lies farther
    # from it first
    foreach end {west east} {
      set free [expr {$end eq "west" ? $places : [lreverse $places]}]
      set gaps {}
      foreach net $::core_m5_nets {
        set xs [dict get $straps $net]
        set gap [expr {$east - $west}]
        if {[llength $xs]} {
          set gap [expr {abs([lindex $xs [expr {$end eq "west" ? 0 : "end"}]] - [set $end])}]
        }
        lappend gaps [list $net $gap]
      }
      foreach item [lsort -real -decreasing -index 1 $gaps] {
        lassign $item net gap
        if {$gap <= $::channel_strap_gap} continue
        set place [lindex $free 0]
        set free [lrange $free 1 end]
        if {abs($place - [set $end]) <= $gap - 1.0} {
          lappend offsets [list $net [expr {$place - $x0}]]
        }
      }
    }
  }
  return $offsets
}
foreach strap [channel_strap_offsets] {
  lassign $strap net offset
  puts [format "pdn: channel strap of %s at x %.3f um" $net [expr {$offset + [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]}]]
  add_pdn_stripe -grid core -layer M5 -width $core_m5_width -pitch $core_m5_pitch -offset $offset \
    -nets $net -number_of_straps 1
}
set mesh_offset [expr {($bump_pitch - $mesh_pitch) / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks: m5 straps onto their m4 supply straps
define_pdn_grid -macro -cells $bank_master -name bank -halo $macro_halo
add_pdn_stripe -grid bank -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# tiles: m7 straps onto their m6 supply straps
define_pdn_grid -macro -cells $tile_master -name tile -halo $macro_halo
add_pdn_stripe -grid tile -layer M7 -width 0.544 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# bump landings
source flow/lbm_top/bumps.tcl
land_bumps $bump_length
if {$plain_channels} {
  source flow/lbm_top/channels.tcl
}

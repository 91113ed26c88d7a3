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
    dict set sides $direction south [ord::dbu_to_microns [$box yMin]]
    dict set sides $direction north [ord::dbu_to_microns [$box yMax]]
  }
  # channels by their ends, with the span of their banks
  set spans [dict create]
  dict for {direction ends} $sides {
    set key [list [dict get $ends west] [dict get $ends east]]
    set south [dict get $ends south]
    set north [dict get $ends north]
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] low high
      set south [expr {min($south, $low)}]
      set north [expr {max($north, $high)}]
    }
    dict set spans $key [list $south $north]
  }
  set offsets {}
  dict for {channel span} $spans {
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
          lappend offsets [list $net [expr {$place - $x0}] {*}$span]
        }
      }
    }
  }
  return $offsets
}
set channel_straps [channel_strap_offsets]
foreach strap $channel_straps {
  lassign $strap net offset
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

# The grid draws each channel strap over the whole core, but it serves only
# its channel's rails: south of the bank band it would cross the channels
# between the tiles, whose nets run north on M5, and global routing then
# overflowed between tiles 0 and 1 (996 nets over 1,024 tracks). Each
# channel strap is cut back to the span of its channel's banks, and its
# stacks beyond that span, the vias above M2 and their landing pads, go with
# it; the grid check found the pads left on M3 unconnected.
proc trim_channel_strap {net x south north} {
  set block [ord::get_db_block]
  set m5 [[$block getTech] findLayer M5]
  set x [ord::microns_to_dbu $x]
  set south [ord::microns_to_dbu $south]
  set north [ord::microns_to_dbu $north]
  set half [ord::microns_to_dbu [expr {$::core_m5_width / 2}]]
  set cut 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      # the strap and the vias and landing pads of its stacks, centred on
      # it; the rails and the straps across it are far wider
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($middle - $x) > $half || [$box xMax] - [$box xMin] > 4 * $half} continue
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] in {M1 M2}} continue
      if {![$box isVia] && $layer eq $m5} {
        if {[$box yMin] >= $south && [$box yMax] <= $north} continue
        set shape [$box getWireShapeType]
        set y0 [expr {max([$box yMin], $south)}]
        set y1 [expr {min([$box yMax], $north)}]
        odb::dbSBox_destroy $box
        if {$y1 > $y0} {
          odb::dbSBox_create $swire $m5 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 $shape
        }
      } elseif {$y < $south || $y > $north} {
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
  return $cut
}
foreach strap $channel_straps {
  lassign $strap net offset south north
  set x [expr {$offset + [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]}]
  set cut [trim_channel_strap $net $x $south $north]
  puts [format "pdn: channel strap of %s at x %.3f um, y %.3f to %.3f um, %d stack shapes cut" $net $x $south $north $cut]
}

# bump landings
source flow/lbm_top/bumps.tcl
land_bumps $bump_length
if {$plain_channels} {
  source flow/lbm_top/channels.tcl
}

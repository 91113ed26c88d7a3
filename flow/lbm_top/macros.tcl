set block [ord::get_db_block]

# banks by direction and buffer, tiles by lane
set banks {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bank_master} {
    if {![regexp $bank_name_pattern $name -> direction buffer]} {
      error "bank $name does not match $bank_name_pattern"
    }
    lappend banks [list [scan $direction %d] $buffer $name]
  } elseif {$master eq $tile_master} {
    if {![regexp $tile_name_pattern $name -> lane]} {
      error "tile $name does not match $tile_name_pattern"
    }
    lappend lanes [list [scan $lane %d] $name]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set tiles [llength $lanes]
if {[llength $banks] != 38 || $tiles == 0} {
  error "found [llength $banks] banks and $tiles tiles"
}

set bank_size [[$block findInst [lindex $banks 0 2]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_size getWidth]]
set bank_height [ord::dbu_to_microns [$bank_size getHeight]]
set tile_size [[$block findInst [lindex $lanes 0 1]] getMaster]
set tile_width [ord::dbu_to_microns [$tile_size getWidth]]
set tile_height [ord::dbu_to_microns [$tile_size getHeight]]
set pair_width [expr {2 * $bank_width + $pair_channel}]

# bank pairs in columns of the north band, direction 2c in the lower row
# and 2c+1 above it
set band_west [expr {$core_margin + $port_strip_width}]
set band_east [expr {$notch_x - $core_margin}]
set column_pitch [expr {($band_east - $band_west) / $bank_columns}]
if {$column_pitch < $pair_width} {
  error "$bank_columns bank pair columns need [expr {$bank_columns * $pair_width}] um, the band has [expr {$band_east - $band_west}]"
}
set upper_y [expr {$die_height - $core_margin - $bank_height}]
set lower_y [expr {$upper_y - $bank_row_gap - $bank_height}]
set tile_top [expr {$core_margin + $tile_height}]
if {$lower_y - $tile_top < 0} {
  error "the bank rows overlap the tile row"
}

# tiles in lane order along the south edge, centred under the bank columns
set row_width [expr {$tiles * $tile_width + ($tiles - 1) * $tile_channel}]
set tile_west [expr {($band_west + $band_east - $row_width) / 2}]
set tile_pitch [expr {$tile_width + $tile_channel}]
# A plain channel's limit holds only if the pitch is a whole number of M5
# tracks, since the placed tiles snap to them and one gap would grow.
if {$plain_channels} {
  set m5_pitch [[[$block getTech] findLayer M5] getPitch]
  set tile_pitch [expr {int(floor([ord::microns_to_dbu $tile_pitch] / double($m5_pitch))) * $m5_pitch}]
  set tile_west [expr {round([ord::microns_to_dbu $tile_west] / double($m5_pitch)) * $m5_pitch}]
  set tile_pitch [ord::dbu_to_microns $tile_pitch]
  set tile_west [ord::dbu_to_microns $tile_west]
}
foreach tile $lanes {
  lassign $tile lane name
  set x [expr {$tile_west + $lane * $tile_pitch}]
  place_macro -macro_name $name -location [list $x $core_margin] -orientation R0
}

# pairs beyond the north band stand east of the tile row, level with the
# tile tops so that their channels open into the transport strip
set south_west [expr {$tile_west + $row_width + $tile_channel}]
foreach bank $banks {
  lassign $bank direction buffer name
  set column [expr {$direction / 2}]
  if {$column < $bank_columns} {
    set x [expr {$band_west + ($column_pitch - $pair_width) / 2 + $column * $column_pitch}]
    set y [expr {$direction % 2 ? $upper_y : $lower_y}]
  } else {
    set x [expr {$south_west + ($direction - 2 * $bank_columns) * $column_pitch}]
    set y [expr {$tile_top - $bank_height}]
  }
  if {$x + $pair_width > $die_width - $core_margin} {
    error "bank pair $direction lies beyond the east edge"
  }

  # buffer A is mirrored so that both banks face the pair's channel
  if {$buffer eq "a"} {
    set orient MY
  } else {
    set x [expr {$x + $bank_width + $pair_channel}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# rows stop at the macro halos; beside the tiles rows are kept only west of
# the tile row, in the channel east of each tile, where its result registers
# stand at its output pins, and in the channels of the pairs there, so that
# no logic drifts east of the data flow
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
set tile_row_west [[$block findInst [lindex $lanes 0 1]] getBBox]
set tile_row_west [$tile_row_west xMin]
set tile_row_top [ord::microns_to_dbu $tile_top]
set notch_south [ord::microns_to_dbu $notch_y]
set data_east 0
set south_channels {}
foreach bank $banks {
  set box [[$block findInst [lindex $bank 2]] getBBox]
  set data_east [expr {max($data_east, [$box xMax])}]
  if {[$box yMax] <= $notch_south} {
    lappend south_channels [expr {[lindex $bank 1] eq "a" ? [$box xMax] : [$box xMin]}]
  }
}
foreach tile [expr {$plain_channels ? [lrange $lanes end end] : $lanes}] {
  set east [[[$block findInst [lindex $tile 1]] getBBox] xMax]
  lappend south_channels $east [expr {$east + [ord::microns_to_dbu $tile_channel]}]
}
set south_channels [lsort -integer $south_channels]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $tile_row_west} continue
  if {[$box yMin] >= $tile_row_top} {
    if {[$box yMax] <= $notch_south && [$box xMin] >= $data_east} {
      odb::dbRow_destroy $row
    }
    continue
  }
  set keep 0
  foreach {west east} $south_channels {
    if {[$box xMin] >= $west && [$box xMax] <= $east} {
      set keep 1
    }
  }
  if {!$keep} {
    odb::dbRow_destroy $row
  }
}

# Rows leave a band above each plain channel's mouth, where its M1 wires can
# turn onto M2 before the first rail.
if {$plain_channels} {
  set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]
  set band_top [expr {$tile_row_top + [ord::microns_to_dbu $channel_band]}]
  set mouths {}
  foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
    set west [[[$block findInst [lindex $left 1]] getBBox] xMax]
    set east [[[$block findInst [lindex $right 1]] getBBox] xMin]
    lappend mouths [expr {$west - $halo_x}] [expr {$east + $halo_x}]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $tile_row_top - [ord::microns_to_dbu 0.27] || [$box yMin] >= $band_top} continue
    set site [$row getSite]
    set step [$site getWidth]
    set pieces [list [$box xMin] [$box xMax]]
    foreach {west east} $mouths {
      set kept {}
      foreach {x0 x1} $pieces {
        if {$east <= $x0 || $west >= $x1} {
          lappend kept $x0 $x1
          continue
        }
        if {$west > $x0} {
          lappend kept $x0 $west
        }
        if {$east < $x1} {
          lappend kept $east $x1
        }
      }
      set pieces $kept
    }
    if {$pieces eq [list [$box xMin] [$box xMax]]} continue
    set name [$row getName]
    set origin [$box xMin]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach {x0 x1} $pieces {
      set start [expr {$origin + (($x0 - $origin + $step - 1) / $step) * $step}]
      set sites [expr {($x1 - $start) / $step}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_[incr index] $site $start $y $orient HORIZONTAL $sites $step
      }
    }
  }
}

# the margins between the macro rows and the die edge are too narrow for the
# wires that the router would run along them, so they are closed
# Each stops half a row short of the core's edge, because the grid builder
# leaves out any rail that an obstruction touches, and the rows in the
# channels between the banks and between the tiles lost their outer VSS rail.
set tech [$block getTech]
set die [$block getDieArea]
set tile_box [[$block findInst [lindex $lanes end 1]] getBBox]
set bank_top [ord::microns_to_dbu [expr {$upper_y + $bank_height + 0.135}]]
set tile_bottom [expr {[$tile_box yMin] - [ord::microns_to_dbu 0.135]}]
# with no rows in the channels the margin is closed up to the tiles
if {$plain_channels} {
  set tile_bottom [$tile_box yMin]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[$tech findLayer $max_route_layer] getRoutingLevel]} continue
  odb::dbObstruction_create $block $layer $tile_row_west [$die yMin] [$tile_box xMax] $tile_bottom
  odb::dbObstruction_create $block $layer [ord::microns_to_dbu $band_west] $bank_top [ord::microns_to_dbu $band_east] [$die yMax]
}

# plain channels between the tiles
# The grid builder runs the core grid's straps through the channels, where no
# cell is left for them to feed. Shapes and vias up to M7 are taken out of
# each channel and of the band above its mouth, and straps that go on north
# are cut at the band's top. M1 is kept to the channels by the routing
# layers of the nets (flow/lbm_top/net_layers.tcl).
set block [ord::get_db_block]
set tech [$block getTech]
set top_level [[$tech findLayer $max_route_layer] getRoutingLevel]
set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]
set die [$block getDieArea]

set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_boxes [$inst getBBox]
  }
}
set tile_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tile_boxes]
set tile_bottom [[lindex $tile_boxes 0] yMin]
set tile_top [[lindex $tile_boxes 0] yMax]
set band_top [expr {$tile_top + [ord::microns_to_dbu $channel_band]}]

# each channel, and its band
set channels {}
set bands {}
foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
  lappend channels [list [$left xMax] [$die yMin] [$right xMin] $band_top]
  lappend bands [list [expr {[$left xMax] - $halo_x}] $tile_top [expr {[$right xMin] + $halo_x}] $band_top]
}

proc shape_level {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}

set removed 0
set cut 0
# a strap over several channels is cut again on the next pass
set passes 0
while {[incr passes] <= 8} {
  set before $removed
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set shape_level [shape_level $box]
        if {$shape_level == 0 || $shape_level > $top_level} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        foreach channel $channels {
          lassign $channel cx0 cy0 cx1 cy1
          if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} continue
          set pieces {}
          if {![$box isVia]} {
            if {$x0 < $cx0} {
              lappend pieces [list $x0 $y0 $cx0 $y1]
            }
            if {$x1 > $cx1} {
              lappend pieces [list $cx1 $y0 $x1 $y1]
            }
            set mx0 [expr {max($x0, $cx0)}]
            set mx1 [expr {min($x1, $cx1)}]
            if {$y1 > $cy1} {
              lappend pieces [list $mx0 $cy1 $mx1 $y1]
            }
            if {$y0 < $cy0} {
              lappend pieces [list $mx0 $y0 $mx1 $cy0]
            }
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
          }
          odb::dbSBox_destroy $box
          incr removed
          foreach piece $pieces {
            odb::dbSBox_create $swire $layer {*}$piece $shape
            incr cut
          }
          break
        }
      }
    }
  }
  if {$removed == $before} break
}
puts "channels: $removed supply shapes taken out, $cut pieces outside the channels kept"

# transport registers at their tile pins
# A tile's outputs are weak and its inputs leave it little of the cycle, so
# each W0 register stands beside its f_out pin in the channel east of the
# tile and each R1 register beside its f_in pin in the channel west of it.
# The placer pulls them toward the strip, so they are moved there after the
# first placement, legalized, and fixed for the rest of the stage.
set block [ord::get_db_block]
set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]

proc pin_centre {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved {}
proc move_beside {inst pin side} {
  global halo_x moved
  lassign [pin_centre {*}$pin] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {$side eq "east"} {
    set x [expr {$x + $halo_x}]
  } else {
    set x [expr {$x - $halo_x - $width}]
  }
  $inst setLocation $x [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  lappend moved $inst
}

set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $result_name_pattern $name -> bit] || [regexp $input_name_pattern $name -> bit]} {
    dict set registers $name [scan $bit %d]
  } elseif {[regexp $input_valid_pattern $name -> lane]} {
    dict set registers $name [scan $lane %d]
  }
}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp $tile_name_pattern [$inst getName] -> lane]} {
    dict set tiles [scan $lane %d] $inst
  }
}
set last_lane [expr {[dict size $tiles] - 1}]
dict for {name bit} $registers {
  set inst [$block findInst $name]
  if {[regexp $input_valid_pattern $name]} {
    set lane $bit
    set port f_in_valid
  } else {
    set lane [expr {$bit / 304}]
    set port "f_in\[[expr {$bit % 304}]\]"
    if {[regexp $result_name_pattern $name]} {
      set port "f_out\[[expr {$bit % 304}]\]"
    }
  }
  set side [expr {[string match f_out* $port] ? "east" : "west"}]
  if {$plain_channels && (($side eq "east" && $lane < $last_lane) || ($side eq "west" && $lane > 0))} continue
  move_beside $inst [list [dict get $tiles $lane] $port] $side
}
set expected [expr {$plain_channels ? 609 : 609 * [dict size $tiles]}]
if {[llength $moved] != $expected} {
  error "moved [llength $moved] transport registers for [dict size $tiles] tiles"
}

if {$plain_channels} {
  # A result register takes its channel net through a buffer of its own, so
  # that the net from the buffer is free for hold repair, which the channel
  # net is not.
  set receiver [[ord::get_db] findMaster $channel_receiver]
  if {$receiver eq "NULL"} {
    error "no master $channel_receiver"
  }
  set received 0
  foreach inst [$block getInsts] {
    if {![regexp $result_name_pattern [$inst getName]]} continue
    set input [$inst findITerm D]
    set net [$input getNet]
    if {![$net isDoNotTouch]} continue
    set name [$inst getName]_receiver
    set buffer [odb::dbInst_create $block $receiver $name]
    set wire [odb::dbNet_create $block ${name}_net]
    $net setDoNotTouch 0
    $input disconnect
    $input connect $wire
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $wire
    $net setDoNotTouch 1
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr received
  }
  global_connect
  puts "pin registers: $received result registers take their channel nets through a buffer"

  # driver and receiver of each channel net in a column over its mouth
  # Drawn toward the tile pins, they would be legalized to the nearest row,
  # west or east of the tile row. The column is as wide as the band above the
  # mouth, the receivers of the west tile's results in its west half and the
  # drivers of the east tile's inputs in its east half, the deepest pins'
  # cells lowest. The registers behind them are placed by timing.
  set driver_masters {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set lane 0} {$lane < $last_lane} {incr lane} {
    set left [dict get $tiles $lane]
    set right [dict get $tiles [expr {$lane + 1}]]
    set west [expr {[[$left getBBox] xMax] - $halo_x}]
    set east [expr {[[$right getBBox] xMin] + $halo_x}]
    set middle [expr {($west + $east) / 2}]
    set bottom [expr {[[$left getBBox] yMax] + [ord::microns_to_dbu $channel_band]}]
    set placed 0
    foreach {tile pattern x0 x1} [list $left {^f_out} $west $middle $right {^f_in} $middle $east] {
      set top [[$tile getBBox] yMax]
      set cells {}
      foreach iterm [$tile getITerms] {
        set port [[$iterm getMTerm] getName]
        if {![regexp $pattern $port] || [$iterm getNet] eq "NULL"} continue
        set depth [expr {$top - [lindex [pin_centre $tile $port] 1]}]
        foreach other [[$iterm getNet] getITerms] {
          set cell [$other getInst]
          if {[[$cell getMaster] getName] eq $tile_master || [dict exists $cells $cell]} continue
          dict set cells $cell $depth
          if {$pattern eq {^f_in}} {
            dict set driver_masters $cell 1
          }
        }
      }
      set x $x0
      set y $bottom
      foreach {cell depth} [lsort -integer -decreasing -stride 2 -index 1 $cells] {
        set width [[$cell getMaster] getWidth]
        set step [expr {int(ceil($width / $channel_column_density / $site_width)) * $site_width}]
        if {$x + $step > $x1} {
          set x $x0
          incr y $row_height
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend moved $cell
        incr x $step
        incr placed
      }
    }
    puts [format "pin registers: %d cells of channel %d held over its mouth, %.3f to %.3f um high" \
      $placed $lane [ord::dbu_to_microns $bottom] [ord::dbu_to_microns [expr {$y + $row_height}]]]
  }

  # The repairs leave the channel nets and their drivers alone, so the
  # inverters that drive the tile inputs are sized here for the wire from
  # the column to the band of pins.
  set sized 0
  foreach cell [dict keys $driver_masters] {
    set master [[$cell getMaster] getName]
    if {![regexp {^INVx[0-9p]+(_ASAP7_75t_[A-Z]+)$} $master -> flavour]} continue
    set stronger [[ord::get_db] findMaster $channel_driver$flavour]
    if {$stronger eq "NULL"} {
      error "no master $channel_driver$flavour"
    }
    $cell swapMaster $stronger
    incr sized
  }
  puts "pin registers: $sized channel drivers sized to $channel_driver"
}

detailed_placement

# WT registers halfway along the result hop
# The placer puts each WT register beside its two loads at W1, which leaves
# the hop from W0 as long as it was without the stage. Where the hop is
# longer than one cycle carries (transport_reach), the register is moved to
# the middle of its W0 register and its loads before the timing-driven
# placement. Moved on every hop, or held there, they crowded the strip at
# x = 150 to 200 um, where global routing then overflowed.
proc load_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] drives nothing"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set halfway {}
foreach inst [$block getInsts] {
  if {![regexp $transport_name_pattern [$inst getName] -> bit]} continue
  set source [$block findInst [string map [list transport result] [$inst getName]]]
  if {$source eq "NULL"} {
    error "[$inst getName] has no W0 register"
  }
  lassign [$source getLocation] x0 y0
  lassign [load_centre $inst] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= [ord::microns_to_dbu $transport_reach]} continue
  $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $inst setPlacementStatus PLACED
  lappend halfway $inst
}
puts "pin registers: [llength $halfway] WT registers moved halfway"

# load beat counters at their port
# The beat position and address advance on s_axis_tvalid, which arrives 272
# ps into the cycle. The placer drew them 300 to 400 um north, toward the
# strip that their copies feed, and that path set the top's margin at
# sign-off (+3.2 ps). They are held beside the port, and the copies take the
# long hop in a cycle of their own.
set port_core_x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu $port_register_inset]}]
foreach {pattern port} $port_registers {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    $inst setLocation $port_core_x $port_y
    $inst setPlacementStatus PLACED
    lappend moved $inst
    incr count
  }
  if {!$count} {
    error "no register matches $pattern"
  }
}

detailed_placement
foreach inst $moved {
  $inst setPlacementStatus FIRM
}

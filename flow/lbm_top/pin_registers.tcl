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
dict for {name bit} $registers {
  set inst [$block findInst $name]
  if {[regexp $input_valid_pattern $name]} {
    move_beside $inst [list [dict get $tiles $bit] f_in_valid] west
    continue
  }
  set tile [dict get $tiles [expr {$bit / 304}]]
  set index [expr {$bit % 304}]
  if {[regexp $result_name_pattern $name]} {
    move_beside $inst [list $tile "f_out\[$index\]"] east
  } else {
    move_beside $inst [list $tile "f_in\[$index\]"] west
  }
}
if {[llength $moved] != [expr {609 * [dict size $tiles]}]} {
  error "moved [llength $moved] transport registers for [dict size $tiles] tiles"
}

detailed_placement
foreach inst $moved {
  $inst setPlacementStatus FIRM
}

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

# Bump landings: a bump every bump pitch in both directions, the supplies
# alternating like a checkerboard, each bump a pin on every M9 strap of its
# net under its pad. Each pad is centred between a VDD and a VSS strap, so
# that a pad of three strap pitches covers three whole straps of either
# supply. Columns and rows are centred on the core, and the M9 straps are
# lengthened to reach the pads of the outer rows.
proc land_bumps {length} {
  set block [ord::get_db_block]
  set m9 [[$block getTech] findLayer M9]
  set half_length [ord::microns_to_dbu [expr {$length / 2}]]
  set pitch [ord::microns_to_dbu $::bump_pitch]
  set core [$block getCoreArea]

  # bump rows centred on the core
  set rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
  set first_row [expr {[$core yMin] + ([$core yMax] - [$core yMin] - ($rows - 1) * $pitch) / 2}]
  set last_row [expr {$first_row + ($rows - 1) * $pitch}]

  # strap centres and the pad positions between the supplies
  foreach name {VDD VSS} {
    set boxes($name) {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        lappend boxes($name) $box
      }
    }
    set centre($name) [expr {([[lindex $boxes($name) 0] xMin] + [[lindex $boxes($name) 0] xMax]) / 2}]
  }
  set between [expr {($centre(VDD) + $centre(VSS)) / 2}]
  set step [expr {abs($centre(VDD) - $centre(VSS))}]
  set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
  set first_column [expr {[$core xMin] + ([$core xMax] - [$core xMin] - ($columns - 1) * $pitch) / 2}]
  set first_column [expr {$between + round(double($first_column - $between) / $step) * $step}]

  # straps lengthened to the outer pads, within their own span of the core
  foreach name {VDD VSS} {
    set straps($name) {}
    foreach box $boxes($name) {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set low [expr {min($y0, $first_row - $half_length)}]
      set high [expr {$y1}]
      if {$y1 > $last_row && $y1 < $last_row + $half_length} {
        set high [expr {$last_row + $half_length}]
      }
      if {$low != $y0 || $high != $y1} {
        set swire [$box getSWire]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m9 $x0 $low $x1 $high $shape
      }
      lappend straps($name) [list $x0 $low $x1 $high]
    }
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set bterms($name) $bterm
  }

  # a pin on every whole strap of the pad's supply under each pad
  set column 0
  for {set x $first_column} {$x + $half_length <= [$core xMax]} {incr x $pitch} {
    set row 0
    for {set y $first_row} {$y <= $last_row} {incr y $pitch} {
      set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      incr row
      foreach strap $straps($name) {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $x - $half_length || $x1 > $x + $half_length} continue
        if {$y - $half_length < $y0 || $y + $half_length > $y1} continue
        set pin [odb::dbBPin_create $bterms($name)]
        odb::dbBox_create $pin $m9 $x0 [expr {$y - $half_length}] $x1 [expr {$y + $half_length}]
        $pin setPlacementStatus FIRM
      }
    }
    incr column
  }
}

# Bump landings: a bump every bump pitch in both directions, the supplies
# alternating like a checkerboard, each bump a pin on every M9 strap of its
# net that it covers. The first row stands half a pitch above the core's
# south edge, or, with centred rows, the rows are centred on the core.
proc place_bumps {length centred} {
  set block [ord::get_db_block]
  set m9 [[$block getTech] findLayer M9]
  set half_length [ord::microns_to_dbu [expr {$length / 2}]]
  set pitch [ord::microns_to_dbu $::bump_pitch]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps($name) {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $m9 || [$wire isVia]} continue
        lappend straps($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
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
  set core [$block getCoreArea]
  set first_row [expr {[$core yMin] + $pitch / 2}]
  if {$centred} {
    set rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
    set first_row [expr {[$core yMin] + ([$core yMax] - [$core yMin] - ($rows - 1) * $pitch) / 2}]
  }
  set column 0
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set row 0
    for {set y $first_row} {$y < [$core yMax]} {incr y $pitch} {
      set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      incr row
      foreach strap $straps($name) {
        lassign $strap x0 y0 x1 y1
        if {($x0 + $x1) / 2 < $x - $half_length || ($x0 + $x1) / 2 > $x + $half_length} continue
        if {$y - $half_length < $y0 || $y + $half_length > $y1} continue
        set pin [odb::dbBPin_create $bterms($name)]
        odb::dbBox_create $pin $m9 $x0 [expr {$y - $half_length}] $x1 [expr {$y + $half_length}]
        $pin setPlacementStatus FIRM
      }
    }
    incr column
  }
}

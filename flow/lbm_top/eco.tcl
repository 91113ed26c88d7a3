# A clock net that the repair changed and left over the plan's slew takes
# the wide clock rule and is routed again before the stage ends
# (flow/lbm_top/clock_rules.tcl). The router's rule check of the result
# replaces the repair's in the stage's DRC report.
source flow/lbm_top/clock_rules.tcl
repair_clock_slew $clock_slew_limit 3 $::env(OUTPUT)_clock.spef $::env(OUTPUT)_drc.rpt

# The grid's M8 and M9 mesh carries no signals, so it is reinforced on the
# routed database, where it cannot move placement or routing: the straps are
# widened to the kit's widest M8 and M9, and the bumps are drawn again with
# pads that cover three straps of either supply, in rows and columns centred
# on the core. Built this wide at the floorplan, the same grid moved the
# placement, and detailed routing then missed 680 ps by 114 ps
# (runs/top_signoff_3.rst).
set block [ord::get_db_block]
set tech [$block getTech]
set half_width [expr {[ord::microns_to_dbu $eco_mesh_width] / 2}]
set widened 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
      lappend straps $box
    }
    foreach box $straps {
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {$x1 - $x0 < $y1 - $y0} {
        set middle [expr {($x0 + $x1) / 2}]
        set x0 [expr {$middle - $half_width}]
        set x1 [expr {$middle + $half_width}]
      } else {
        set middle [expr {($y0 + $y1) / 2}]
        set y0 [expr {$middle - $half_width}]
        set y1 [expr {$middle + $half_width}]
      }
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
      incr widened
    }
  }
}
puts "eco: $widened mesh straps on M8 and M9 widened to $eco_mesh_width um"
source flow/lbm_top/bumps.tcl
land_bumps $eco_bump_length
foreach name {VDD VSS} {
  puts "eco: [llength [[$block findBTerm $name] getBPins]] bump pins on $name"
}

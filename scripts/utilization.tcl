source flow/common/platform.tcl

set level $::env(LEVEL)
set scan_not_last {}
set scan_reset {}
set scan_reset_edges {}
source flow/$level/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach name $macro_masters {
  read_lef [macro_lef $name]
}
foreach name $::env(BLOCKS) {
  read_lef build/$name/abstract/$name.lef
}
set input $::env(INPUT_DEF)
read_def $input

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc square_microns {value} {
  expr {$value / $::dbu / $::dbu}
}

# die outline
# odb gives the outline's points only as an opaque vector, so they are read
# from the DEF's DIEAREA statement.
set die {}
set file [open $input]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
    set die [regsub -all {[()]} $points { }]
    break
  }
}
close $file
if {[llength $die] == 4} {
  lassign $die x0 y0 x1 y1
  set die [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
if {[llength $die] < 8 || [llength $die] % 2} {
  puts "utilization: fail, no outline in the DIEAREA of $input"
  exit 1
}
set points [llength $die]
set twice_area 0
set perimeter 0
set turns 0
for {set i 0} {$i < $points} {incr i 2} {
  lassign [lrange $die $i $i+1] xa ya
  lassign [lrange [concat $die $die] $i+2 $i+5] xb yb xc yc
  set twice_area [expr {$twice_area + $xa * $yb - $xb * $ya}]
  set perimeter [expr {$perimeter + abs($xb - $xa) + abs($yb - $ya)}]
  set turns [expr {$turns + (($xb - $xa) * ($yc - $yb) - ($yb - $ya) * ($xc - $xb) > 0 ? 1 : -1)}]
}
set orientation [expr {$twice_area > 0 ? 1 : -1}]
set die_area [expr {abs($twice_area) / 2.0}]

set die_box [$block getDieArea]
set xs [lmap {x y} $die {set x}]
set ys [lmap {x y} $die {set y}]
if {[list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] ne \
    [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]} {
  puts "utilization: fail, the DIEAREA of $input does not span the database's die"
  exit 1
}

# core polygon: the outline drawn in by the core margin, whose area for a
# rectilinear polygon is A - m P + m^2 (convex corners - reflex corners)
set core_box [$block getCoreArea]
set margin [expr {[$core_box xMin] - [$die_box xMin]}]
set core_area [expr {$die_area - $margin * $perimeter + $margin * $margin * $orientation * $turns}]

proc inside {x y} {
  set crossings 0
  set points [llength $::die]
  for {set i 0} {$i < $points} {incr i 2} {
    lassign [lrange [concat $::die $::die] $i $i+3] xa ya xb yb
    if {$xa == $xb && $xa > $x && (($ya > $y) != ($yb > $y))} {
      incr crossings
    }
  }
  expr {$crossings % 2}
}

# keep-outs: macros with their halos, and hard placement blockages
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set keepouts {}
set macro_area 0
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  incr macro_count
  set macro_area [expr {$macro_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    incr soft_blockages
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# keep-outs within the core polygon, on a grid of their own edges
set inset [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
set xs [list [lindex $inset 0] [lindex $inset 2]]
set ys [list [lindex $inset 1] [lindex $inset 3]]
foreach box $keepouts {
  lappend xs [lindex $box 0] [lindex $box 2]
  lappend ys [lindex $box 1] [lindex $box 3]
}
for {set i 0} {$i < [llength $die]} {incr i 2} {
  foreach offset [list -$margin 0 $margin] {
    lappend xs [expr {[lindex $die $i] + $offset}]
    lappend ys [expr {[lindex $die $i+1] + $offset}]
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set keepout_area 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs $i+1]
  set x [expr {($xa + $xb) / 2.0}]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys $j+1]
    set y [expr {($ya + $yb) / 2.0}]
    if {$x < [lindex $inset 0] || $x > [lindex $inset 2] || $y < [lindex $inset 1] || $y > [lindex $inset 3]} continue
    # the core is the outline drawn in by the margin, so a point lies in it
    # when the outline holds the whole square of the margin around it
    set in 1
    foreach dx [list -$margin $margin] {
      foreach dy [list -$margin $margin] {
        if {![inside [expr {$x + $dx}] [expr {$y + $dy}]]} {
          set in 0
        }
      }
    }
    if {!$in} continue
    foreach box $keepouts {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set keepout_area [expr {$keepout_area + double($xb - $xa) * ($yb - $ya)}]
        break
      }
    }
  }
}

# free area: the rows less whatever keep-out still overlaps them
set row_area 0
set row_blocked 0
set row_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_count
  set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout bx0 by0 bx1 by1
    if {$by1 <= [$box yMin] || $by0 >= [$box yMax]} continue
    set west [expr {max($bx0, [$box xMin])}]
    set east [expr {min($bx1, [$box xMax])}]
    if {$east > $west} {
      lappend spans [list $west $east]
    }
  }
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span west east
    set west [expr {max($west, $reach)}]
    if {$east > $west} {
      set row_blocked [expr {$row_blocked + double($east - $west) * ([$box yMax] - [$box yMin])}]
      set reach $east
    }
  }
}
set free_area [expr {$row_area - $row_blocked}]

# cell area by kind
set tap_masters [list $tap_master]
foreach kind {logic tap fill decap} {
  set area($kind) 0.0
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {$name in $tap_masters || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {$name in $fill_masters} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } else {
    set kind logic
  }
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight]}]
  incr count($kind)
}
set physical_area [expr {$area(tap) + $area(fill) + $area(decap)}]
set standard_area [expr {$area(logic) + $physical_area}]

puts "utilization: $level, $input"
puts [format "utilization: die polygon          %12.1f um2 (%d corners)" [square_microns $die_area] [expr {$points / 2}]]
puts [format "utilization: core polygon         %12.1f um2, margin %.3f um" [square_microns $core_area] [expr {$margin / $dbu}]]
puts [format "utilization: macros               %12.1f um2 (%d)" [square_microns $macro_area] $macro_count]
puts [format "utilization: keep-outs in core    %12.1f um2 (macros with halo %.3f x %.3f um, %d hard blockages, %d soft not counted)" \
  [square_microns $keepout_area] [expr {$halo_x / $dbu}] [expr {$halo_y / $dbu}] [expr {[llength $keepouts] - $macro_count}] $soft_blockages]
puts [format "utilization: core less keep-outs  %12.1f um2" [square_microns [expr {$core_area - $keepout_area}]]]
puts [format "utilization: rows                 %12.1f um2 (%d rows), %.1f um2 of it under keep-outs" \
  [square_microns $row_area] $row_count [square_microns $row_blocked]]
puts [format "utilization: free area            %12.1f um2 (rows less keep-outs)" [square_microns $free_area]]
foreach kind {logic tap fill decap} {
  puts [format "utilization: %-5s cells          %12.1f um2 (%d)" $kind [square_microns $area($kind)] $count($kind)]
}

if {$free_area <= 0 || $die_area <= 0} {
  puts "utilization: fail, no free area or no die"
  exit 1
}
set with_physical [expr {100.0 * $standard_area / $free_area}]
set with_taps [expr {100.0 * ($area(logic) + $area(tap)) / $free_area}]
set logic_only [expr {100.0 * $area(logic) / $free_area}]
set core_free [expr {$core_area - $keepout_area}]
set logic_core [expr {100.0 * $area(logic) / $core_free}]
set die_share [expr {100.0 * ($area(logic) + $macro_area) / $die_area}]
puts [format "utilization: (a1) all standard cells over the free area              %6.2f%%" $with_physical]
puts [format "utilization: (a2) less fill and decap, over the free area           %6.2f%%" $with_taps]
puts [format "utilization: (a3) less tap, fill and decap, over the free area      %6.2f%%" $logic_only]
puts [format "utilization: (a4) as (a3), over the core polygon less keep-outs     %6.2f%%" $logic_core]
puts [format "utilization: (b)  as (a3) with the macros, over the die polygon      %6.2f%%" $die_share]
puts "figure: die_polygon_um2 [format %.1f [square_microns $die_area]]"
puts "figure: core_polygon_um2 [format %.1f [square_microns $core_area]]"
puts "figure: free_area_um2 [format %.1f [square_microns $free_area]]"
puts "figure: logic_cell_um2 [format %.1f [square_microns $area(logic)]]"
puts "figure: tap_cell_um2 [format %.1f [square_microns $area(tap)]]"
puts "figure: fill_decap_cell_um2 [format %.1f [square_microns [expr {$area(fill) + $area(decap)}]]]"
puts "figure: macro_um2 [format %.1f [square_microns $macro_area]]"
puts "figure: utilization_all_pct [format %.2f $with_physical]"
puts "figure: utilization_taps_pct [format %.2f $with_taps]"
puts "figure: utilization_logic_pct [format %.2f $logic_only]"
puts "figure: utilization_core_pct [format %.2f $logic_core]"
puts "figure: die_share_pct [format %.2f $die_share]"

# the specification's figure: cells without tap, fill and decap over the free area
if {[info exists ::env(TARGET)] && $::env(TARGET) ne ""} {
  set target $::env(TARGET)
  set tolerance $::env(TOLERANCE)
  if {abs($logic_only - $target) > $tolerance} {
    puts [format "utilization: fail, (a3) %.2f%%, target %s%% +- %s" $logic_only $target $tolerance]
    exit 1
  }
  puts [format "utilization: pass, (a3) %.2f%%, target %s%% +- %s" $logic_only $target $tolerance]
} else {
  puts "utilization: no target is held on this layout"
}

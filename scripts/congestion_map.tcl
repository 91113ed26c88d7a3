# global-route demand over free capacity per bin of gcells, from the grid
# that global routing leaves in the database, as a PPM picture: horizontal
# layers above, vertical layers below; grey where blocked, dark where empty,
# then green, yellow, and red from 100% on. The grid counts blockages and the
# routing reserve as usage, so a run with one net (BASELINE, a bin file that
# this script wrote with BINS) gives what they take.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid: run global routing first"
}
set bin $::env(BIN)
set columns [expr {[llength [$grid getGridX]] - 1}]
set rows [expr {[llength [$grid getGridY]] - 1}]
set width [expr {($columns + $bin - 1) / $bin}]
set height [expr {($rows + $bin - 1) / $bin}]

set groups {HORIZONTAL {} VERTICAL {}}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    dict lappend groups [$layer getDirection] $layer
  }
}

# capacity and usage per bin and direction
set bins {}
foreach direction {HORIZONTAL VERTICAL} {
  set layers [dict get $groups $direction]
  for {set by 0} {$by < $height} {incr by} {
    for {set bx 0} {$bx < $width} {incr bx} {
      set capacity 0
      set usage 0
      for {set j [expr {$by * $bin}]} {$j < min($rows, ($by + 1) * $bin)} {incr j} {
        for {set i [expr {$bx * $bin}]} {$i < min($columns, ($bx + 1) * $bin)} {incr i} {
          foreach layer $layers {
            incr capacity [expr {int([$grid getCapacity $layer $i $j])}]
            incr usage [expr {int([$grid getUsage $layer $i $j])}]
          }
        }
      }
      dict set bins $direction,$bx,$by [list $capacity $usage]
    }
  }
}
if {[info exists ::env(BINS)]} {
  set out [open $::env(BINS) w]
  puts $out $bins
  close $out
}
set base {}
if {[info exists ::env(BASELINE)]} {
  set in [open $::env(BASELINE)]
  set base [read $in]
  close $in
}

proc colour {ratio} {
  if {$ratio < 0} {
    return {90 90 90}
  }
  if {$ratio >= 1.0} {
    return {230 30 30}
  }
  if {$ratio < 0.5} {
    set t [expr {$ratio / 0.5}]
    return [list 20 [expr {int(40 + 160 * $t)}] 30]
  }
  set t [expr {($ratio - 0.5) / 0.5}]
  return [list [expr {int(20 + 210 * $t)}] [expr {int(200 + 30 * $t)}] 30]
}

set out [open $::env(OUTPUT) w]
puts $out "P3\n$width [expr {2 * $height + 2}]\n255"
foreach direction {HORIZONTAL VERTICAL} {
  for {set by [expr {$height - 1}]} {$by >= 0} {incr by -1} {
    set line {}
    for {set bx 0} {$bx < $width} {incr bx} {
      lassign [dict get $bins $direction,$bx,$by] capacity usage
      set taken 0
      if {[dict exists $base $direction,$bx,$by]} {
        set taken [lindex [dict get $base $direction,$bx,$by] 1]
      }
      set free [expr {$capacity - $taken}]
      set ratio [expr {$free > 0 ? double($usage - $taken) / $free : -1}]
      lappend line {*}[colour $ratio]
    }
    puts $out $line
  }
  if {$direction eq "HORIZONTAL"} {
    puts $out [lrepeat [expr {6 * $width}] 255]
  }
}
close $out

# demand over free capacity of the bins inside REGION (x0 y0 x1 y1 in um)
if {[info exists ::env(REGION)]} {
  lassign [lmap value $::env(REGION) {ord::microns_to_dbu $value}] rx0 ry0 rx1 ry1
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  foreach direction {HORIZONTAL VERTICAL} {
    set ratios {}
    for {set by 0} {$by < $height} {incr by} {
      set y0 [lindex $ys [expr {$by * $bin}]]
      set y1 [lindex $ys [expr {min($rows, ($by + 1) * $bin)}]]
      if {$y0 < $ry0 || $y1 > $ry1} continue
      for {set bx 0} {$bx < $width} {incr bx} {
        set x0 [lindex $xs [expr {$bx * $bin}]]
        set x1 [lindex $xs [expr {min($columns, ($bx + 1) * $bin)}]]
        if {$x0 < $rx0 || $x1 > $rx1} continue
        lassign [dict get $bins $direction,$bx,$by] capacity usage
        set taken 0
        if {[dict exists $base $direction,$bx,$by]} {
          set taken [lindex [dict get $base $direction,$bx,$by] 1]
        }
        set free [expr {$capacity - $taken}]
        if {$free > 0} {
          lappend ratios [expr {double($usage - $taken) / $free}]
        }
      }
    }
    if {![llength $ratios]} {
      error "region: no whole bin of $bin gcells inside $::env(REGION)"
    }
    set sorted [lsort -real $ratios]
    set count [llength $sorted]
    set over90 0
    set over100 0
    foreach ratio $sorted {
      if {$ratio >= 0.9} {incr over90}
      if {$ratio >= 1.0} {incr over100}
    }
    puts [format "region: %s %d bins, mean %.1f%%, median %.1f%%, worst %.1f%%, %d at 90%% or more, %d at 100%% or more" \
      [string tolower $direction] $count [expr {100.0 * [tcl::mathop::+ {*}$sorted] / $count}] \
      [expr {100.0 * [lindex $sorted [expr {$count / 2}]]}] [expr {100.0 * [lindex $sorted end]}] $over90 $over100]
  }
}

# router's capacity and usage at the mouths of the channels between tiles,
# read from the gcell grid that global routing leaves in the database
set block [ord::get_db_block]
set tech [$block getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid: run global routing first"
}
set xs [$grid getGridX]
set ys [$grid getGridY]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::tile_master} {
    lappend tiles [$inst getBBox]
  }
}
if {[llength $tiles] < 2} {
  error "found [llength $tiles] tiles"
}
set tiles [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tiles]
set mouth [[lindex $tiles 0] yMax]

# the gcell row that holds the mouth, and the rows below and above it
set row -1
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
  if {[lindex $ys $j] <= $mouth && $mouth < [lindex $ys [expr {$j + 1}]]} {
    set row $j
  }
}
if {$row < 1} {
  error "no gcell row holds y = [ord::dbu_to_microns $mouth]"
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

puts [format "%-8s %-9s %-22s %s" channel "gcell row" "x (um)" "[join [lmap layer $layers {format %-11s [$layer getName]}] { }] total"]
set index 0
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
  set x0 [$left xMax]
  set x1 [$right xMin]
  set columns {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    if {[lindex $xs $i] < $x1 && [lindex $xs [expr {$i + 1}]] > $x0} {
      lappend columns $i
    }
  }
  foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    set cells {}
    set total_capacity 0
    set total_usage 0
    foreach layer $layers {
      set capacity 0
      set usage 0
      foreach i $columns {
        set capacity [expr {$capacity + int([$grid getCapacity $layer $i $j])}]
        set usage [expr {$usage + int([$grid getUsage $layer $i $j])}]
      }
      lappend cells [format "%-11s" "$usage/$capacity"]
      incr total_capacity $capacity
      incr total_usage $usage
    }
    set span [format "%.3f-%.3f" [ord::dbu_to_microns [lindex $xs [lindex $columns 0]]] \
      [ord::dbu_to_microns [lindex $xs [expr {[lindex $columns end] + 1}]]]]
    set rows [format "%.2f-%.2f" [ord::dbu_to_microns [lindex $ys $j]] [ord::dbu_to_microns [lindex $ys [expr {$j + 1}]]]]
    puts [format "%-8s %-9s %-22s %s %s" $index $rows $span [join $cells { }] "$total_usage/$total_capacity"]
  }
  incr index
}
puts "mouth at y = [ord::dbu_to_microns $mouth] um; usage/capacity in tracks per gcell row, summed over the gcell columns that the channel touches"

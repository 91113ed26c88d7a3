source flow/common/load.tcl
set block [ord::get_db_block]
set scene [sta::cmd_scene]

set slvt_max $::env(SLVT_MAX)
set rvt_min $::env(RVT_MIN)

# count and leakage by flavor
# Cells without a signal pin (taps, fill, decaps) are physical only and are
# not counted. Macros are counted apart, and their leakage is shown apart.
set flavors {R RVT L LVT SL SLVT}
foreach {suffix flavor} $flavors {
  dict set cells $flavor 0
  dict set leakage $flavor 0.0
}
set physical 0
set macros 0
set macro_leakage 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    set macro_leakage [expr {$macro_leakage + [lindex $power 2]}]
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  if {![regexp {_(R|L|SL)$} [$master getName] -> suffix]} {
    lappend unknown [$master getName]
    continue
  }
  set flavor [dict get $flavors $suffix]
  set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
  dict incr cells $flavor
  dict set leakage $flavor [expr {[dict get $leakage $flavor] + [lindex $power 2]}]
}
set total [tcl::mathop::+ {*}[dict values $cells]]
set total_leakage [tcl::mathop::+ {*}[dict values $leakage]]

puts "vt: $level, [expr {[info exists ::env(INPUT_DEF)] ? $::env(INPUT_DEF) : $::env(NETLIST)}]"
puts "vt: leakage at TT (0.7 V, 25 C), default signal probabilities"
puts [format "vt: %-8s %8s %8s %14s" flavor cells share "leakage (uW)"]
foreach flavor {RVT LVT SLVT} {
  set count [dict get $cells $flavor]
  puts [format "vt: %-8s %8d %7.1f%% %14.3f" $flavor $count [expr {$total ? 100.0 * $count / $total : 0}] \
    [expr {[dict get $leakage $flavor] * 1e6}]]
}
puts [format "vt: %-8s %8d %8s %14.3f" total $total "" [expr {$total_leakage * 1e6}]]
puts "vt: not counted: $physical physical-only cells (taps, fill, decaps), $macros macros\
  with [format %.3f [expr {$macro_leakage * 1e6}]] uW of leakage"

if {[llength $unknown]} {
  puts "vt: fail, no flavor for [llength $unknown] cells: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}
if {!$total} {
  puts "vt: fail, no cells counted"
  exit 1
}
set slvt [expr {100.0 * [dict get $cells SLVT] / $total}]
set rvt [expr {100.0 * [dict get $cells RVT] / $total}]
puts "figure: vt_cells $total"
puts "figure: vt_slvt_percent [format %.2f $slvt]"
puts "figure: vt_rvt_percent [format %.2f $rvt]"
puts "figure: leakage_tt_uw [format %.3f [expr {$total_leakage * 1e6}]]"

set failed 0
if {$slvt > $slvt_max} {
  puts [format "vt: fail, SLVT %.2f%% of cells, at most %s%% allowed" $slvt $slvt_max]
  set failed 1
}
if {$rvt < $rvt_min} {
  puts [format "vt: fail, RVT %.2f%% of cells, at least %s%% required" $rvt $rvt_min]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "vt: pass, SLVT %.2f%% (at most %s%%), RVT %.2f%% (at least %s%%)" $slvt $slvt_max $rvt $rvt_min]

source flow/common/platform.tcl

set output $::env(OUTPUT)
file mkdir $output

# layer and via rc of the flow, in kohm and ff per um
set layers {M5 M6 M7}
set layer_r {}
set layer_c {}
set via_r {}
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    dict set layer_r $layer $r
    dict set layer_c $layer $c
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
    dict set via_r $via $r
  }
}
close $rc_file
foreach layer $layers {
  if {![dict exists $layer_r $layer]} {
    error "wire reach: $layer has no rc in $platform_dir/setRC.tcl"
  }
}

# via stack from a cell pin on M1 up to a layer
proc stack_resistance {layer} {
  set top [string range $layer 1 end]
  set r 0.0
  for {set cut 1} {$cut < $top} {incr cut} {
    if {![dict exists $::via_r V$cut]} {
      error "wire reach: V$cut has no resistance in setRC.tcl"
    }
    set r [expr {$r + [dict get $::via_r V$cut]}]
  }
  return $r
}

# For every layer, repeater and spacing the netlist holds one path of n
# segments for every n up to the longest length, each from a launching to a
# capturing flop, so that every length is timed as a whole path.
set repeaters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set spacings {50 75 100 125 150 175 200 225 250 275 300}
set flop SDFHx1_ASAP7_75t_R
set longest 1600.0
set wire_pieces 10
set configs {}
set verilog [open $output/wire_reach.v w]
set spef [open $output/wire_reach.spef w]
puts $verilog "module wire_reach (clk, d, se);"
puts $verilog "  input clk, d, se;"
puts $spef "*SPEF \"IEEE 1481-1998\""
foreach {key value} {DESIGN "\"wire_reach\"" DATE "\"\"" VENDOR "\"\"" PROGRAM "\"wire_reach.tcl\""
    VERSION "\"1\"" DESIGN_FLOW "\"PIN_CAP NONE\"" DIVIDER / DELIMITER : BUS_DELIMITER {[ ]}
    T_UNIT "1 PS" C_UNIT "1 FF" R_UNIT "1 KOHM" L_UNIT "1 HENRY"} {
  puts $spef "*$key $value"
}

proc write_wire {net driver load layer length} {
  set pieces $::wire_pieces
  set r_piece [expr {[dict get $::layer_r $layer] * $length / $pieces}]
  set c_piece [expr {[dict get $::layer_c $layer] * $length / $pieces}]
  set r_stack [stack_resistance $layer]
  set total [expr {$c_piece * $pieces}]
  puts $::spef "\n*D_NET $net $total\n*CONN\n*I $driver O\n*I $load I\n*CAP"
  for {set node 1} {$node <= $pieces + 1} {incr node} {
    set c [expr {($node == 1 || $node == $pieces + 1) ? $c_piece / 2 : $c_piece}]
    puts $::spef "$node $net:$node $c"
  }
  puts $::spef "*RES"
  puts $::spef "1 $driver $net:1 $r_stack"
  for {set node 1} {$node <= $pieces} {incr node} {
    puts $::spef "[expr {$node + 1}] $net:$node $net:[expr {$node + 1}] $r_piece"
  }
  puts $::spef "[expr {$pieces + 2}] $net:[expr {$pieces + 1}] $load $r_stack"
  puts $::spef "*END"
}

foreach layer $layers {
  foreach repeater $repeaters {
    foreach spacing $spacings {
      set config ${layer}_${repeater}_$spacing
      set stages [expr {int(ceil($longest / $spacing))}]
      lappend configs [list $config $layer $repeater $spacing $stages]
      for {set n 1} {$n <= $stages} {incr n} {
        set path ${config}_n$n
        puts $verilog "  wire ${path}_q;"
        puts $verilog "  $flop ${path}_launch (.CLK(clk), .D(d), .SI(d), .SE(se), .QN(${path}_q));"
        set previous ${path}_q
        for {set stage 1} {$stage <= $n} {incr stage} {
          puts $verilog "  wire ${path}_w$stage;"
          puts $verilog "  $repeater ${path}_b$stage (.A($previous), .Y(${path}_w$stage));"
          set previous ${path}_w$stage
          if {$stage < $n} {
            write_wire $previous ${path}_b$stage:Y ${path}_b[expr {$stage + 1}]:A $layer $spacing
          } else {
            write_wire $previous ${path}_b$stage:Y ${path}_capture:D $layer $spacing
          }
        }
        puts $verilog "  $flop ${path}_capture (.CLK(clk), .D($previous), .SI(d), .SE(se));"
      }
    }
  }
}
puts $verilog "endmodule"
close $verilog
close $spef

foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_verilog $output/wire_reach.v
link_design wire_reach
read_spef $output/wire_reach.spef

set period 680.0
set uncertainty 20.0
set derate 1.05
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $uncertainty [get_clocks clk]
set_input_delay 0.0 -clock clk [get_ports d]
set_case_analysis 0 [get_ports se]

# slack of the path of every length, without and with the derate
proc path_slacks {} {
  set slacks {}
  foreach config $::configs {
    lassign $config name layer repeater spacing stages
    for {set n 1} {$n <= $stages} {incr n} {
      dict set slacks $name $n [get_property [get_pins ${name}_n${n}_capture/D] slack_max]
    }
  }
  return $slacks
}

set nominal [path_slacks]

# clock to output and setup of the flops, with a repeater as load and a
# segment's slew at the capturing pin
set flop_timing {}
foreach config $configs {
  set path [lindex $config 0]_n1
  set clock_to_output [get_property [get_pins ${path}_launch/QN] arrival_max]
  set required [get_property [get_pins ${path}_capture/D] required_max]
  set slew [get_property [get_pins ${path}_capture/D] slew_max]
  dict set flop_timing [lindex $config 0] [list $clock_to_output [expr {$period - $uncertainty - $required}] $slew]
}

# slew and load limits of the libraries
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $output/limits.rpt
set over_limit {}
set limits [open $output/limits.rpt]
foreach line [split [read $limits] \n] {
  if {[regexp {^(\S+)_n\d+_\w+/\S+\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> config]} {
    dict set over_limit $config 1
  } elseif {![regexp {^(max slew|max capacitance|Pin\s+Limit.*|-+|\s*)$} $line]} {
    error "wire reach: unknown line in $output/limits.rpt: $line"
  }
}
close $limits

set_timing_derate -late $derate -cell_delay
set_timing_derate -late $derate -net_delay
set derated [path_slacks]

# longest length that meets, between the last path that meets and the first
# that fails
proc reach {slacks config spacing} {
  set stages [dict size [dict get $slacks $config]]
  for {set n 1} {$n <= $stages} {incr n} {
    if {[dict get $slacks $config $n] < 0.0} break
  }
  if {$n > $stages} {
    error "wire reach: $config meets at $stages stages, the longest length is too short"
  }
  if {$n == 1} {
    return [list 0.0 0.0]
  }
  set met [dict get $slacks $config [expr {$n - 1}]]
  set failed [dict get $slacks $config $n]
  set stage_delay [expr {$met - $failed}]
  return [list [expr {$spacing * ($n - 1 + $met / $stage_delay)}] $stage_delay]
}

# every configuration, then the best spacing of each layer and repeater
# within the limits
set report [open $output/wire_reach.rpt w]
set head_format "%-6s %-22s %8s %9s %9s %7s %9s %6s %6s %6s %s"
set row_format "%-6s %-22s %8d %9.1f %9.1f %7.0f %9.0f %6.1f %6.1f %6.1f %s"
set head [list layer repeater spacing ps/stage ps/100um reach reach_ocv clk_q setup slew limits]
puts $report "SS, period $period ps, setup uncertainty $uncertainty ps, derate $derate, flops $flop"
puts $report [format $head_format {*}$head]
set best {}
foreach config $configs {
  lassign $config name layer repeater spacing
  lassign [reach $nominal $name $spacing] length stage_delay
  lassign [reach $derated $name $spacing] length_derated
  set per_100 [expr {100.0 * $stage_delay / $spacing}]
  set limits [expr {[dict exists $over_limit $name] ? "over" : "met"}]
  set row [list $layer $repeater $spacing $stage_delay $per_100 $length $length_derated {*}[dict get $flop_timing $name] $limits]
  puts $report [format $row_format {*}$row]
  set key "$layer $repeater"
  if {$limits eq "met" && (![dict exists $best $key] || $length_derated > [lindex [dict get $best $key] 6])} {
    dict set best $key $row
  }
}

puts $report "\nbest spacing"
puts $report [format $head_format {*}$head]
foreach layer $layers {
  foreach repeater $repeaters {
    if {![dict exists $best "$layer $repeater"]} {
      error "wire reach: no spacing of $repeater on $layer is within the limits"
    }
    set row [dict get $best "$layer $repeater"]
    set spacing [lindex $row 2]
    if {$spacing == [lindex $spacings 0] || $spacing == [lindex $spacings end]} {
      error "wire reach: best spacing of $repeater on $layer is $spacing um, at the end of the swept range"
    }
    puts $report [format $row_format {*}$row]
  }
}
close $report

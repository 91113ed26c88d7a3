# The plan clocks every SRAM 0 to 120 ps ahead of the mean flip-flop, but the
# tree builder balances an SRAM's clock pin with the flip-flops. Each SRAM
# that is not $sram_lead_min ps ahead keeps its own leaf buffer, whose input
# moves one level up the tree, and the buffer driving that net is sized up
# for the extra load.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

proc mean_flop_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock == 1"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

estimate_parasitics -placement
read_sdc_against_tree
set block [ord::get_db_block]
set mean [mean_flop_arrival]
set strongest [[ord::get_db] findMaster [lindex $clock_buffers end]]
set lifted 0
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set clock_pin [$inst findITerm clk]
  set arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
  if {$mean - $arrival >= $sram_lead_min} continue
  set leaf_net [$clock_pin getNet]
  if {[$leaf_net getITermCount] != 2} {
    error "[$inst getName] shares its clock leaf"
  }
  set leaf_input [clock_input [$leaf_net getFirstDriverInst]]
  set parent [[$leaf_input getNet] getFirstDriverInst]
  set upper_net [[clock_input $parent] getNet]
  $leaf_input disconnect
  $leaf_input connect $upper_net
  set driver [$upper_net getFirstDriverInst]
  if {[$driver getMaster] ne $strongest} {
    $driver swapMaster $strongest
    incr sized
  }
  incr lifted
}
puts "clock plan: $lifted SRAM leaf buffers fed one level up the tree, $sized drivers sized up"

# The flow's synthesis script, run again with its stages kept for the
# equivalence search. The same inputs give the same netlist, so the stages
# match the netlist that the layout started from.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(STAGES)
}
source tools/synth.tcl

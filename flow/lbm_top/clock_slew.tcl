# Routed clock nets that break the plan's slew limit at a pin are repaired
# here, on the route stage's extraction and ahead of its timing repair, as
# the ECO stage repairs them (flow/lbm_top/clock_rules.tcl): a stronger or
# centred driver, the wide rule on the upper layers, or a split net. The ECO
# stage then finds the tree within the limit. Until release 1.3 this stage
# routed such nets again without the tree's wider spacing; the three nets
# that the ECO stage then changed were already over the limit here (94.7,
# 78.4 and 77.2 ps) and rerouting left them so (runs/top_clock_trunk.rst).
source flow/lbm_top/clock_rules.tcl
set open [repair_clock_slew $clock_slew_limit 3 $::env(OUTPUT).spef $::env(OUTPUT)_clock_drc.rpt]
puts "clock slew: $open clock nets over $clock_slew_limit ps after the route stage's repair"

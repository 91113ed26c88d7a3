# The clock nets that leave the route stage over the plan's slew are
# repaired before the last timing repair (flow/lbm_top/clock_rules.tcl). The
# new drivers move the clock at their loads by a few picoseconds, and
# repaired after the timing, one SRAM's write data then missed hold at FF by
# 2.1 ps at sign-off. The ECO stage's end checks the slew again, since the
# timing repair can move clock pins too.
source flow/lbm_top/clock_rules.tcl
repair_clock_slew $clock_slew_limit 3 $::env(OUTPUT)_clock.spef $::env(OUTPUT)_drc.rpt
# The skew of clk, once the slew repair has set the drivers
# (flow/lbm_top/clock_skew.tcl).
source flow/lbm_top/clock_skew.tcl
balance_clock_skew clk $clock_skew_corner $clock_skew_goal $clock_skew_rounds \
  $::env(OUTPUT)_clock.spef $::env(OUTPUT)_drc.rpt

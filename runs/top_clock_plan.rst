Top: the clock plan's three misses
==================================

The top's clock tree report (``make clock-tree-lbm_top``) holds the tree to
the plan of the specification (section Clock trees). On the recovered
layout that ``make`` builds from commit 2e9f139 (the same layout as run
``top_signoff_3``), it fails three items at SS, in both modes:

============================== =========== ======================================
Item                           Limit       Measured
============================== =========== ======================================
skew between flip-flops, clk   60 ps       62.2 ps (410.4 to 472.7 ps)
SRAM clock pins                0 to 120 ps 3 SRAMs after the mean flop arrival:
                               before the  pair 18 bank A 8.7 ps, pair 13 bank A
                               flip-flops  5.8 ps, pair 11 bank B 3.4 ps (five at
                                           FF, up to 6.7 ps)
port registers, clk            30 ps       ``u_stream_load.position[12]``
                                           +36.2 ps from the mean of 426.6 ps
============================== =========== ======================================

The rest of the plan passes: slew 74.6 ps, insertion 472.7 ps, the tiles'
flip-flops within -17.7 to +53.7 ps of the mean, ``pclk`` skew 7.5 ps. The
sign-off command's own ``clocks`` check, with its port-skew rule, passes.

Causes
------

The same report on the routed database before the ECO stage
(``CLOCK_STAGE=route``) passes skew (49.2 ps) and the port registers (worst
+19.3 ps) and fails only the SRAMs (up to 9.7 ps late). The ECO stage's
first repair ends its rounds at -16.6 ps in the layout tool's timer and
then closes setup by changing the clocks of late registers (219, then 25
registers: setup -3.6 ps, then +0.3 ps). Those changes delay a few
registers' clocks, ``position[12]`` among them (its input path from
``s_axis_tvalid`` is one of the closest in the design), and stretch the
skew by 13 ps.

Each SRAM already has a leaf buffer of its own (BUFx12f, the SRAM its only
load), placed at its clock pin. For pair 18 bank A the leaf buffer's input
arrives at 373.8 ps early and 425.8 ps late, its output at 404.3 and 459.9
ps, and the SRAM pin at 406.6 and 462.5 ps, against a mean flop arrival of
424.7 ps. The lag therefore lies in the tree above the leaf: the tree
builder balances the SRAMs' clock pins with the flip-flops and leaves them
within its own spread, where the plan wants them early.

Three attempts
--------------

All three were run on the routed database of the same commit, each in a
copy of the project with its own build folder. None is kept.

1. **SRAM clock pins one level up.** Before the first ECO repair, each SRAM
   with less than 10 ps of lead at SS or FF (nine of them) was connected to
   the input net of its leaf buffer, and the two nets rerouted. The SRAMs
   came out later, not earlier (pair 18 bank A from -9.8 to -13.1 ps, pair
   1 bank A from +8.3 to -22.9 ps): the unbuffered wire from the upper net
   to the SRAM pin is slower than the BUFx12f leaf. The ECO repair then
   read -95 ps on the SRAM paths and the run was stopped.
2. **A new leaf buffer for each SRAM.** The same nine SRAMs each got a
   BUFx4 of their own beside the clock pin, driven from the upper net, the
   other cells held in place and the touched nets rerouted (no router
   violation). The leads fell to -18.4 to -43.0 ps, and hold to -5.9 ps
   before any repair; not continued.
3. **The tree kept through the ECO stage.** Both repair passes were run
   with cell moves off, so that the clock tree stays as built. The clock
   report on that ECO database passes skew (49.5 ps) and the port
   registers (worst +19.5 ps), and fails the SRAMs as before (up to 9.3 ps
   late). Setup then ends at -10.65 ps (TNS -23.8 ps) on the extraction
   that sign-off makes, against +4.44 ps with the clock changes, and the
   recovery stage stopped on it, as it must.

What limits it
--------------

The skew and port-register misses are the price of the ECO's last 15 ps of
setup; without them setup misses by 10.7 ps. The SRAMs' lead is set by the
tree builder's balance, which treats an SRAM pin as a flip-flop: moving an
SRAM within the routed tree made it later in both forms tried. An SRAM tree
of its own, built ahead of the register tree (the SRAMs taken off before
clock tree synthesis and hung on an earlier branch after it), changes the
clock tree stage and every stage after it, and has not been tried. The
item stays in ``signoff/pending`` with the figures above.

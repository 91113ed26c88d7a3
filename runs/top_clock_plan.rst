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

The tree built to the plan
--------------------------

These attempts build the tree to the plan in the clock tree stage and then
hold it through the ECO stage, as the plan asks. Each ran in a copy of the
project with its own build folder. The first two ran on the floorplan of
commit 2e9f139, the rest on the floorplan with the north edge VSS strap
(``top_ir_grid``), whose detailed route came out 49 ps better than the old
one before any clock change. Slack is the sign-off command's reading of the
recovered layout (``--only slack``), the plan that of ``make clock-tree``.

1. **SRAM pins early by latency.** The SRAM clock pins were given -40 ps of
   latency, built as skew by the tree builder, with a skew limit of 50 ps.
   The plan's skew (14 ps), SRAM (33 to 45 ps ahead) and port register
   items then passed at the clock tree stage, but every flip-flop came 150
   ps later: insertion 618 to 632 ps against the plan's 500. -20 ps gave
   the same. Stopped at the clock tree stage.
2. **A balanced tree, held by every repair.** The tree builder spent no
   skew on purpose (skew 21 ps), and every later repair left the tree as
   built. The SRAMs stayed within 7 ps of the mean, so each SRAM got a
   leaf buffer of its own fed from one level higher (SS 11 to 47 ps ahead,
   three at FF up to 5.3 ps late). Detailed routing then read -113 ps
   against -68 ps with the builder's own tree, and the ECO stage, which may
   change no clock, gained nothing (-114.8 ps). Not continued.
3. **The builder's tree, the SRAMs moved up, no clock change in the ECO
   stage.** The clock tree stage keeps the builder's tree and feeds each
   SRAM's own leaf buffer from one level higher where the SRAM is less than
   15 ps ahead of the mean flip-flop (``flow/lbm_top/clock_plan.tcl``; one
   SRAM on this floorplan, ten on the old one). The ECO stage's repair was
   run without its clock moves and its last changes. These are the layout
   inputs of commit d86c946 without its clock slew step. The plan passed but
   for one pin: skew 42.7 ps, SRAMs 12.5 to 106.4 ps ahead at SS and 5.3 to
   62.4 ps at FF, port registers within 17.7 ps, insertion 490 ps, and
   94.3 ps of slew at ``clkbuf_1_0_0_clk/A``, the end of the root net, which
   the router took through the port strip in short M2 and M3 jogs. Setup
   ended at -4.0 ps on three endpoints (``u_feeder.result[984]`` to
   ``u_feeder.write_data[568]``, the W0 to W1 hop). Asking the ECO's second
   pass for 6 ps more, or reading late data 5% slower there, gave the same
   -4.0 ps, and asking the first pass for 8 ps more gave -5.0 ps.
4. **Clock nets routed again for slew.** The route stage now routes again,
   without the tree's wider spacing, every clock net whose extracted slew
   passes 75 ps at a pin (``flow/lbm_top/clock_slew.tcl``: the root net at
   94.1 ps and one upper net at 82.1 ps; the root net then read 75.9 ps).
   With the ECO stage still making no clock change, setup ended at -18.3
   ps.
5. **The ECO stage's clock moves restored.** On the fourth attempt's routed
   database, the ECO stage ran as in the clean build, with the clock moves
   of its last rounds. Setup came to +5.1 ps and hold to +10.0 ps at
   sign-off, and the plan kept skew (43.2 ps), the SRAMs (12.4 to 106.2 ps
   ahead at SS, 5.9 to 62.4 ps at FF) and the port registers (17.7 ps).
   It fails one pin's slew, 94.8 ps at ``clkbuf_leaf_7_clk/A``, on an upper
   net that the ECO's rerouting lengthened. This is the flow as committed.

A sixth run built the tree with a skew limit of 60 ps, so that the
repairs' clock moves stay within it. Its detailed route read +7.2 ps, but
the plan failed skew (60.2 ps), slew (136.4 ps) and one SRAM at FF, and it
was not kept.

Of the plan's items, the flow as committed meets skew, the SRAMs' lead and
the port registers. The slew of the upper tree's nets is set by where the
router takes them after the tree is built, and the ECO's rerouting can
undo the route stage's repair. Without the ECO's clock moves, the W0 to W1
hop misses by 4 to 5 ps, which is the margin that the plan costs.

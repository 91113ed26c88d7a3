Top: a clock trunk to shorten the tree
======================================

The top's tree is 12 to 13 buffers deep, with 440 to 500 ps of insertion at
SS, and the long path classes part from each other after its second or third
level (runs/top_margin.rst). The 5% derate then prices the unshared 300 ps or
more on each side. This record tries a trunk of large buffers that would make
the tree shallower and its long paths part later. None of the trials was
adopted: the flow is unchanged by it.

Every trial starts from the placement of the release 1.3 build (commit
74be47d, ``3_place``), runs the clock tree stage's script with one change
and is timed on the stage's result by the layout tool at SS, in the flow
mode, on the placement estimate, as the stage itself times it: the nets
that reach registers and macros priced on M5 (``set_wire_rc -clock``), and
the nets above them by M6 and M7 at those layers' minimum-width values (11.9
and 12.5 ohm/um), which the layout tool uses for every clock net that
reaches no register, whatever its rule. The insertion is that of the 16,713 flip-flops' clock
pins (the tiles' and SRAMs' pins left out), at SS and, from a second run on
the same database with the FF libraries alone, at FF.

Trials
------

====== ================================================================
Trial  Change to the clock tree stage
====== ================================================================
base   none (the release's stage, run again)
trunk  a trunk to the four tiles' clock pins, built before the tree: a
       BUFx24 12 um from the clock port, a BUFx24 over the middle of the
       tile row (y = 171.7 um, 8 um above the tile pins) and one BUFx24
       for each pair of tiles, on nets with a 0.16 um rule on M6 and held
       to M6 and M7; the tree builder then builds the rest from the port
big    the tree builder's root buffer BUFx24 and its list with BUFx16f and
       BUFx24 added to BUFx4, BUFx8 and BUFx12f
both   trunk and big together
tap    every flip-flop and SRAM clock pin behind one BUFx24 at the port,
       and the tree built on that net alone: shows the depth that the
       flip-flops need without the tiles (not a usable tree, since the
       tile pins hang unbuffered on the port)
====== ================================================================

================ ======= ===================== ===================== =============
Trial            Tree    Flip-flop insertion   Flip-flop insertion   Tile clock
                 depth   SS, ps (min/mean/max) FF, ps (min/mean/max) pins SS, ps
================ ======= ===================== ===================== =============
base             13      451.0 / 467.2 / 497.0 274.4 / 288.0 / 316.2 250.6, 251.5
trunk            13      462.9 / 486.5 / 511.7 288.5 / 299.8 / 320.5 261.2, 260.3
big              11      447.7 / 459.7 / 494.6 280.3 / 293.0 / 327.0 221.1, 245.9
both             13      468.4 / 489.3 / 535.2 294.5 / 309.9 / 358.7 271.8, 271.0
tap              13      329.7 to 438.5 below   not measured          not used
                         the tap (builder)
================ ======= ===================== ===================== =============

The tile clock pins are those of tiles 0 and 3.

Derate cost of each path class, in ps, on that class's worst path at the end
of the stage: the launch clock's late derate and the capture clock's early
derate less the pessimism removed on the common part,
L x 0.05/1.05 + C x 0.05/0.95 - CRPR, with L and C the derated arrivals at
the launch and capture clock pins as reported. A path from an input port is
launched at the mean arrival through a reference register's clock pin, and
no pessimism is removed between that pin and the capture register.

============================== ====== ====== ====== ======
Class (runs/top_margin.rst)    base   trunk  big    both
============================== ====== ====== ====== ======
tile results to W1             27.2   32.0   25.8   14.2
controller to the tiles        17.2   30.0   15.8   29.6
(``coef``)
bank reads R0 to R1            27.4   32.6   27.1   26.2
unload gather                  -9.8   45.3   42.6   13.3
load port (``s_axis_tvalid``)  43.4   45.2   42.6   45.5
controller requests to pairs   27.3   32.8   26.0   28.6
============================== ====== ====== ====== ======

The unload gather's worst path changes from trial to trial; in the base
stage it is a path whose launch and capture share their leaf's branch.

Cause
-----

The tiles do not hold the top's insertion up. The tree builder reaches a
tile's clock pin in 251 ps, and the tile's own tree adds 215 to 247 ps (its
SS view's clock tree path), which puts the tiles' flip-flops at about the
top flip-flops' 467 ps. Without the tiles, the flip-flops alone take 330 to
439 ps below their own root (tap), so the depth is the flip-flops' own: 837
leaf buffers over 480 by 370 um, reached through repeaters about every
100 um. The trunk does not reach the tiles sooner (260 ps against 251),
because the stage prices its nets at the minimum width of M6 and M7, while
only the 0.16 um rule would make them faster; a 236 um trunk net then reads
126 ps. (This record first gave M5's 19 ohm/um as that price. A probe on
the trials' databases showed the layers: new values for M6 and M7 changed
the delays of the trunk's nets and of the tree builder's upper nets, and a
new clock wire setting changed neither.) The tree builder balances against those priced delays, so a
trunk that routes faster than its estimate would bring the tiles early after
routing, and the skew would have to be repaired on the routed database,
which is the clock change in the ECO stage that the plan aims to avoid.
Larger buffers (big) take two levels off the depth and 7.5 ps off the mean
insertion, and change no class's derate cost by more than 1.6 ps; with the
trunk (both) the result-to-W1 class shares more of the tree, but the
insertion and the other classes' costs rise.

What it would take: a clock wire estimate that knows each net's rule, or a
trunk whose delays are set from an extraction of its routed nets before the
tree below it is built; or a shallower tree inside the tile, which is signed
off and would have to be closed again. None was tried here.

A trunk to taps in every region
-------------------------------

A second form of the trunk feeds every clock sink, not only the tiles: the
16,755 sinks (flip-flops, SRAMs, tiles and the clock gates' inputs) are
grouped by their places into k taps (k-means on the placed pins), the taps
into branches the same way, and a BUFx24 root beside the port drives a
BUFx24 at the sinks' centre (201, 225 um), which drives one BUFx24 for each
branch, which drives the BUFx24 taps. Every sink is moved onto its nearest
tap's net, and the tree builder builds the rest below the taps. The trunk's
nets carry a 0.16 um rule on M6, are held to M6 and M7 and are kept out of
the builder's hands. Each trial starts from the release 1.4 placement (commit
ced9530) and is timed as above, but with M6 priced at 2.4 ohm/um and
0.22 fF/um, the width's share of the layer's own values, so that the trunk's
east to west runs are not priced at the minimum width; this favours the
trunk, since the extraction gives the routed wide rule 5.9 ohm/um and
0.246 fF/um (the floorplan document, section Clock tree routing). Its north
to south runs stay on M7 at the minimum width, where the wide rule is not
used (same section). The base is the release's own tree, timed the same way.

============= ============= ================ ===================== ==========
Trial         Taps,         Tap outputs, ps  Flip-flop insertion   Worst
              branches      (first / last)   SS, ps (min/mean/max) slack, ps
============= ============= ================ ===================== ==========
base          none          none             440.3 / 461.2 / 489.7 0.0
t8            8, 2          270.1 / 309.4    419.2 / 462.3 / 501.8 -8.7
t16           16, 4         259.0 / 361.5    347.8 / 436.9 / 530.8 -85.2
t16, repaired 16, 4         258.8 / 359.7    361.6 / 442.9 / 529.8 -85.4
t32           32, 8         304.0 / 535.9    357.8 / 431.1 / 585.8 -150.4
t64           64, 8         340.4 / 516.8    381.0 / 415.2 / 562.9 -77.6
============= ============= ================ ===================== ==========

The worst slack is that of the stage's result before its timing repair.
"t16, repaired" ran the layout tool's tree balancing (``repair_clock_tree
-no_timing -max_skew 60``) after the builder; the skew that it reported
stayed at 218 ps.

================== ====== ====== ====== ====== ====== ======
Derate cost, ps    base   t8     t16    t16,   t32    t64
                                        rep.
================== ====== ====== ====== ====== ====== ======
tile results to W1 28.4   26.0   21.4   22.5   26.4   26.2
controller to the  17.7   18.4   18.6   20.3   19.5   22.3
tiles (``coef``)
bank reads R0 to   27.9   26.6   26.2   26.2   25.8   24.3
R1
unload gather      -8.2   43.7   26.6   13.3   25.7   24.8
load port          42.9   43.5   39.7   39.7   37.4   38.2
controller         28.9   23.4   21.0   21.6   18.8   19.1
requests to pairs
================== ====== ====== ====== ====== ====== ======

Cause. The trunk is not faster than the builder's own tree, and nothing
balances the taps against each other:

* Each trunk level is as slow as two of the builder's. In the paths of the
  derate table, without the derates, the root to centre stage takes 88 to
  100 ps, a branch 54 to 169 ps and a tap 39 to 186 ps, since one trunk net
  reaches buffers 100 to 250 um apart and carries 50 to 250 fF, and its
  north to south runs are minimum-width M7 at 12.5 ohm/um (21.7 ohm/um
  routed, with the vias). In t32 the builder hung leaf buffers directly on
  some taps' nets, which made those nets long too (``clktap_17``, 186 ps).
* The builder builds the tree below each tap by itself and pads none of
  them to the others: the taps' outputs spread by 39 ps (t8) to 232 ps
  (t32), and the flip-flops' by 83 to 228 ps, against 49 ps in the base.
  The layout tool's tree balancing cannot move the trunk (it is kept) and
  left the skew where it was.
* The long classes part at the root or the centre buffer in every trial
  (18 to 19 ps of pessimism removed, 15 ps in the base), so their derate
  cost follows the insertion, which did not fall where the skew was held
  (t8: mean 462.3 ps against 461.2).

What it would take, beyond the earlier list: a wide rule on a north to south
layer (M7's needs a router that leaves no gap between two runs joined by a
jog; M5 allows 0.12 um but carries the grid's straps), and a tree builder
that balances the taps behind a fixed trunk, or a trunk balanced by hand to
the delay below each tap and balanced again after every change below it.
None of this is in the flow.

The tree builder's tree in SLVT, with larger buffers
----------------------------------------------------

Faster cells shorten every level without a trunk. Two trials at the clock
tree stage gave the tree builder the SLVT forms of its buffers (BUFx4,
BUFx8 and BUFx12f; and the same with BUFx16f and BUFx24 added and a BUFx24
root), timed as in the first table (release 1.4's placement at ced9530):

================ ===================== ===================== ==============
Trial            Flip-flop insertion   Flip-flop insertion   Tile clock
                 SS, ps (min/mean/max) FF, ps (min/mean/max) pins SS, ps
================ ===================== ===================== ==============
base (LVT)       450.9 / 467.1 / 494.3 274.2 / 287.9 / 309.9 250.6 - 253.7
SLVT             414.8 / 431.9 / 465.0 not measured          202.0 - 206.2
SLVT, larger     401.8 / 411.6 / 444.4 267.6 / 282.1 / 310.9 190.6 - 201.9
================ ===================== ===================== ==============

================================ ====== ====== =======
Derate cost, ps                  base   SLVT   SLVT,
                                                larger
================================ ====== ====== =======
tile results to W1               27.8   26.3   23.8
controller to the tiles          17.3   15.6   13.5
(``coef``)
bank reads R0 to R1              27.9   27.5   24.7
unload gather                    43.3   40.1   38.2
load port                        43.4   40.2   38.2
controller requests to pairs     28.2   26.2   23.6
================================ ====== ====== =======

The larger SLVT tree took 55.5 ps off the mean insertion at SS and 3.2 to
5.2 ps off each class's derate cost, the first trial of this record to
lower both. It was therefore carried through the whole top flow (the
tree's buffers, its root and the route stage's slew repair driver in SLVT;
everything else as at ced9530), with the project's clock tree report and
``signoff run --only parasitics,slack`` on the result:

===================================== ================ ================
Figure                                release 1.4      SLVT, larger
                                      (ced9530)        buffers
===================================== ================ ================
mean insertion SS / FF, ps            441.0 / 272.6    400.3 / 274.0
clock skew SS / FF, ps                51.6 / 28.1      45.7 / 43.2
worst clock slew, ps                  72.0             73.6
SRAM lead SS / FF, ps                 21.7-46.0 /      20.4-60.0 /
                                      8.3-29.8         9.3-42.6
port registers from the mean, ps      12.8             11.6
hold buffers of the global route      5,322            6,488
stage's last repair
ECO stage at its start, worst /       -16.78 / -196.6  -15.51 / -1,369.8
total setup on its aim, ps
ECO stage at its end, worst setup, ps +27.00           +16.91
sign-off setup, SS, ps                +25.15           +15.10
sign-off hold, FF, ps                 +9.58            +0.89
===================================== ================ ================

The clock tree report passes all 34 checks on both. Not adopted: the
tree builder balances the tree at SS, and the SLVT buffers that gain 41 ps
of mean insertion there gain none at FF (274.0 against 272.6 ps), so the
skew at FF rose from 28.1 to 43.2 ps. The hold repair at FF then needed
1,166 more buffers at global route, the ECO stage began with seven times
the failing total and ended 10 ps lower, and sign-off lost 10 ps of setup
and 8.7 ps of hold against the derate cost's 3 to 5 ps that the shorter
tree saved.

The slack check's lines on that build (``signoff run signoff/lbm_top.toml
--only parasitics,slack``)::

    PASS  parasitics   3 of 3 items passed, 216 s
    PASS  slack        36 of 36 items passed, 217 s
    setup/func/SS  0.0151 ns, g_pair[17].u_pair.read_data[71]$_DFF_P_/QN
                   to u_feeder.tile_input[279]$_DFF_P_/D
    hold/func/FF   0.000893 ns, u_feeder.write_data[1925]$_DFF_P_/QN
                   to g_pair[15].u_pair.read_data[106]$_DFF_P_/SI
    figures: period_ns=0.68 setup_slack_ns=0.0151 hold_slack_ns=0.000893
    SIGNOFF PARTIAL lbm_top (not signed off): 2 passed

.. image:: top_recover_slvt_tree.png
   :width: 600

The routed and recovered top of this trial. The layout is that of release
1.4 but for the tree's cells and the repairs that followed them.

The slew repair at the clock tree stage
---------------------------------------

The ECO stage of release 1.3 changes three clock nets: it splits
``clknet_8_7_0_clk`` and ``clknet_9_16_0_clk``, gives
``clknet_9_30_0_clk`` a BUFx24 and then splits it, and gives the BUFx4
above the first a BUFx12f. The same three nets are the slowest of the tree
already at the clock tree stage, on the placement estimate:

===================== ============ ============ ============ ============
Net                   Clock tree   Global route Routed       ECO stage
                      stage (est.) (estimate)   (extracted)  (extracted)
===================== ============ ============ ============ ============
``clknet_9_30_0_clk`` 100.4        107.2        94.7         97.5
``clknet_8_7_0_clk``  84.3         89.6         78.4         80.7
``clknet_9_16_0_clk`` 75.9         88.8         77.2         77.8
===================== ============ ============ ============ ============

Slew in ps at the worst pin, SS; the release 1.3 build's stage logs and
databases. The route stage routed them again without the tree's wider
spacing, which left them over the 75 ps limit.

Two trials repaired them at the clock tree stage instead, on the placement
estimate, against 72 ps:

* Every slow net split in two. The copy of each driver hangs a branch on the
  net above it, which then slowed in turn: three rounds split the tree up to
  ``clknet_1_0_0_clk`` (155.7 ps) and the mean insertion rose from 467 to
  511 ps. Dropped.
* The ECO stage's own rules (a weak driver takes BUFx12f, a net behind a
  weak buffer is split, any other takes BUFx24, and a net still slow is
  split), with and without the wide rule on the upsized net. Each gave the
  same tree as the ECO stage (two splits, BUFx24 and then a split, one BUFx4
  made BUFx12f), but the stage's timing repair then ran on another tree,
  and the global route stage ended congested both times (498 and 1,430
  edges over capacity, nearly all in the closed margin under the tile row,
  where nets from the tile channels to the strip detoured). The stage's own
  report warns that the west of the core is near its capacity (2,697 nets
  across 2,874 tracks) and that a small change can decide the route.
  Dropped.

The repair therefore runs on the route stage's extraction, ahead of that
stage's timing repair, with the ECO stage's procedure; the global route and
detailed route are those of release 1.3.

Result of the route stage's repair
----------------------------------

The top's layout run again from the floorplan with the repair in the route
stage (the flow otherwise that of 74be47d). The route stage made the same
changes that the ECO stage made before: ``clknet_8_7_0_clk`` and
``clknet_9_16_0_clk`` split (behind a BUFx4), ``clkbuf_9_30_0_clk``
BUFx24 and then its net split (82.6 ps with the wide rule), and
``clkbuf_7_5_0_clk`` BUFx4 made BUFx12f (110.1 ps after the split below
it); it ended with no clock net over 75 ps and no rule check marker. Both of
the ECO stage's slew checks then found no net over the limit and changed
nothing: the ECO stage changes no clock net.

===================================== ================ ================
Figure                                release 1.3      repair in route
                                      (74be47d)        stage
===================================== ================ ================
ECO stage, worst setup (its own       +10.58           +10.18
extraction), ps
sign-off setup, SS, ps                +12.73           +12.94
sign-off hold, FF, ps                 +9.47            +9.46
clock skew SS / FF, ps                51.3 / 28.1      51.6 / 28.1
worst clock slew, ps                  72.0             72.0
mean insertion SS / FF, ps            441.0 / 272.6    441.0 / 272.6
SRAM lead SS / FF, ps                 21.4-46.0 /      21.6-46.0 /
                                      8.3-29.8         8.2-29.8
port registers from the mean, ps      12.1             12.9
clock nets changed in the ECO stage   5                0
===================================== ================ ================

The sign-off figures are from ``signoff run --only parasitics,slack`` on
this build; the clock figures from the project's clock tree report (34 of 34
checks pass). The whole sign-off of the release that carries this change is
in runs/release_1_4_signoff.rst.

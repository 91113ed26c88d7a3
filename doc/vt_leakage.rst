Threshold voltage and leakage
=============================

Every level is built from the ASAP7 cells of three threshold voltages, which
share their footprints and differ in speed and leakage. Synthesis and the
repair steps take LVT and SLVT cells wherever the multiplier and tree paths
need them, and the clock tree is built from LVT buffers. After routing, a
recovery stage swaps cells back to RVT wherever the slack allows. The
specification's Vt mix applies to every tile and to the top: at most 28% of
the cells SLVT and at least 35% RVT. Each level reports its mix and its
leakage at TT before and after recovery.

Report
------

``make vt-report-<level>`` reads the level's latest DEF and counts its cells
by the suffix of the master name.

======== ========= ==================================================
Flavor   Suffix    Share
======== ========= ==================================================
RVT      ``_R``    at least 35% of the counted cells
LVT      ``_L``
SLVT     ``_SL``   at most 28% of the counted cells
======== ========= ==================================================

A cell is counted when its master is a standard cell with at least one
signal pin. Taps, fill and decaps have no signal pin and are left out, and so
are macros. At the top the tiles and the SRAMs are macros, so the top's mix is
that of its own cells, and each tile's mix is the tile level's. A counted cell
without one of the three suffixes fails the report.

Leakage is the sum of each cell's leakage in OpenSTA's power analysis with the
TT libraries of all three flavors (0.7 V, 25 C). The state-dependent tables
are weighted by the default signal probabilities. Fill, decaps and taps have
no Liberty view and add nothing, and the leakage of macros is shown apart.
The report exits with 1 when the mix misses either limit, and prints the
shares against the limits.

Recovery
--------

Recovery is the flow's last stage at both levels (``8_recover``), after
routing at the tile and after the ECO stage at the top, so that ``make``, the
sign-off runs and ``make signoff`` all take its result. It runs in two steps.
OpenROAD first extracts the routed wires of the stage before into a SPEF, as
sign-off extracts them: the layout tool's own extraction reads long wires
faster, by up to 20 ps on the top's worst path (runs/top_signoff_3.rst).
``flow/common/recover.tcl`` then reads the routed database with that SPEF
and writes the recovered database and DEF with a list of the swaps; the
wires, and so the SPEF, stand unchanged. It loads SS and FF as two corners in
the ``flow`` mode, in which ``scan_en`` is free, so that the paths of both
sign-off modes are timed. The tile's timing views are then written from the
recovered database.

These cells are never swapped:

- every register, because ``scan_en`` reaches the SE pin of every register
  and a register swap moves the scan enable's arcs in the tile's views, and
  because a register's clock pin load moves the clock arrival of its
  neighbours on the same leaf;
- every cell with an output in the clock network, the clock gate included;
- every cell on a path from an input port (the clock aside) to the first
  registers or from the last registers to an output port, found by the fan-out
  and fan-in cones of the ports, together with every other load on a net of
  those cones.

Every other LVT or SLVT cell is a candidate when a master of the same size
exists at a lower threshold. Candidates are taken in order of their worst
setup slack, the largest first. An SLVT cell is tried at RVT and then at LVT,
an LVT cell at RVT. After each swap the timer updates incrementally, and the
swap stands only if every pin checked keeps its setup and hold slack, worst
over SS and FF, above its floor. The pins checked are the cell's own, the
outputs of its drivers (whose load changes) and the outputs of its loads
(whose slew changes). A pin's floor is its own slack before the swap, or the
margin if that is lower, and never below the design's worst slack before
recovery.

A swap also changes slews further away. After the last swap every path that
fell below the design's worst slack before recovery is repaired: the swaps on
the path and on the cells up to two nets away are taken back one at a time,
the nearest first, and each stays taken back only if the path gains. The stage
fails, and writes nothing, if the worst setup or hold slack or the total
negative slack is then worse than before.

The margins are 10 ps for setup and 5 ps for hold. The setup margin covered
the difference between the stage's own timing and sign-off timing in the
trial below, which read the router's extraction (4.1 ps on the routed tile,
+6.2 ps against +10.3 ps); the stage now reads sign-off's extraction, and
what is left between the two is the mode (``flow`` against ``func``) and the
timer. The hold margin equals the flow's own hold repair margin, so that
recovery never takes a path below what repair left.

Masters of one function and drive share their footprint across the three
flavors, so a swap needs no new placement and, on a routed database, no new
routing. Only the GDS must be written again.

``make recovery-report-<level>`` reads the stage's input and output: the Vt
report, sign-off timing of the level alone in both modes at SS and FF (as in
Flat timing across the hierarchy), and for the tile its SS and FF timing
views, each before and after. The views must agree on every port arc
within print rounding. The clock pin's minimum period is left out of that
comparison, because it is the tile's own register-to-register limit.

Tile trial
----------

The run tile_recovery_trial took the routed tile of the first whole sign-off
run through the stage, then a make target of its own, in 6 minutes at four
threads. It
swapped 14,029 of 29,167 candidates (10,439 LVT to RVT, 1,859 SLVT to RVT and
1,731 SLVT to LVT).

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
Counted cells                   58,641         58,641
RVT                             43.9%          64.9%
LVT                             39.1%          24.2%
SLVT                            17.0%          10.9%
Leakage at TT, RVT cells        3.16 uW        4.00 uW
Leakage at TT, LVT cells        21.08 uW       14.84 uW
Leakage at TT, SLVT cells       78.73 uW       59.82 uW
Leakage at TT, total            102.97 uW      78.66 uW
Setup WNS, func, SS             +10.27 ps      +10.28 ps
Hold, func, SS                  +16.54 ps      +16.54 ps
Hold, func, FF                  +5.94 ps       +5.94 ps
Hold, shift, SS                 +65.85 ps      +65.85 ps
Hold, shift, FF                 +29.58 ps      +29.58 ps
Setup WNS, stage timer, SS      +6.21 ps       +6.22 ps
Hold, stage timer, SS and FF    +6.24 ps       +6.24 ps
=============================== ============== ==============

Recovery saved 24% of the tile's leakage at TT. The TNS stayed 0 in every mode
and corner, and the SS and FF views kept every port arc. Most of the leakage
left is in SLVT cells: 602 registers and 655 port path cells are kept by rule,
and about 5,100 cells of the multiplier and tree paths have no slack to give.

Tile in the flow
----------------

The tile's recovery stage on the routed database of tile_signoff_2 (the
same routing, bit for bit) swapped 16,507 of 29,713 candidates and took one
back (``make recovery-report-lbm_tile``, run tile_signoff_3).

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
Counted cells                   58,567         58,567
RVT                             42.7%          68.2%
LVT                             41.2%          21.0%
SLVT                            16.1%          10.9%
Leakage at TT, RVT cells        3.11 uW        4.15 uW
Leakage at TT, LVT cells        22.19 uW       13.79 uW
Leakage at TT, SLVT cells       73.62 uW       57.35 uW
Leakage at TT, total            98.92 uW       75.29 uW
Setup WNS, func, SS             +11.32 ps      +11.20 ps
Hold, func, FF                  +5.60 ps       +5.60 ps
Hold, shift, FF                 +23.37 ps      +23.37 ps
Setup WNS, stage timer, SS      +11.24 ps      +11.24 ps
=============================== ============== ==============

Recovery saved 24% of the tile's leakage at TT. The views kept every port
arc. Setup at func/SS fell by 0.12 ps in OpenSTA, within the stage's 10 ps
margin, while the stage's own timer read no change; hold did not move at any
corner or mode. The tile's whole sign-off run on the recovered database
passed (+11.2 ps setup, +5.6 ps hold).

Top in the flow
---------------

The top's recovery stage runs on the ECO stage's database and holds slew to
300 ps (``recover_max_transition``), as the ECO stage's second pass does. On
the layout of top_signoff_3 it swapped 13,100 of 19,404 candidates, then took
back 18 swaps around 25 pins over 300 ps, and kept 13,082 (``make
recovery-report-lbm_top``).

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
Counted cells                   75,864         75,864
RVT                             71.8%          86.4%
LVT                             10.3%          6.4%
SLVT                            17.9%          7.2%
Leakage at TT, RVT cells        7.10 uW        8.42 uW
Leakage at TT, LVT cells        13.06 uW       8.04 uW
Leakage at TT, SLVT cells       145.88 uW      65.06 uW
Leakage at TT, total            166.03 uW      81.53 uW
Setup WNS, func, SS             +4.42 ps       +4.44 ps
Setup into the tiles, func, SS  +23.24 ps      +6.76 ps
Setup out of the tiles, func,   +59.50 ps      +13.94 ps
SS
Hold, func, FF                  +3.94 ps       +3.94 ps
Hold, shift, FF                 +3.94 ps       +3.94 ps
Setup WNS, stage timer, SS      +4.60 ps       +4.61 ps
=============================== ============== ==============

Recovery halved the top's own leakage at TT. Its 42 macros add 4.9 mW, all
from the SRAMs' typical view, so that figure is an estimate; the tiles'
views carry no leakage, and the tiles' leakage is the tile level's, four
times over. The worst setup and hold slack did not fall at any corner or
mode. The worst path into the tiles fell from +23.2 ps to +6.8 ps in
OpenSTA, below the stage's 10 ps setup margin, which the stage's own timer,
in the ``flow`` mode, did not read it to cross; it stays above the top's
worst slack.

From release 1.2 the top's recovery keeps 18 ps of setup margin in place of
10 ps (``lbm_top_RECOVER_SETUP_MARGIN`` in the Makefile), so that the
sign-off figure shows the margin that the layout has: at 10 ps, recovery
lowered every endpoint above it to 10 ps, which capped what sign-off could
read wherever it ran. On the layout of release 1.2 (``make vt-report`` on
the ECO stage's and the recovered DEF, run release_1_2_signoff) it swapped
12,762 of 20,698 candidates and kept 12,744:

=============================== ============== ============== ==============
Figure                          Before         After, 18 ps   Release 1.1,
                                recovery                      after, 10 ps
=============================== ============== ============== ==============
Counted cells                   81,263         81,263         81,263
RVT                             72.2%          85.2%          86.1%
LVT                             8.5%           6.3%           6.1%
SLVT                            19.3%          8.5%           7.9%
Leakage at TT, total            192.3 uW       104.3 uW       97.8 uW
Setup WNS, func, SS (stage)     +5.23 ps       +5.23 ps       +5.19 ps
Setup WNS, sign-off             not run        +5.13 ps       +5.09 ps
=============================== ============== ============== ==============

The worst endpoint was not recovered at either margin; the larger margin
keeps 6.5 uW of the top's own leakage (the SRAMs' 4.9 mW is unchanged).

Release 1.3, with the result transport stage and 82,423 counted cells, runs
the same recovery at 18 ps. On its layout (``make vt-report`` on the ECO
stage's and the recovered DEF, run release_1_3_signoff) it swapped 13,213
of 17,283 candidates and kept 13,198, taking 15 back for slew:

=============================== ============== ==============
Figure                          Before         After, 18 ps
                                recovery
=============================== ============== ==============
RVT                             76.5%          90.5%
LVT                             7.9%           4.8%
SLVT                            15.7%          4.7%
Leakage at TT, total            151.6 uW       57.7 uW
Setup WNS, sign-off             not run        +12.73 ps
=============================== ============== ==============

The layout came to recovery with fewer fast cells than release 1.2's
(15.7% SLVT against 19.3%).

In release 1.4 the ECO stage's last repair aims 5 ps beyond its reading of
sign-off, so the layout comes to recovery with every class of path at
+30 ps or more in the stage's timer. Recovery lowers no endpoint below the
design's incoming worst slack, so it swapped 12,552 of 17,292 candidates
and kept 12,542, taking 10 back for slew (``make vt-report`` on the ECO
stage's and the recovered DEF, run release_1_4_signoff):

=============================== ============== ==============
Figure                          Before         After, 18 ps
                                recovery
=============================== ============== ==============
RVT                             76.4%          89.6%
LVT                             7.9%           5.1%
SLVT                            15.7%          5.3%
Leakage at TT, total            152.4 uW       64.6 uW
Setup WNS, sign-off             not run        +25.15 ps
=============================== ============== ==============

The extra margin keeps 6.9 uW more of the top's own leakage than release
1.3 (64.6 against 57.7 uW); the SRAMs' 4.9 mW is unchanged.

Top: setup margin from placement to sign-off
============================================

The top meets 680 ps at SS by +4.44 ps at sign-off. This record follows the
sign-off's worst endpoints back through every stage of the same build, finds
where each stage's estimate parts from the routed result, groups the worst
paths by transport hop and prices the clock tree's share of the margin. It is
an analysis only: no RTL, constraint or flow file was changed.

Every figure comes from the clean build at commit 2e9f139
(``clean_build_signoff``, whose layout is that of ``top_signoff_3``). The
sign-off figures are the rows ``slack max setup`` of its func/SS timing and
its ``setup.rpt``. Each stage's database was timed again by the layout tool
with the flow's own loading script, at SS in the functional mode, with the
parasitics of that stage: placement estimates for ``3_place`` and ``4_cts``
(the clock wires on M5), the global route for ``5_grt``, and the stage's own
SPEF for ``6_route``, ``7_eco`` and ``8_recover``. The stage's worst slack is
reproduced to the picosecond, except the clock tree stage (+18.1 ps here
against +17.2 ps in its log). The stage times the flow mode, with
``scan_en`` free, which is the likely difference; it was not checked.

The worst 20 endpoints by stage
-------------------------------

Slack in ps of the sign-off's 20 worst endpoints, each from its own sign-off
startpoint. "ECO" is the ECO stage's database on the layout tool's own
extraction (``7_eco.spef``), "ECO, OR" the same database on OpenROAD's
extraction of its DEF, as sign-off extracts. Eighteen of the twenty are the
coefficient inputs of tile 3.

================================ ===== ====== ====== ====== ===== ======= ======== ========
Endpoint                         place tree   global routed ECO   ECO, OR recovery sign-off
================================ ===== ====== ====== ====== ===== ======= ======== ========
``u_feeder.write_data[739]``     97.8  67.3   -18.3  33.2   32.3  4.6     4.6      4.44
``u_feeder.write_data[675]``     99.2  69.1   -16.3  35.0   34.3  6.2     6.2      5.99
``g_tile[3].u_tile/coef[163]``   97.8  148.3  46.5   63.3   62.5  72.2    6.7      6.76
``g_tile[3].u_tile/coef[55]``    141.0 125.6  27.5   62.4   59.8  72.0    6.8      6.79
``g_tile[3].u_tile/coef[187]``   56.2  70.1   -19.3  41.0   38.1  48.1    6.9      6.86
``g_tile[3].u_tile/coef[23]``    64.7  63.7   -15.7  12.4   36.9  42.0    6.6      6.87
``g_tile[3].u_tile/coef[200]``   90.6  35.1   22.0   57.4   56.3  71.9    6.6      6.92
``g_tile[3].u_tile/coef[106]``   97.3  164.0  25.3   7.1    38.1  84.0    6.9      6.96
``g_tile[3].u_tile/coef[148]``   169.8 138.9  -62.0  51.0   51.5  72.3    6.9      6.99
``g_tile[3].u_tile/coef[49]``    78.5  79.2   49.8   18.4   45.4  84.3    6.7      7.00
``g_tile[3].u_tile/coef[176]``   88.3  128.7  31.4   3.1    62.0  68.3    6.9      7.03
``g_tile[3].u_tile/coef[91]``    73.1  145.8  -11.0  22.3   21.5  30.9    6.8      7.04
``g_tile[3].u_tile/coef[40]``    68.7  86.6   -46.2  -8.7   27.0  29.7    6.8      7.05
``g_tile[3].u_tile/coef[123]``   75.8  159.6  16.9   42.1   40.7  52.7    6.9      7.07
``g_tile[3].u_tile/coef[17]``    96.7  61.5   5.3    20.2   20.0  35.8    6.8      7.17
``g_tile[3].u_tile/coef[199]``   92.0  63.1   16.6   12.6   30.1  49.1    7.0      7.17
``g_tile[3].u_tile/coef[93]``    119.4 82.9   31.8   67.6   68.2  82.5    6.9      7.17
``g_tile[3].u_tile/coef[207]``   96.6  38.0   40.8   42.3   42.2  53.6    6.8      7.20
``g_tile[3].u_tile/coef[183]``   88.6  139.2  108.6  49.6   48.9  78.1    7.0      7.20
``g_tile[3].u_tile/coef[126]``   65.7  53.0   27.3   35.1   34.5  49.4    7.2      7.23
mean of the 20                   92.9  96.0   13.0   33.4   42.5  54.4     6.7      6.84
mean of the worst 300            104.5 94.9   23.0   43.4   55.9  63.0     9.4      9.5
stage's own worst slack          46.1  18.1   -189.5 -67.6  13.6  4.6     4.6      4.44
================================ ===== ====== ====== ====== ===== ======= ======== ========

The stages do not share a netlist: each stage's repair adds and resizes
buffers, so a column compares the same register pair, not the same cells.
Where one netlist was timed with different parasitics, the comparison is
exact:

======================================= ========= ============ ============== =======
Parasitics on the routed database       Worst     Mean gap to  Spread of the  Corre-
(``6_route``)                           slack     routed, ps   gap (sd), ps   lation
======================================= ========= ============ ============== =======
placement estimate, M4 and M5 RC        -76.9     +103.5       61.3           -0.04
global route estimate                   -206.3    -28.4        27.3           0.68
placement estimate, M6 and M7 RC        +1.5      +148.8       57.9           -0.10
placement estimate, RC fitted to the    -234.7    +22.0        77.0           0.02
extraction (24 ohm/um, 0.235 fF/um)
extracted (``6_route.spef``)            -67.6
======================================= ========= ============ ============== =======

The gap is taken over the 648 endpoints that the extraction reads under
30 ps, from 2,740 endpoints that are among the 1,000 worst of some stage. On
the recovered database the placement estimate reads the worst endpoint at
-218.1 ps where the extraction reads +4.6 ps.

Causes
------

Placement to clock tree (worst -28 ps). The placement times an ideal clock.
The built tree is 12 buffers from ``clk`` to each flip-flop, 440 to 475 ps at
SS, and every long path leaves the common part of it after the third buffer
(``clkbuf_2_0_0_clk``, 115 ps). The 5% derate on the remaining 310 ps of each
side costs 31 ps, which accounts for the loss; the stage's repair keeps the
mean of the worst 20 where it was.

Clock tree to global route (-207 ps at the worst endpoint, -83 ps on the
mean of the worst 20). The global router puts some long strip nets on M2 and
M3. The worst, a single 261 um net inside ``u_feeder.result[348]`` to
``u_feeder.write_data[284]``, has guides of 84 um on M2 and 174 um on M3,
at 36 to 46 ohm/um against the 20 ohm/um that the estimate assumes, and its
wire delay grows from 167 ps to 363 ps. On one netlist the global route
estimate reads 28 ps worse than the routed wires on average and 120 ps worse
at the worst endpoint, because the detailed router takes most of that net to
M7 (165 um, with 82 um left on M2).

Global route to detailed route. The routed long nets run on M6 and M7
(90% to 99% of the wire on the worst paths), and the layer table's M6 and M7
values are lower than the M4 and M5 values that the flow assumes. Even so
the placement estimate reads the routed database 100 ps optimistic on
average, and does not rank its endpoints at all. Three things add up on the
worst paths (nets over 30 um, 281 of them, ``8_recover``):

* Capacitance. The extraction gives 0.24 fF per um of pin bounding box
  (0.20 fF per routed um) where the estimate uses 0.18, and 25 ohm per um
  where it uses 19.8, because every hop climbs a via stack to M6 or M7 and
  leaves the pins on M2 and M3.
* Detours of the routed nets. Routed wire is 1.21 times the pin bounding box
  on long nets, and three to four times on short register outputs in the
  pair channels (``g_pair[15].u_pair.read_data[79]`` drives 84 um of wire
  where the estimate saw about 20 um, 14.4 fF against 4.4 fF).
* Detours of the repeater chains. The repeaters stand only where rows exist
  (strip, pair channels, tile channels), so a chain's sum of net bounding
  boxes is 1.2 to 1.8 times the register-to-register Manhattan distance.
  The worst path (``u_feeder.result[691]`` in the channel east of tile 2 to
  ``u_feeder.write_data[739]``, pair 5's W1 register) is 481 um apart and
  crosses 766 um of wire through 12 cells, with a leg down the channel
  between tiles 1 and 2 to y = 69 um and back.

A fitted single RC (last row but one) centres the mean but not the spread,
because the long unrepeated nets and the M2 and M3 segments are not linear
in length. Only the global route estimate follows the routed result (r 0.68).

Detailed route to ECO. The ECO stage's repair on extracted wires gains
81 ps at the worst endpoint. Its own extraction reads the result 9 ps faster
than OpenROAD's (+13.6 against +4.6 ps), which the second pass's aim already
covers (runs/top_signoff_3.rst).

ECO to recovery and sign-off. The recovery stage spends every endpoint's
slack above its 10 ps margin: the coefficient paths drop from +30 to +84 ps
to +7 ps, and 2,162 endpoints end under 20 ps. The worst endpoint is not
recovered (+4.60 before, +4.61 after). Sign-off reads 0.17 ps less than the
layout tool on the same SPEF.

Classes of the worst paths
--------------------------

The worst 300 setup paths at sign-off span +4.44 to +10.66 ps. The last
column counts endpoints under 20 ps in the whole design.

================================== ==== ====== ====================================== ========= ========
Class                              In   Worst  Worst hop                              Manhattan Under
                                   300  (ps)                                          (um)      20 ps
================================== ==== ====== ====================================== ========= ========
tile results to W1                 67   +4.44  W0 of tile 2 (343, 47) to pair 5's W1  499       703
(``result`` to ``write_data``)                 (148, 334); up to 646 um from tile 3
                                               to pair 3
controller fan-out to the tiles    130  +6.76  ``u_controller.coefficients``          265 to    295
(``coef``, ``rst_n``, ``clk_en``)              (104, 166) to tile 3's north edge      340
bank reads R0 to R1                58   +9.44  pair 16 (column 8, lower row) to R1    457       362
(``read_data`` to ``tile_input``)              of tile 0; 488 um from pair 17 to
                                               tile 1
unload gather                      9    +9.51  pair 18 (south) to ``group_word``      507       183
(to ``u_stream_unload``)                       at (147, 301)
controller requests to the pairs   5    +10.10 ``step_address`` to pair 18's A1       373       counted
(step and write address)                                                                        above
load data to W1                    21   +10.11 ``load_data`` (94, 267) to pair 15's   432 to    362
                                               W1 (400, 345)                          462
feeder phase and run mode          9    +10.05 ``g_write[13].run_mode`` to W1         89        202
tile outputs (``f_out_valid``)     0    +13.94 tile 0 to ``u_controller``             215       3
tile inputs (``f_in``)             0    +278.4 R1 to its pin                          short     0
================================== ==== ====== ====================================== ========= ========

The W1 registers are not in the strip. The placer has put them beside their
pair's W2 register (pair 5's at y = 334 um, in the upper bank row), so the
hop that the floorplan splits into W0 to W1 (up to 392 um) and W1 to W2
(up to 145 um) is carried as one, and the W0 registers stand up to 150 um
down their channel as well.

Against the reach
-----------------

The floorplan derives a reach of 737 um (BUFx4 LVT, M5) to 1,170 um (BUFx8
SLVT, M6) at 5% OCV for an ideal clock and straight wire. The worst routed
hop spends 591 ps from clock pin to D over 481 um: 91 ps clock to output,
455 ps of repeaters and wire, 45 ps in the W1 select. That is 95 ps per
100 um of Manhattan distance, or 59 ps per 100 um of the wire actually
crossed, which is the table's rate for BUFx4 on M6. The reach is lost to the
route, not to the repeaters. With the clock as built (the launch arrives 45 ps
after the capture once the pessimism is removed, 31 ps of it derate), the
20 ps uncertainty and a 20 ps margin, a hop carries about 450 um in this layout.

================================= ============ ================= ===========
Hop                               Longest (um) Fits 450 um       Stage needed
================================= ============ ================= ===========
W0 to W1, W1 placed as now        646          no                yes, or W1
                                                                 held in the
                                                                 strip
W0 to W1, W1 in the strip         392 + 150    no at the channel W1 in strip
                                  in channel   bottom, yes at    and W0 at
                                               the top           the channel
                                                                 top
R0 to R1                          488          no                yes
load data to W1                   462          no                yes
unload gather to ``group_word``   507          no                yes
controller to tile ``coef``       340          yes               no
controller to A1 requests         373          yes               no
================================= ============ ================= ===========

Scan budget
-----------

The 16 clk chains hold 15,496 flip-flops (968 or 969 each) and the pclk
chain 292. At 1,000 a chain, 504 more clk flip-flops fit, and none fits
under the flow's aim of 900, which is already exceeded. The scan port width
(11 ``N_TILES`` + 17) is fixed, so no chain can be added.

================================================ ============= =========
Stage                                            Flip-flops    Fits 504
================================================ ============= =========
W1 held in the strip (placement only)            0             yes
coefficient path as a two-cycle path             0             yes
coefficient copy at the middle of the strip      240           yes
unload gather stage (one beat)                   256           yes
load data stage (one beat)                       256           yes
request stage for the A1 registers               about 30      yes
load and coefficient stages together             496           yes, 8 left
result stage, per tile at the strip              1,216         no
read stage, lane select moved to R0              1,216         no
read stage before the lane select, or a write    2,432         no
stage after the fan-out
================================================ ============= =========

A stage on the read or result hop needs 1,216 to 2,432 flip-flops, two to
five times what the chains can take. The timestep fill (20 of 28 cycles)
would allow it.

Clock derate on the worst paths
-------------------------------

From ``full_clock_expanded`` reports on the recovered database with its
SPEF. Insertion is at the clock pin, launch late and capture early; the
common point is where the two branches part, and the cost is the 5% derate
on both branches beyond it (the pessimism removal returns the common part).

=============================== ========= ========= ==================== =======
Class                           Launch    Capture   Common point,        Derate
                                (ps)      (ps)      late/early (ps)      (ps)
=============================== ========= ========= ==================== =======
tile results to W1              459       399       level 2, 120/105     31.6
bank reads R0 to R1             447 - 453 418       level 2, 120/105     32.0
unload gather                   452       395 - 400 level 2, 120/105     31.1
load data to W1                 441 - 447 394 - 423 level 2 or 3         28.5 -
                                                                         30.8
controller requests to A1       444 - 450 394 - 418 level 2, 120/105     30.7 -
                                                                         32.0
controller to tile ``coef``     450 - 475 224 (tile level 2, 120/105     22.0
                                          pin)
tile ``f_out_valid`` to         259 (tile 385 - 392 level 4, 208/182     13.1
controller                      pin)
controller counters (local)     450       391       level 10, 411/359    3.5
=============================== ========= ========= ==================== =======

Every long path parts from the tree at ``clkbuf_2_0_0_clk`` (192, 203), the
third buffer from the port, and carries nine more buffers on each side,
several of them padding (``clkbuf_9_58_0_clk`` drives 2.3 fF). A trunk
carried unsplit from the port to the middle of the bank band and tile row
(about 250 um, 100 ps on BUFx12f over M7), then four balanced levels to the
bank columns, the strip and the tile channels, would reach the farthest
register (480, 369) in about 200 ps beyond that point. Insertion would fall
to about 300 ps and each long path's derate to about 20 ps, a gain of 10 to
12 ps on every long class. This is an estimate from the delays above; no
tree was built.

Recommendations
---------------

Ranked by picoseconds gained on the worst endpoints for what they cost.

#. Hold each W1 register in the strip below its pair's column, and each W0
   at the north end of its channel, by placement regions. No flip-flop, no
   RTL change. The result class (+4.44 ps, 703 endpoints under 20 ps) then
   splits at the strip as the floorplan intends, and the top's worst moves
   to the coefficient and read classes (+6.8 and +9.4 ps).
#. Time the coefficients as a two-cycle path into the tiles. No flip-flop.
   It holds only if the specification can show that the controller's
   coefficients never change within two cycles of a valid input reaching a
   tile (they are captured when a start is accepted, and the address
   pipeline from A to R1 is five cycles long); sign-off then lists the
   exception. This takes 127 of the worst 300 paths off the wall.
#. Restructure the clock tree as above: about 10 to 12 ps on every long
   path, for a clock tree script and a rerun from the tree on. It bears on
   the open clock plan items too (runs/top_clock_plan.rst).
#. Route the long strip nets on M4 to M7 only, and repair at the global
   route on its own estimate with the measured 28 ps allowance. No direct
   gain at sign-off, but the stage then predicts the routed result (r 0.68
   today, and the M2 and M3 segments are the main outliers).
#. Add the 256-bit load and unload gather stages only if they limit after 1
   to 3; together with a 240-bit coefficient copy they would fill the
   chains to 999 or 1,000.
#. Do not add a read or result transport stage: it needs 1,216 to 2,432
   scan flip-flops, where 504 fit.

Not done
--------

No placement region, exception or tree was tried, so every gain above is
an estimate. Hold and the FF corner were not timed. The sign-off's own
extraction was not rerun per stage; the ECO and recovery columns use
OpenROAD's extraction of the same DEF, which reads within 0.2 ps of
sign-off at the worst endpoint.

What followed
-------------

The first recommendation was tried on the floorplan with the north edge
VSS strap (``top_ir_grid``): the placement moved the 2,304 W1 registers of
the 18 pairs above the strip onto its centre line below their pair columns,
held them there, and placed the rest around them. Placement read +48.1 ps,
but global routing then congested (GRT-0116), with 2,646 nets to cross the
edge of the port strip and pair columns 0 to 2 where the router counted
2,913 tracks at its settings, and up to 159% of the capacity that detailed
routing can fill near the south edge at x = 194 um. It was not kept. The
coefficient exception and the tree restructure were not tried. The clock
tree work of ``top_clock_plan`` found the kept tree 4 to 5 ps short at the
W0 to W1 hop, the worst class here.

Top: static IR drop diagnosis
=============================

The top's static drop was read from the clean-build sign-off run, made by
``make signoff`` at commit 2e9f139 on the layout whose inputs are those of
commit fc5af70 (runs ``clean_build_signoff`` and ``top_signoff_3``). That run
failed the IR item at 2.05% on VDD (14.4 mV) and 2.46% on VSS (17.2 mV)
against the top's 2% share. Every figure below comes from that run's IR and
power outputs and its final DEF, or from a repeat of its IR analysis on the
same DEF. No layout was changed.

Where the drop lies
-------------------

.. image:: top_ir_vdd.png
   :width: 600

.. image:: top_ir_vss.png
   :width: 600

The pictures show the worst instance drop per square micrometre, with the
banks and tiles in grey and the net's bump pins in black. They were drawn by
``scripts/ir_map.py`` from the run's ``VDD.voltage.csv`` and
``VSS.voltage.csv`` and its final DEF::

    python3 scripts/ir_map.py --def final.def --lef fakeram_256x128.lef \
        --lef lbm_tile.lef --voltages VSS.voltage.csv --net VSS --scale 1.5 \
        --output runs/top_ir_vss.png

The drop is highest in the logic channels of the bank pairs, at their north
ends, and at the south ends of the channels between the tiles. Over 2% the
drop is local, as first read:

===== ================ ========== ============== ==============
Net   Worst            Instances  x (um)         y (um)
                       over 14 mV
===== ================ ========== ============== ==============
VDD   14.37 mV, 2.05%  13         242.7 to 305.7 283.2 to 339.4
VSS   17.23 mV, 2.46%  33         354.6 to 400.4 281.9 to 368.8
===== ================ ========== ============== ==============

The VDD cells over the limit sit at two points, the channels of pair columns
4 and 5 (``clkbuf_leaf_10_clk`` at 243.6, 283.2 and ``clkbuf_leaf_407_clk``
at 305.2, 339.4), which straddle the middle of the bank band (x = 249 um)
rather than lie in its east half. The VSS cells over the limit sit in the
channels of columns 6 and 7, 16 of them on the north edge rail (y =
368.82 um) around ``clkbuf_leaf_32_clk`` and ``clkbuf_leaf_33_clk``, 11 on
the rail at y = 364.50 um and 6 at y = 281.88 um, where the upper bank row
begins. Of the 46 instances over the limit, 4 are clock leaf buffers, 3 are
upper tree buffers, 2 are flip-flops, 15 are repair and logic cells beside
them and 22 are fillers and tap cells on the same rails.

Drop by layer
-------------

The split by layer comes from a one-off OpenROAD power grid analysis of
the final DEF, kept outside the project, with the sign-off's sheet and via
resistances, the instance power of the run's ``instances.tsv``, 3 mW more on
each bank and 57.7179 mW on each tile (the tile's recorded power). It read
the node drop of M1, M2 and M4 to M9 on a 1 um grid (M3 carries only vias),
once for each net. The sign-off's IR check remains the only judge of the
drop. The analysis served to locate it, and it reproduced the check's worst
figures. Its report on VSS::

    ########## IR report #################
    Net              : VSS
    Corner           : default
    Total power      : 5.78e-01 W
    Supply voltage   : 0.00e+00 V
    Worstcase voltage: 1.72e-02 V
    Average voltage  : 3.02e-03 V
    Average IR drop  : 3.02e-03 V
    Worstcase IR drop: 1.72e-02 V
    Percentage drop  : 2.46 %

Every instance voltage equals the sign-off's within 1 uV on both nets.

For each hot point, the route from the cell to a bump pin was found by a
shortest-path search over the run's per-resistor currents
(``VSS.current.csv``, ``VDD.current.csv``), each resistor weighted by its
current times its resistance from sheet resistance, strap width and length.
The drops along the route were then read from the heatmaps, so they are the
solver's own node voltages and add up exactly. The search itself was a
one-off analysis and is not in the repository. The 1 um grid blurs the
split between the rails and the via stack by about 0.5 mV, so the two are
given together.

=================================== ============= ============= ============= =============
Drop (mV)                           VSS, leaf 33  VSS, leaf 32  VDD, leaf 407 VDD, leaf 10
=================================== ============= ============= ============= =============
M1 and M2 rails, V1, stack V2 to V4 5.17          4.78          5.73          6.34
M5 strap and V5                     5.48          4.80          2.68          2.84
M6 strap and V6                     1.66          1.02          1.39          1.53
M7 strap and V7                     0.11          0.08          0.84          1.23
M8 mesh and V8                      0.30          0.11          0.01          1.51
M9 mesh to the bump pin             4.51          5.05          3.72          0.66
total                               17.23         15.83         14.37         14.11
=================================== ============= ============= ============= =============

The route of the worst VSS cell runs 9.5 um along its rail to the stack at
x = 407.43 um, 8.6 um down the M5 strap to the first VSS M6 strap at
y = 360.18 um, along M6 to M7 at x = 414.18 um, and up to M9 on the strap at
x = 409.08 um, which carries no bump pin. Between 58% and 65% of each drop
lies in the rails, the via stacks and M5, and between 0.7 and 5.1 mV in the
M9 mesh.

Causes
------

**Bump landing.** Each supply has 57 bumps. The bump columns stand at x =
21.08 + 40k um, on the VDD M9 straps (21.08 + 8k), while the VSS straps
stand at 17.08 + 8k. A 20 um pad therefore covers three VDD straps (centres
at -8, 0 and +8 um) and two VSS straps (-4 and +4 um). The IR check reads
167 VDD pins and 114 VSS pins (four VDD bumps of the west column land on two
straps, because the mesh has no strap at x = 13.08 um). Of the M9 straps, 53
of 90 on VDD and 36 of 91 on VSS carry a pin, and the 826 mA of each net
enters at 4.9 mA per pin on VDD and 7.2 mA on VSS. The mean node drop is
2.17 mV on VSS against 1.79 mV on VDD on M9, and 2.33 against 1.95 mV on M8,
about the difference in mean instance drop (3.02 mV on VSS, 2.71 mV on
VDD). At the VSS hot points the mesh adds 4.5 and 5.1 mV, against 3.7 and
0.7 mV at the VDD ones. Note that the checkerboard gives each supply one
bump per 3,200 um2 of the full array, not one per 1,600 um2 as the
floorplan (Baskunchak-LBM floorplan, section Power grid) states.

**Missing south row.** The ECO stage centres nine rows on the core at y =
24.95 + 40k um. The M9 straps start at y = 16.28 um (VSS) and 20.28 um
(VDD), so the pad of the first row (14.95 to 34.95 um) is never covered over
its whole length and gets no pin on either net. Eighteen bumps are lost, and
the nearest row to the south edge stands at y = 64.95 um. The row at y =
184.95 um also gets no pin east of the notch, where the straps end at 177.88
and 181.88 um, but half of each of those pads would lie in the notch. The
south row does not cause the drop over 2%, but it sets the drop of the
tiles' pins. The M9 node drop reaches 10.2 mV at the south edge above tile 1
(x = 193 to 197 um). Its mean below y = 40 um is 4.0 mV on VSS and 3.6 mV on
VDD, against 1.5 and 1.3 mV between y = 60 and 180 um. The
tiles' M6 pins, whose worst node the IR check reads as the tile instance's
voltage, stand at 11.8 to 13.0 mV on VSS and 9.2 to 12.7 mV on VDD at their
south ends, against 1.6 to 3.7 mV on average over their north 20 um. Tile 1
takes 1.86% of the top's 2% at its pins, before the tile's own drop.

**Hot channels.** The drop over 2% comes from the way the pair channels
reach the grid, and from the north edge, more than from power density:

* The channels of columns 4 to 7 hold their own cells at 2.0 to 3.3 W/mm2
  in the upper row, and the channels elsewhere at 0.4 to 4.2 W/mm2. The
  worst cell of every hot point is a BUFx12f leaf buffer (26.7 to 32.2 uW,
  against 2.1 uW for the average scan flip-flop). ``clkbuf_leaf_10_clk``, ``clkbuf_leaf_32_clk`` and
  ``clkbuf_leaf_33_clk`` each drive one bank's clock pin, and
  ``clkbuf_leaf_407_clk`` drives 31 flip-flops.
* A channel's rails reach M5 only through the V2 to V4 stacks inside its
  14 um, about 20 ohm each, and the M5 pitch (5.4 um per net) does not
  divide the pair pitch (51.39 um), so a channel holds two or three stacks of
  each net. In columns 4 to 8 both nets have two, and the outermost cells
  of the channel sit up to 4.7 to 6.5 um of rail (about 28 ohm/um for M1 and
  M2 together) from the nearest stack. In the west half one net has three
  stacks in every column and its outermost cells are within 2.1 um. The
  rails get no help from outside the channel, because the 3.95 um gaps
  between pairs hold no rows and no stacks, and over the banks M5 belongs
  to the banks' own grid on their M4 straps. The M6 and M7 straps above
  also carry each bank's 10.1 mA.
* At the north edge the first VSS M6 strap lies at y = 360.18 um, 8.64 um
  below the edge rail, while the first VDD M6 strap lies 3.24 um below it.
  The M5 segment that feeds the edge rows is therefore 2.7 times longer on
  VSS. It gives the 4.8 to 5.5 mV of M5 on the VSS routes and puts the worst
  VSS cells on the edge rail, while the VDD hot points lie inside the band
  with 4.6 and 6.8 um of M5 (2.7 and 2.8 mV).
* The bumps near the notch are not the cause. The last bump column
  (x = 461.08 um) lies inside the bank band, the channel of column 8 beside
  the notch peaks at 11.1 mV (VSS) and 10.6 mV (VDD), and the hot points lie
  80 to 240 um west of the notch edge.

====== ============== ============= ============= ========= ======= ========= =========
Pair   Channel x      VSS stacks,   VDD stacks,   Own cells Leaf    Worst VSS Worst VDD
column (um)           edge gap (um) edge gap (um) (mW)      buffers (mV)      (mV)
====== ============== ============= ============= ========= ======= ========= =========
0      36.0 to 50.0   2, 4.4        3, 1.7        2.16      17      12.0      6.2
1      87.4 to 101.4  3, 1.9        2, 4.5        8.27      53      11.8      12.0
2      138.8 to 152.8 2, 4.7        3, 1.9        5.48      37      11.4      8.6
3      190.1 to 204.1 3, 2.1        2, 4.7        5.01      37      10.3      11.1
4      241.5 to 255.5 2, 4.7        2, 6.5        5.91      37      12.8      14.1
5      292.9 to 306.9 2, 6.5        2, 4.9        5.34      39      13.0      14.4
6      344.3 to 358.3 2, 4.9        2, 6.3        6.33      41      15.8      13.5
7      395.7 to 409.7 2, 6.3        2, 5.1        3.95      33      17.2      11.9
8      447.1 to 461.1 2, 5.1        2, 6.1        1.11      18      11.1      10.6
====== ============== ============= ============= ========= ======= ========= =========

The stacks are counted in the upper bank row, and the cells, leaf buffers
and drops are those of both rows of the column's channel.

Power at the workload
---------------------

The grouping takes the clock tree from the tree builder's names
(``clkbuf_*``, buffers only, since the tree has no inverter) and the leaf
buffers from the netlist of the DEF: a leaf buffer drives flip-flop, bank
or tile clock pins directly (573 ``clkbuf_leaf_*`` and 30 ``clkbuf_own*``).
The top has no clock gate of its own, since each tile gates its own clock.
The figures are the run's TT power at the workload, with the banks also
counted at 3 mW each while accessed, as the IR analysis counts them.

==================================== ======== =========== ======
Group                                Cells    Power (mW)  Share
==================================== ======== =========== ======
clock tree, leaf buffers             603      13.07       2.3%
clock tree, upper levels             217      4.16        0.7%
registers (scan flip-flops)          15,788   33.37       5.8%
logic                                59,256   27.39       4.7%
top's own cells                      75,864   77.98       13.5%
banks, from Liberty                  38       155.48      26.9%
banks, 3 mW each while accessed      38       114.00      19.7%
tiles                                4        230.87      39.9%
total                                         578.33      100%
==================================== ======== =========== ======

The leaf buffers take 76% of the clock tree's power and 16.8% of the top's
own cell power. With the banks' power spread over their outlines:

============================= ========== ========== ========== ==========
Region                        Area (um2) Power (mW) Density    Own cells
                                                    (mW/mm2)   (mW/mm2)
============================= ========== ========== ========== ==========
die                           225,763    578.3      2,562      345
bank band                     77,977     304.9      3,910      637
bank band, west half          38,988     155.2      3,980      707
bank band, east half          38,988     149.7      3,840      567
VSS hot box (x 355 to 400,    3,915      16.8       4,301      599
y 282 to 369)
VDD hot box (x 243 to 306,    3,528      14.6       4,145      1,516
y 283 to 339)
tile row                      64,729     237.2      3,664      98
transport strip               16,564     18.4       1,112      1,108
============================= ========== ========== ========== ==========

The hot boxes draw 1.6 to 1.7 times the die average and 1.1 times the bank
band's, and the east half of the band draws no more than the west half.

Directions for the next grid
----------------------------

None of these was tried. A VSS M6 strap within about 3 um of the north edge
would take most of the 5 mV that the VSS routes lose on M5. A third stack of
each net in every pair channel, or M5 straps placed per channel rather than
on the core pitch, would shorten the rails at the channel edges, but any
change below M8 moved the placement and routing in the earlier attempts (run
top_signoff_3, section IR drop: three attempts). Keeping leaf buffers off
the edge rail and the outermost sites of the channels acts on the same
points. Starting the M8 and M9 straps at the core's south edge would land
the south row and relieve the tiles' pins, and bump columns that cover the
same number of straps of either net would even out the landing.

What was run and what was not
-----------------------------

``scripts/ir_map.py`` drew the pictures from the sign-off's voltage files,
its final DEF. The split by layer came from a one-off OpenROAD analysis of
the final DEF, once for each net, at two threads. The route
search and the grouping of the power tables were one-off analyses of the
run's current files, ``instances.tsv`` and the DEF's netlist. The
sign-off's IR logs and power files were read.

No layout, grid or bump change was made, and the sign-off was not run
again. The via
resistances of the route search are only used to choose the route, and the
route is the least-drop route, which may differ from the one that carries
the largest current. The tiles' internal drop was not analysed here (0.54%
in ``tile_signoff_3``). The power is that of one workload at TT, and no
other activity or corner was tried.

Baskunchak-LBM floorplan
========================

The top (``lbm_top``) is an L-shaped block. Its 38 banks stand in mirrored
pairs in the north band, its four tiles in one row along the south edge, and
a transport strip runs east to west between them. The ports and their first
registers are on the west edge. The northeast corner is left to the chip's
HBM PHY. The sizes below are derived from the data flow of the specification
(Baskunchak-LBM specification, sections Timestep and Floorplan) and from the
net counts that cross each strip and channel. Figures that rest on the tile's
abstract, on the SRAMs' typical view or on estimated wires are estimates.

Outline
-------

The bounding box is twice as wide as tall. The notch takes 35% of the width
and half of the height. Rows start 1.08 um inside every edge, the notch edges
included, and every dimension is a whole number of sites (0.054 um) and rows
(0.27 um).

======================== ====================================================
Item                     Value
======================== ====================================================
bounding box             739.80 x 369.90 um
notch                    x from 480.87 um, y from 184.95 um
die area                 225,763 um2
core area                223,371 um2, margin 1.08 um on every edge
macros                   38 ``fakeram_256x128`` (53,370 um2), 4 ``lbm_tile``
                         (52,997 um2)
rows after cutting       56,572 um2
======================== ====================================================

The notch holds no row, and a hard placement blockage and obstructions on
every routing layer cover it, so that neither the placer nor the router
uses it. The die is a polygon, so the layout, the placement rows and the
utilization all see the L.

Regions
-------

============== ======================= ================ ========================================
Region         x (um)                  y (um)           Contents
============== ======================= ================ ========================================
north band     18.4 to 479.8           199.8 to 368.8   two rows of bank pairs in nine columns
transport      18.4 to 479.8           163.9 to 199.8   R1 and W0 registers, gather stages,
strip                                                   load select, coefficient and clock
                                                        enable distribution
tile row       49.7 to 447.3           1.1 to 163.9     four tiles in lane order, 24 um
                                                        channels between them that hold the W0
                                                        and R1 registers
south pair     441.3 to 488.7          79.9 to 163.9    the 19th bank pair (direction 18)
port strip     1.1 to 17.3, and        1.1 to 368.8     port registers, output FIFO, register
               1.1 to 66.7 beside                       file, command crossing
               the tile row
============== ======================= ================ ========================================

Rows exist only where logic belongs: in the port strip, the transport strip,
the bank pair channels, the channel of the south pair and the channels
beside each tile. The rows east of the data flow beside the tile row and in
the gaps between bank columns are removed. The 1.1 um margins below the tile row
and above the bank rows are closed to wires, since the router would
otherwise run long east to west wires along them.

Routing resources
-----------------

Over a tile only M7 is free, and it runs north to south. Over a bank M5, M6
and M7 are free, and only M6 runs east to west. Strip heights and channel
widths are sized at 70% of the free tracks.

====== ========= ========= ============ ============
Layer  Direction Pitch     Tracks       Nets per um
                 (um)      per um       at 70%
====== ========= ========= ============ ============
M2     east      0.036     about 26     used by cells
M3     north     0.036     27.8         19.4
M4     east      0.048     20.8         14.6
M5     north     0.048     20.8         14.6
M6     east      0.064     15.6         10.9
M7     north     0.064     15.6         10.9
====== ========= ========= ============ ============

A strip carries about 25 nets per um of height on M4 and M6, and a channel
about 45 nets per um of width on M3, M5 and M7. M6 over the two bank rows
(168 um) adds 1,835 east to west tracks at 70% along the whole north band.

Transport strip
---------------

Each tile takes 304 bits from the 19 banks and returns 304 bits to them. A
bank sends each tile 16 bits of its word when the R1 registers stand at the
banks, and 32 bits (both lanes that the tile takes in its two phases) when
they stand at the tiles. Each tile returns 16 bits to every bank. The load
bus and the unload gather each run 256 bits along the bank rows. The
coefficients (240 bits) and each tile's clock enable, valid and scan nets
reach the tiles from the west.

The worst cut is a north to south line through the middle of the bank band
(x = 252 um), where ten pairs and two tiles lie on either side.

================================ ============= =============
Nets across x = 252 um           R1 at banks   R1 at tiles
================================ ============= =============
bank to tile and tile to bank    1,216         1,824
coefficients and tile control    244           244
tile scan chains                 44            44
load bus and unload gather       512           512
total                            2,016         2,624
share of tracks at 70%           52%           67%
================================ ============= =============

The strip is 35.9 um high (the space between the tile tops and the lower
bank row), which gives 896 nets at 70%, and M6 over the banks adds 1,835.
East of the bank band there is no tile, so the strip carries nothing there.
A taller strip needs a taller outline. At 389.9 um, with all 19 pairs in ten
columns and a 55.8 um strip, the first placement timed worse and its global
route ended with one overflowing edge, so the lower outline was kept.

Channels
--------

=================== ======== ======================= ======================
Channel             Width    Nets                    Share of tracks
=================== ======== ======================= ======================
between tiles       24.0 um  305 results of the west about 720 nets over
                             tile, 305 inputs of the 1,000 tracks at the
                             east tile, their        north end
                             registers
west of tile 0      48.6 um  305 inputs of tile 0    below 20%
east of tile 3      24.0 um  305 results of tile 3   40%
bank pair           14.0 um  128 read, 128 write,    46% north to south
                             about 30 address and
                             control nets
=================== ======== ======================= ======================

Each W0 register stands beside its ``f_out`` pin and each R1 register
beside its ``f_in`` pin, in rows kept in the channels, because a tile's
outputs are weak and its inputs leave it little of the cycle. With 12 um
channels the first global route counted 543 tracks where 720 nets leave a
channel northward, so the channels are 24 um wide. The requirements allow
plain channels of at most 12 um between tiles. These channels hold logic,
and their width is listed among the open items. Each bank pair's channel holds its address, select and write
registers, about 300 flip-flops in 990 um2 of rows. Its pin faces carry 267
pins on each side at a pitch of 0.288 um on M4.

Bank pairs
----------

Each pair is two banks of one direction, buffer A mirrored about its
vertical axis (``MY``) and buffer B unmirrored, so that both pin faces look
into the pair's channel. The pairs are 47.44 um wide and stand in nine
columns at a pitch of 51.39 um. Column c holds direction 2c in the lower row
and 2c + 1 in the upper row. Direction 18 stands east of the tile row with
its top level with the tile tops, so that its channel opens into the strip.
The scripts find each bank by its master and take its direction and buffer
from its instance name, and they snap every bank's pins onto the M4 tracks.

Tiles
-----

The four tiles stand in lane order from west to east, centred under the bank
columns, so that the bank to tile nets split evenly on either side of the
middle. Their inputs face west and their results east into the channels,
and their north edges face the strip. Every tile sits on the core's south
edge, so no row is left beneath it.

The tile is 81.378 x 162.81 um (1:2). Its 8,393 um2 of cells, with every
flip-flop counted as its scan version, fill 66% of its core. Its pins are:

===== ============ =============================================
Edge  Layer        Pins
===== ============ =============================================
west  M4           ``f_in[303:0]``, ``f_in_valid``
east  M4           ``f_out[303:0]``, ``f_out_valid``
north M5           ``clk``, ``clk_en``, ``rst_n``, ``coef[239:0]``,
                   ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
===== ============ =============================================

The tile routes on M1 to M6 and carries its grid up to horizontal M6 straps
(0.288 um wide, VDD and VSS alternating every 2.7 um), which are its supply
pins.

Tile pins
---------

With the pins spread over the edges, as committed, the ``f_in`` and
``f_out`` pins run from 2.26 to 160.56 um up the tile's west and east
edges, and a net in a channel between tiles starts up to 160 um below the
mouth. With ``data_pin_band`` set in the tile's settings, the data pins
stand in a band at the north end of each side edge instead, so that a
plain channel's nets stay short. The pins keep their edges and their order
(``f_in_valid`` and ``f_out_valid`` lowest, then bit 0 upward), and bit k of
``f_in`` stays on the same M4 track as bit k of ``f_out``, so that each
direction still crosses the tile in one band.

The band's depth follows from the pin pitch. A pin takes every third M4
track (0.144 um at the 0.048 um pitch), which leaves two free tracks
between neighbours for the jogs of the top's wires and the tile's own. The
305 pins of an edge then take 43.9 um, from 116.988 to 160.764 um, with
the top pin 2.0 um below the tile's north edge. The tile stands 1.104 um
above the die's south edge in the top, a whole number of M4 pitches, so its
M4 tracks are the top's. A channel net leaves its pin on M4 and turns north
on a vertical track of its own, 610 of the 849 to 851 that a 12 um
channel offers at its mouth (run record Top: the channels between the
tiles, fourth attempt). The deepest pin lies 45.8 um below the mouth, so a channel net
runs about 50 um to its cell over the mouth, and needs no repeater.

The north edge's 266 pins stand on every fifth M5 track (0.24 um), centred
on the edge from 8.892 to 72.492 um, which keeps them 8.9 um clear of the
tile's corners, where the cells of the channels stand over the mouths.

Wire reach in one cycle
-----------------------

The top's transport hops are register-to-register paths of repeated wire,
with at most a select in front of the capturing register. How far such a
wire carries in one 680 ps cycle at SS was measured by ``make wire-reach`` at
commit f3fcf4d. The run times paths from an ``SDFHx1_ASAP7_75t_R`` through n
repeaters, each driving one segment, into a second ``SDFHx1_ASAP7_75t_R``, for
every n up to 1,600 um of wire. It uses the SS libraries of the three Vt
flavors, the flow's resistance and capacitance per um of each layer, a via
stack from M1 at both ends of each segment, an ideal clock with 20 ps of setup
uncertainty, and the 5% late derate on cells and wires. The reach is the
length at which the slack crosses zero, interpolated between the longest path
that meets and the shortest that fails. Spacings from 50 to 300 um were swept
in steps of 25 um. The table gives, for each layer and repeater, the spacing
with the longest reach at 5% OCV among those whose slews stay within the
libraries' limit of 320 ps. The delay per 100 um is that of one stage without
the derate.

===== ============ ============ ============ ============ ============
Layer Repeater     Spacing (um) Delay per    Reach (um)   Reach at 5%
                                100 um (ps)               OCV (um)
===== ============ ============ ============ ============ ============
M5    BUFx4 LVT    175          70.7         777          737
M5    BUFx8 LVT    150          61.7         911          863
M5    BUFx12f LVT  125          50.2         1,079        1,020
M5    BUFx4 SLVT   150          63.1         893          847
M5    BUFx8 SLVT   150          54.5         1,025        971
M5    BUFx12f SLVT 100          45.0         1,196        1,130
M6    BUFx4 LVT    225          61.8         888          843
M6    BUFx8 LVT    175          51.6         1,087        1,031
M6    BUFx12f LVT  150          41.2         1,312        1,240
M6    BUFx4 SLVT   200          54.4         1,036        983
M6    BUFx8 SLVT   175          45.2         1,235        1,170
M6    BUFx12f SLVT 125          36.6         1,468        1,387
M7    BUFx4 LVT    250          55.5         989          939
M7    BUFx8 LVT    200          47.4         1,185        1,123
M7    BUFx12f LVT  175          38.2         1,417        1,340
M7    BUFx4 SLVT   200          49.2         1,146        1,087
M7    BUFx8 SLVT   175          41.6         1,341        1,271
M7    BUFx12f SLVT 150          34.1         1,579        1,493
===== ============ ============ ============ ============ ============

The flip-flop's clock to output is 68 ps into a BUFx4 and 86 ps into a
BUFx12f, whose input loads the flop's weak output. Its setup time grows with
the slew at D, from 48 ps at 53 ps of slew to 74 ps at 206 ps. On M5,
spacings of 275 um and more break the slew limit with each of the six
repeaters.

The hops below are Manhattan lengths in this floorplan. A pair's registers
stand at the middle of its channel (y = 241.8 um in the lower row, 326.8 um
in the upper row and 121.9 um for direction 18), and the strip's registers on
its centre line (y = 181.8 um), with W0 in the channel east of its tile and
R1 in the channel west of it. A register at the far end of a channel adds
42 um.

================ ================================================ ===========
Hop              From and to                                      Length (um)
================ ================================================ ===========
W0 to W1         the tile's east edge to the strip below the      up to 392
                 pair's column
W1 to W2         the strip to the pair's write register           60 or 145
W0 to W2         the tile's east edge to the pair's write         60 to 537
                 register, in one cycle
R0 to R1         the pair's select register to the strip at the   60 to 537
                 tile's west edge
R1 to the tile   the strip to an ``f_in`` pin                     up to 187
A to A1          a controller at the west end of the strip to     up to 582
                 the request registers of the 19 pairs
A to A1          a controller at the middle of the strip to the   up to 351
                 request registers of the 19 pairs
================ ================================================ ===========

These lengths fit one cycle on paper. The table gives the reach of a
straight wire under an ideal clock, and the routed top reaches less (run
``top_margin``, on the clean build at commit 2e9f139). Its worst hop, from
tile 2's W0 register to pair 5's W1 register, spends 455 ps in repeaters
and wire over 481 um of Manhattan distance. That is 59 ps per 100 um of the
wire actually routed, about the table's rate for BUFx4 on M6, but 95 ps per
100 um of the hop, for three reasons:

* repeaters stand only where rows exist (the strip and the channels), so a
  repeater chain runs 1.2 to 1.8 times the hop's Manhattan length;
* the routed nets are 1.2 times their pin bounding box, and short register
  outputs in the pair channels up to four times;
* the extraction gives 0.24 fF and 25 ohm per um of pin bounding box,
  against 0.18 fF and 19.8 ohm for the M4 and M5 values of the table,
  because each hop climbs a via stack to M6 or M7.

The clock adds to the 20 ps uncertainty. Every long path leaves the common
part of the tree three buffers below the port, so the 5% derate on the rest
of both branches (about 310 ps each) costs 31 ps. A hop therefore fits one
cycle with 20 ps of margin up to about 450 um of Manhattan distance, in
front of a select of about 45 ps. The hops measured in the layout are:

================================ ============= ===========================
Hop                              Longest (um)  In one cycle
================================ ============= ===========================
W0 to W1, W1 beside its pair     646           no
W0 to W1, W1 in the strip        392           yes, with W0 at the north
                                               end of its channel
W1 to W2                         145           yes
R0 to R1                         488           no, closed by repair only
load data to W1                  462           no, closed by repair only
unload gather to ``group_word``  507           no, closed by repair only
controller to tile ``coef``      340           yes
controller to the A1 registers   373           yes
================================ ============= ===========================

The placer puts each W1 register beside its single load, the pair's W2
register. Holding the W1 registers in the strip moved the placement enough
that global routing congested at the port strip and over the tile row, and
that layout was not kept. The result hop therefore has a transport stage of
its own (WT), 1,216 flip-flops on three more ``clk`` chains. The placer puts
a free WT register beside its two W1 loads, which leaves the hop from W0 as
long as before, so each WT register whose W0 register lies more than the
450 um of the table above from its loads is moved halfway after the first
placement (``transport_reach``, 145 of 1,216 in run ``top_transport_stage``)
and left free for the timing-driven placement. Moving all of them, or
holding them there, crowded the strip at x = 150 to 200 um until global
routing overflowed. The read, load and gather hops are closed by repair on
the routed wires.

Clock tree routing
------------------

The clock plan holds every pin of the top's tree to 80 ps of slew at SS. The
flow aims at 75 ps on the layout tool's extraction, which read the worst
pin of the top's tree 1.5 ps under the extraction that the clock tree report
and sign-off use (run ``top_clock_routing``).

A tree net is budgeted as its driver, a wire of length L to its farthest
load, and n loads of 2.26 fF (a BUFx12f input). Its slew at the far end is
about

    s = 6 ps + 1.06 ps/fF x (c L + n x 2.26 fF) + 2.2 x r L x (c L / 2 + n x 2.26 fF)

where the first two terms are the BUFx12f's own transition at SS (the slope
of its Liberty table) and the last is the wire's Elmore delay to its far
end. The values of r and c per um are those that the extraction gives the
routed nets of each rule, via stacks and pin access included:

=============================== ============= ========= ========= ======== ========
Rule (M6 and M7)                Width and     Tracks    r         c        Reach,
                                spacing (um)  per wire  (ohm/um)  (fF/um)  1 / 4 loads
=============================== ============= ========= ========= ======== ========
default                         0.032, 0.032  1         21.7      0.172    97 / 67
tree builder's (double spacing) 0.032, 0.064  3         15.9      0.144    123 / 87
minimum width, wide spacing     0.032, 0.16   5         21.6      0.137    109 / 73
``clock_wide``                  0.16, 0.072   5         5.9       0.246    133 / 108
=============================== ============= ========= ========= ======== ========

Reach is the length at which the budget gives 75 ps. The kit's width table
allows 0.032, 0.16, 0.288 um and wider on M6 and M7, so 0.16 um is the
first step above the minimum, and either of the last two rules takes five
tracks (a neighbour's centre no nearer than three pitches). The budget is a
far-end bound and reads routed nets as slower than they are: the tree's
longest upper nets, 160 to 190 um of wire with one to four loads, read 70 to
96 ps. It ranks the rules all the same. Spacing alone lowers c by a fifth,
and the tree builder's double spacing already takes most of that. Only the
wide rule lowers r, by nearly four, and it carries a net of few loads about
a third further than the minimum width.

The flow therefore keeps the tree that the builder balanced, with its own
rule on the upper half of its levels. The route stage repairs every net
whose extracted slew passes 75 ps, ahead of its own timing repair, so that
the repair sees the new delays; the ECO stage checks the tree again before
its last timing repair and at its end, and changes a net only where one is
still over the limit (``flow/lbm_top/clock_rules.tcl``). Until release 1.3
the route stage routed such nets again without the tree's rule, which left
them slow, and the ECO stage made the repair (run ``top_clock_trunk``). Such a net gets the strongest clock
buffer (BUFx24) as its driver, centred on its loads, which lowers the
driver's term, and the wide rule on M6, which lowers the wire's, and is
routed again on M6 and M7 alone. A net that the rule made slower gets its
former rule back, and one still over the limit with it has its loads split
between its driver and a copy, and both halves keep the rule and are routed
on any layer. A net behind a buffer weaker than x12 is
split at once, because an upsized driver slows the weaker net above it and
every flop behind that net, and a driver weaker than the tree's BUFx12f is
given BUFx12f, not BUFx24 (run ``top_transport_stage``). On M4
and M5, where the rule is not set, the router took such a net at the
minimum width and its slew rose, so the layers are held. M7 keeps the
minimum width: with the rule on M7 as well, the router joined two parallel
M7 runs of the net by a short M6 jog and left a 0.032 um gap inside it,
which sign-off's routing check failed and which the kit's M7, which takes
rectangles only, allows no patch for. Each such net costs five tracks of M6
along its M6 runs. On the layout of release 1.6 one upper net took it, and
the ECO stage split it between its BUFx24 driver and a BUFx24 copy, two
loads each: the halves have 110 and 107 um of wire, 32 and 3 um of it on
M6 and most of the rest on M7 (the release's DEF, run
``release_1_6_signoff``); the root net keeps the builder's rule. Giving the rule alone in the route stage, before drivers were
upsized, centred and split as above, changed
what the route stage's repair reached (-102 ps against -22 ps), and giving every upper net a rule of the table when the tree is built
changed the branches' delays after the builder had balanced them, so that
setup missed by about 100 ps after routing (run ``top_clock_routing``).

The builder balances the tree but, as the clock stage runs it, sets no
bound on its skew. Below one parent, a leaf with 22 to 30 flip-flops clocks
them about 10 ps sooner as a BUFx12f than as a BUFx8, and the builder gives
both sizes. The ECO stage therefore sizes leaves after the slew repair and
ahead of its last timing repair (``flow/lbm_top/clock_skew.tcl``): a leaf
whose flip-flops lie more than 25 ps (half of the 50 ps aimed at) before or
after the mean arrival at SS takes the next weaker or stronger buffer of the
tree's three, in up to two rounds measured on extracted wires. On the
layout of commit 0f717f6 the ``clk`` tree spread over 64.5 ps at SS after
routing: its earliest flip-flops, the bank pairs' read data registers, hung
from the BUFx12f leaves of one branch near the east end of the bank band,
and its latest, the feeder's tile input registers, from the BUFx8 leaves at
the far end of a 100 um column at the west end of the tile row. Each round
changed 15 leaves, the skew fell to 56.8 and then 53.3 ps, and the clock
tree report read 54.3 ps after the last repair and the leakage recovery.
Sizing a parent instead did not serve: a BUFx24 above the latest leaves made
them later (479.7 to 483.4 ps), since it loads its own parent more. A bound
on skew given to the tree builder (40 ps) left 67.6 ps after routing (run
``release_1_5_signoff``). The release layout's tree, built on the grid with
the channel straps below, spread over 42.6 ps after routing, inside the
band, and the stage changed no leaf (run ``release_1_6_signoff``).

Pins
----

Every port is on the west edge, on M4 and M6, in groups by interface and in
bit order within each group. The stream ports and the clock are level with
the transport strip, where their data goes.

=============================== ======= ==================
Ports                           Count   y (um)
=============================== ======= ==================
``scan_en``, ``scan_in``,       129     4.0 to 110.0
``scan_out``
``s_axis_*``                    259     113.0 to 182.0
``clk``, ``rst_n``              2       183.0 to 187.0
``m_axis_*``                    259     188.0 to 257.0
``pclk``, ``presetn``,          83      260.0 to 365.9
``apb_*``
=============================== ======= ==================

Cell area
---------

The top's own logic is 43,511 cells with 15,788 registers after synthesis,
6,014 um2, or about 0.14 um2 a cell. The scan flip-flops, port buffers and
repair bring it to 10,335 um2 after the first placement, 18% of the rows.

Power grid
----------

================== ========== =========== ============================
Layer              Width (um) Pitch (um)  Reaches
================== ========== =========== ============================
M1, M2             0.018      rows        cell rails
M5                 0.12       5.4         the rails, over the rows
M5 in pair         0.12       one at an   the channel's rail ends
channels                      end         (see below)
M5 over banks      0.12       4.32        bank supply straps on M4
M6                 0.288      10.8        M5 and M7
M6, north edge     0.288      one, VSS    M5 and M7 at the north edge
M7                 0.544      10.8        M6 and M8
M7 over tiles      0.544      5.4         tile supply pins on M6
M8, M9             1.6        8.0         the bumps (floorplan)
M8, M9             2.0        8.0         the bumps (after the ECO
                                          stage)
================== ========== =========== ============================

Each pitch holds one VDD and one VSS strap. The M6 strap nearest the north
edge rail would be VSS's, 8.64 um below it, against VDD's at 3.24 um, so
that the edge rows' VSS current ran 2.7 times as far down their M5 straps
(run ``top_ir_diagnosis``). One more VSS M6 strap therefore stands 1.26 um
below the edge rail. The floorplan builds the mesh on M8 and M9 with 1.6 um
straps and 16 um bump pads. The ECO stage widens the straps to 2.0 um, the
kit's widest on M8 and M9, and draws the bumps again with 24 um pads
(``flow/lbm_top/eco.tcl``). No signal is routed above M7, so this cannot
move a cell or a wire. Built at the
floorplan, the same mesh changed the power grid's vias under M7 enough to
move the placement, and that layout ended detailed routing 114 ps short of
680 ps, against 68 ps for the layout of 583d537, which the flow reproduces
exactly (runs/top_signoff_3.rst). The vias from M6 to M7 use a cut
pitch of 0.078 um and those from M8 to M9 a cut pitch of 0.114 um, since the
default arrays break the kit's via spacing there.

A pair channel's rails reach M5 only through the straps that lie inside its
14 um, two or three of each supply, since the banks' halos cut the others,
and the 5.4 um pitch does not divide the column pitch. A rail end could lie
5.5 um from its supply's nearest strap, and such ends set the top's worst
drop: on the layout of commit 0f717f6, one repair buffer at the west end of
a VDD rail that took 8.0 uW, where release 1.5's took 2.2 uW, raised the
worst drop by 1.1 mV, to 2.00% on VDD and 2.12% on VSS. The floorplan
therefore gives each channel end whose supply's nearest strap lies more than
2 um from it one more M5 strap of that supply, midway between two straps of
the core grid, so that it keeps their spacing (``flow/lbm_top/pdn.tcl``).
The ten channels get 20 such straps, one at each end, and every rail end
lies within 2 um of a strap of its supply.

The block is fed from a bump array on M9. As an integration assumption the
bumps stand 40 um apart in both directions and alternate between VDD and
VSS like a checkerboard, so that each supply has one bump per 3,200 um2 and
no cell is more than 40 um from a bump of either supply. Each pad is
centred between a VDD and a VSS strap, so that a 24 um pad covers three
whole straps of either supply, and each bump is a supply pin on each of
those three straps. The columns and rows are centred on the core, the rows
23.9 um from its north and south edges, and the M9 straps reach down to the
pads of the south row. The IR check feeds the grid at these pins.

The static drop is shared between the levels: at most 1% inside a tile,
from its M6 pins to its cells, and at most 2% at the top, from the bumps to
the tile pins, the bank pins and the top's cells. Each bank counts as 3 mW
while accessed.

The first whole sign-off run of the top (``top_signoff_1``) drew 0.58 W,
about 2.1 W/mm2 over the die, and dropped 9.0% on VDD and 12.3% on VSS with
the grid of half the strap density below M8, a 16 um mesh pitch and bumps
in columns of one supply. The drop was highest over the bank band, 40 to
86 mV, and lowest over the tiles, whose own grid carries M7 at 5.4 um. At
that density the straps below M8 each carry a few milliamperes over 20 um
spans of 2 to 6 ohm/um, which accounts for most of it, and the spread from
one bump through a 1.6 um strap the rest. The denser grid above halves the
span and doubles the strap count on M5, M6 and M7, and the checkerboard and
the finer mesh shorten the path from each bump.

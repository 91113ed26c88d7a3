Top: the channels between the tiles
===================================

The requirements (section Targets, top outline) allow plain channels of at
most 12 um between the tiles. The top's channels are 24 um wide and hold
each tile's W0 registers beside its ``f_out`` pins and the next tile's R1
registers beside its ``f_in`` pins (``flow/lbm_top/pin_registers.tcl``).
The architecture puts the 304 ``f_in`` bits and ``f_in_valid`` on a tile's
west edge and the 304 ``f_out`` bits and ``f_out_valid`` on its east edge
(Floorplan, section Tiles), and the banks and the transport strip
that these nets come from and go to lie north of the tile row. Every
channel therefore carries about 610 nets out through its north end.

First three attempts
--------------------

Each ran from the floorplan to global routing in a copy of the project with
its own build folder, on the committed RTL and tile views, at four threads.

=================================== ========= ========= ===================================
Attempt                             Place     CTS       Global route
                                    WNS (ps)  WNS (ps)
=================================== ========= ========= ===================================
12 um, registers at the tile pins   +18.7     +13.5     congested: 720 nets, 543 tracks
(commit f547199, runs/top-first-                        across the channel's north end
route.rst)
12 um plain: no rows in the         +52.0     +13.9     congested: 610 nets must cross the
channels, the W0 and R1 registers                       channel (x 148.2 to 161.3 um), the
placed freely (layout of 2e9f139                        router counts 539 tracks
otherwise)
12 um plain, with no routing        not rerun not rerun congested: the same 610 nets and
reserve in the channels (region                         539 tracks, because a region
adjustment 0 on M2 to M7)                               adjustment only takes capacity
                                                        away and the layers' 0.25 reserve
                                                        stayed
=================================== ========= ========= ===================================

Track count at the north end
----------------------------

The 610 nets leave a channel on the layers that run north, M3, M5 and M7.
M2, M4 and M6 run east to west and cross no line across the channel. The
count is taken at the tile tops, in the channel between tiles 0 and 1 of a
12 um floorplan. The tiles snap to the M5 pitch, so that channel runs from
x = 149.202 to 161.184 um (11.982 um). The tracks are those of the kit's
technology LEF and the platform's track definitions: M3 at a pitch of 0.036
um from x = 0.009 um, M5 at 0.048 um from 0.012 um, and M7 at 0.064 um from
0.016 um. A strap or obstruction takes every track on which a wire of
minimum width would come closer to it than the LEF's spacing, and next to a
shape wider than 0.024 um on M5 or 0.032 um on M7 that spacing is 0.072 um.

===== ====== ====== ========= ========= ============ ====== ====
Layer Raw,   Placed Core grid Tile grid Tile         Pin    Left
      12 um  width  straps    in the    obstructions access
                              halo
===== ====== ====== ========= ========= ============ ====== ====
M3    333    -1     0         0         0            0      332
M5    250    -1     -24       0         -2           0      223
M7    187    0      -22       0         0            0      165
total 770    -2     -46       0         -2           0      720
===== ====== ====== ========= ========= ============ ====== ====

The core grid has four M5 straps in the channel, 0.12 um wide, at x =
150.93, 153.63, 156.33 and 159.03 um, VDD and VSS in turn, and each takes
six tracks. It has two M7 straps there, 0.544 um wide, each taking 11
tracks: VSS at 154.98 um on the grid's 10.8 um pattern, and VDD at 152.784
um, off the pattern, from y = 9.0 to 171.3 um. The pattern's own VDD straps
at 149.58 and 160.38 um would fall in the tiles' halos and begin above
them, at y = 164.5 um. They miss the cut but take another 22 M7 tracks in
the transport strip just north of it. The M6 straps run east to west and
take nothing at the cut.

The tile grid's M7 straps (VDD and VSS every 2.7 um) end at the tile edges.
The nearest stand over the tiles at x = 147.474 and 162.534 um, and the
next ones would not fit within the 1.08 um halos, so the tile grid takes no
track in the channel. The tile abstract covers the whole tile on M1 to M6
and leaves M7 free. Its edge is wide metal, so it takes the first M5 track
on each side of the channel, while the first M3 track keeps its 0.018 um
spacing.

The ``f_in`` and ``f_out`` pins are M4 rectangles on the tile edges, from y
= 2.26 to 160.56 um at a pitch of 0.48 to 0.53 um, all south of the cut.
Each net's via to M3 or M5 stands on the track that the net then takes
north, and the M4 stubs cross no north line, so pin access takes no track
at the cut. M7 over the tiles gives the channel no relief either. A channel
net could reach it only on M6, which the tile abstract closes, and no
signal is routed above M7.

The router's count
------------------

Its gcells are 0.57 um squares from the die origin. The area that it names
(x = 148.20 to 161.31 um) is the 23 gcell columns that the channel touches,
with a partly covered column at each end and one wholly over tile 0, and
its cut is the gcell boundary at y = 163.02 um, 0.9 um below the tile tops.
In the partly covered columns the router takes exactly the M3 and M5 tracks
under the tile (12 of the 16 M3 tracks in the column from 148.77 um, 4 of
16 in the column from 160.74 um), so these columns cost the channel
nothing. On M7 the area adds 18 tracks over the tile edges, which no
channel net can reach. The routing reserve (a layer adjustment of 0.25 on M2 to M7, with no
per-layer or region adjustments in the flow's scripts) is cut from each
gcell edge and rounded down, so 16 M3 tracks keep 12, 12 M5 tracks keep 9,
and 9 M7 tracks keep 6.

========================== ==== ==== ==== =====
Step                       M3   M5   M7   Total
========================== ==== ==== ==== =====
left in the channel        332  223  165  720
M7 over the tile edges     0    0    +18  738
routing reserve            -84  -59  -60  535
========================== ==== ==== ==== =====

The router's gcell grid holds these figures at the cut, read after a global
route of a single net, so that only blockages and the reserve are counted.
Its own count in the full route is 539. The four tracks between the two
were not traced.

The runs were made on commit ba1af40 in a copy of the project with its own
build folder and the committed tile views: the floorplan, placement and
clock tree at four threads with ``tile_channel`` 12.0, no rows in the tile
channels and ``pin_registers.tcl`` left out, as in the second attempt, then
global routes on the clock tree's database at two threads. The last row
repeats this at 14.5 um.

=============================== ======= ========= ==============================
Run                             Reserve Tracks at Global route
                                        the cut
=============================== ======= ========= ==============================
12 um, the flow's settings      0.25    539       congested: 610 nets over 539
                                                  tracks
12 um, region adjustment 0 in   0.25    516       congested
the channels
12 um, no reserve               none    738       no overflow, but the router
                                                  puts the channel's mouth at
                                                  124% of what it expects
                                                  detailed routing to fill, and
                                                  5.3% of the die above 100%
14.5 um (14.526 um placed), the 0.25    643       finished, with 2 gcell edges
flow's settings                                   over their free tracks in the
                                                  strip above the tiles; the
                                                  tightest area, at 107%, lies
                                                  in the strip above tile 0's
                                                  west edge
=============================== ======= ========= ==============================

The 516 tracks of the region run show that a region adjustment of 0 does not
lift the layers' reserve. The 738 and 643 tracks are read from the gcell
grid, the first over the router's area and the second over the 26 columns
that the 14.5 um channel touches. Detailed routing was run on none of
these layouts, and timing was not read.

The third attempt was of the same kind as the second: a region adjustment
only takes capacity away, so it left the layers' reserve in place.

Fourth attempt: plain channels routed to the end
------------------------------------------------

The fourth attempt changes what a channel is, not only its width, and was
carried through detailed routing and the ECO stage. Its runs (A to G below)
were made on commit 050ef93 in a copy of the project with its own build
folder, at eight threads, each adding to the flow's scripts what the run
before had shown to be needed. The flow holds the result as a mode:
``tile_channel`` 12.0 and ``plain_channels`` 1 in
``flow/lbm_top/settings.tcl`` give run F on the release's tile. Run on run
F's tile at commit e473594, the mode rebuilt run F's DEFs byte for byte
from the floorplan through routing. With ``plain_channels`` 0, the committed setting, the flow
builds release 1.4 unchanged (the tile's DEFs through routing and the top's
through the recovery stage were compared byte for byte with those of
ced9530, and were equal).

Floorplan. The tile pitch is the largest whole number of M5 pitches that
keeps the channel within 12 um, 1,945 (93.36 um) with the release's tile,
so that every channel is 11.982 um after snapping. The channels hold no rows, and a band
3 um high above each mouth, one halo wider than the channel on each side,
is cut out of the strip's rows. The core grid's M5 and M7 straps, its M6
straps and their vias are taken out of each channel and its band, and the
straps that go on north start at the band's top (492 shapes out, 25 pieces
kept outside the channels). M1 is open to signals in the channels and bands
and closed elsewhere: the rails close it over the rows, and obstructions
close the areas without rows. The obstructions touch the rails, and the
route stage's rule check marks 46 to 52 shorts and end-of-line keep-outs
between rail and obstruction, none in signal metal. In run F they were 44 shorts and 2
keep-outs on M1, at the rails' ends along the bank band's south edge (y =
198.99 um), the core's north edge (y = 368.82 um), the bands' corners (for
example x = 241.43 um, y = 167.13 um) and the rows beside the tile row's
ends. Runs G to I kept the obstructions 0.045 um clear of the rails, which
removed the marks, but each of the three
then left one to four violations after detailed routing, opens among them,
so the change was not kept. The margin below
the tile row is closed up to the tiles. M1 is priced at 31 ohm and 0.20 fF
per um, the review's reading of extraction, before any estimate; that
reading was not measured again.

Channel nets. Each channel carries 610 nets: the left tile's 304 results
and ``f_out_valid``, the right tile's 304 inputs and ``f_in_valid``. A net
whose tile pin lies more than 100 um below the mouth keeps to M4 to M7 and
the others may take M1 to M7 (``flow/lbm_top/net_layers.tcl``). The nets
are not buffered: a repair buffer in a channel is legalized to the nearest
row, which for channel 0 lies west of the tile row, and in run B one such
buffer turned tile 0's ``f_out[8]`` into a 96 fF net and a -643 ps path.
Left unbuffered, the nets' cells were drawn into the channels and
legalized to the nearest rows outside them, and one input net of tile 3
came to 137 fF (run C). From run D each channel's 609 or 610
cells are therefore held in a block over its mouth, above the band, the
cells of the deepest pins lowest (``flow/lbm_top/pin_registers.tcl``); the
inverters that drive tile inputs are sized to INVx6, and from run F each
result register takes its channel net through a BUFx2 of its own, so that
hold repair can work behind it. Runs E to G used a tile rebuilt with a
40 fF load on its ``f_out`` ports in its SDC, which sized the port drivers
from BUFx2 to BUFx3 (tile route stage +9.25 ps against +6.99). Its
synthesis came out larger, and the tile's outline, which the flow sizes
from the cells, grew by one site to 81.432 um, so that the pitch became
1,946 M5 pitches and the channels 11.976 um in those runs. That tile was
not signed off and its SDC change is not committed. On run I's placed top
the floorplan check measured the three channels at 11.976 um, with no row
and no cell in them.

Runs
~~~~

Setup WNS at SS in ps, TNS in brackets, from each stage's own report (the
route and ECO stages on extracted wires).

=== ========================================= ======= ======= ================= ================= ================
Run Change over the run before                Place   CTS     Global route      Route             ECO
=== ========================================= ======= ======= ================= ================= ================
A   12 um plain channels, M1 open, straps     +19.3   +0.4    congested         not run           not run
    out, registers placed freely, reserve
    0.25 on every layer
B   reserve 0.15 on M4 to M7, margin closed   +5.2    +11.7   -643.1            not run           not run
C   channel nets unbuffered                   -316.3  -372.0  -877.8            not run           not run
D   channel cells held over the mouths in     +38.0   +26.0   -252.4 (-21,043)  -106.1 (-10,064)  not run
    blocks of 54 x 10 um, INVx6 drivers
E   tile's results sized for 40 fF, reserve   +37.8   +11.0   -231.2 (-14,241)  not run           not run
    0.10 on M4 and M6, blocks of 80 x 6 um
F   a buffer before each result register      +38.5   +5.7    -236.5 (-28,358)  -80.8 (-8,978)    -78.7 (-8,217)
G   reserve 0.15 on M2 and M3, obstructions   +53.9   +19.6   -226.3 (-36,199)  stopped: 1 open   not run
    clear of the rails                                                          clock net
H   as F, obstructions clear of the rails,    +55.9   +22.8   -242.9 (-28,801)  stopped: 1 open   not run
    blocks of 120 x 5 um                                                        clock net
I   as F, obstructions clear of the rails,    +30.1   +8.6    -180.6 (-21,433)  stopped: 4        not run
    deep nets on M2 to M7                                                       violations
1.4 release 1.4, commit ced9530               +31.3   +11.4   -94.1 (-696)      +1.0              +27.0
=== ========================================= ======= ======= ================= ================= ================

Hold was -24.6 and -28.9 ps at global route in runs E and F (result
registers behind unbufferable nets in E), and +5.4 ps after routing and
+7.0 ps after the ECO stage in run F. Run A's global route ended with
13,373 tracks of overflow on 12,903 gcell edges, 2,083 of them short of
tracks, all on M2, M4 and M6 in the strip above the tiles. From run B every
global route finished, with up to 53 gcell edges over the reserve and at
most two with more wires than tracks, which detailed routing resolved. In runs G and H the detailed router left one violation after
26 rounds, an open on M1 of a clock net that the route stage's clock slew
repair had routed again, and in run I two opens and two M6 spacing
violations; extraction refused each layout. A wider and lower block (H) and
deep nets free to turn on M2 and M3 (I) changed the global route's slack by
-6 and +56 ps against F, but neither reached a routed result.

Capacity at the mouth
~~~~~~~~~~~~~~~~~~~~~

Read from the global router's gcell grid (``scripts/channel_capacity.tcl``)
in run F, on the gcell row from 163.59 to 164.16 um that holds the line of
the tile tops (163.914 um), summed over the 22 gcell columns that each
channel touches. The grid counts blockages and the reserve as use, so they
were read from a global route of the clock tree stage's database with every
signal net but one removed, before any routing of the design. The last
column is the stage's global route.

======= ===== ====== ========== ===== ==============
Channel Layer Tracks Blocked    Free  In use at
                     and        for   global route
                     reserve    nets
======= ===== ====== ========== ===== ==============
0       M1    348    102        246   165
0       M3    348    102        246   172
0       M5    261    56         205   163
0       M7    196    44         152   126
0       all   1,153  304        849   626
1       all   1,155  304        851   640
2       all   1,153  302        851   622
======= ===== ====== ========== ===== ==============

Channels 1 and 2 have the same tracks by layer as channel 0, within one. A
mouth therefore offers 849 to 851 tracks against 539 in the third attempt,
and global routing filled 73 to 75% of them with the 610 channel nets and
the pins near the line. The detailed router crossed the line with far less
M1 than the global router had planned: 42 to 55 wires a channel on M1, 201
to 210 on M3, 208 to 213 on M5 and 155 to 160 on M7, and 2,544 um of M1 in
the whole design.

Global route
~~~~~~~~~~~~

Run F's first global route, repeated with the router's report on the clock
tree stage's database:

===== ============ ============ ====== ================
Layer Capacity     Demand       Use    Edges over the
                                       reserve
===== ============ ============ ====== ================
M1    215,144      48,504       22.5%  0
M2    3,391,419    362,590      10.7%  2
M3    4,151,344    789,462      19.0%  2
M4    3,490,214    595,897      17.1%  1
M5    4,601,673    678,054      14.7%  0
M6    3,788,904    979,998      25.9%  1
M7    4,010,817    616,664      15.4%  1
===== ============ ============ ====== ================

None of the seven edges lacked a free track. The router put its tightest
area at (255.4, 205.2) to (257.6, 207.5) um, in the bank band, at 126% of
what detailed routing fills with ease, and 6.0% of the die above 100%; it
names no mouth. Its routability check on the same database foretold that
the design would not route (78,603 violations after a first detailed
routing, the most at the channels' mouths, up to 1,141 in one 4.6 um
square). Detailed routing began with 104,049 violations and had none after
its first repair pass.

.. image:: top_channels_grt.png

The picture shows global-route demand over the capacity left after
blockages and the reserve, per 5.7 um bin, horizontal layers above and
vertical layers below (run F; grey blocked, dark empty, then green, yellow
and red from 100%).

Timing
~~~~~~

Run F after routing, timed on the route stage's extraction at SS:

=================================== ======== ===========
Endpoints                           Failing  Worst (ps)
=================================== ======== ===========
tile coefficient inputs (``coef``)  148      -77.2
tile data inputs (``f_in``)         67       -80.8
R1 registers                        19       -55.5
unload gather registers             18       -68.0
WT registers                        12       -63.5
W1 write data registers             7        -46.7
others                              7        -60.5
=================================== ======== ===========

Every channel net runs unbuffered from its tile pin to its cell over the
mouth. The median net is 1.08 times its Manhattan length, but 112 input and
109 result nets of 912 run more than 1.5 times it, 108 of them in channel
0, the longest 361 um against 192 um. These are the nets of deep pins
(depth 130 to 160 um) that kept to M4 to M7: above the mouths the strip's
horizontal layers were 85 to 98% used, reserve included, from y = 164 to
200 um (run D's grid), so the router took them north into the bank band and
back. On such nets the tile inputs saw up to 566 ps of slew and the result
registers' buffers up to 636 ps, twice the library's 320 ps limit (157 pins
over a limit after the route stage's repair). The coefficient nets into
tiles 2 and 3, which cross the same strip from the register file, were
longer than in release 1.4 (290 of 960 over 1.5 times their Manhattan
length).

.. image:: top_channels_place.png

.. image:: top_channels_route.png

The pictures show channel 0's mouth in run F, placed and routed (x = 110 to
200 um, y = 140 to 200 um): the plain channel between tiles 0 and 1, the
band above it without rows, and the block of the channel's registers above
the band.

The capacity table was read with ``scripts/channel_capacity.tcl``, the
port slacks and slews with ``scripts/channel_ports.tcl`` (a layout session
with the route stage's database and SPEF, ``PARASITICS=extracted``), the
congestion picture was drawn by ``scripts/congestion_map.tcl`` (``BIN=10``,
with the one-net route's bins as ``BASELINE``) and converted to PNG, and the
two zoomed pictures by ``flow/common/picture.tcl`` with ``AREA`` set.

Not run on the attempt: the tile's sign-off, the top's sign-off, IR drop,
flat timing and the clock tree report. The setup margin was not given away
for the channels: release 1.4 stands at +25.15 ps at sign-off, and the best
layout of the attempt read -78.7 ps at the ECO stage, where release 1.4
read +27.0 ps.

What limits it
--------------

The mouth no longer limits a 12 um channel. Without the straps and with M1
open through a band above the mouth, a channel offers 849 to 851 tracks at
the router's reserve, the global route uses 73 to 75% of them, and
detailed routing finishes with no violation. The first three attempts
counted M3, M5 and M7 only, with the straps in place, and found 539.

What limits it is timing, in two ways that follow from taking the
registers out of the channels. A plain channel has no row, so its 610 nets
run unbuffered from the tile pins to cells over the mouth, up to 180 um
without a detour. The tile's result drivers (BUFx2, or BUFx3 when the tile
is sized for a 40 fF load) and the input inverters over the mouth then set
slews of several hundred ps wherever a net runs long. And the 1,830 cells
that the channels held in release 1.4 now stand in the 35.8 um strip
between the tile tops and the bank band, which already carried the
transport's east to west traffic on M2, M4 and M6 at the reserve. Their
nets leave a mouth northward and turn there, the horizontal layers above
the mouths were 85 to 98% used, and about one channel net in eight, the
coefficient nets into tiles 2 and 3 and the strip's own transport hops ran
long. The best layout, run F, read -78.7 ps at the ECO stage against
release 1.4's +27.0 ps. Runs G to I, each with one further change, ended with opens
after detailed routing and gave no routed result to compare.

The 24 um channel holds the W0 and R1 registers beside the pins, which the
tile's weak outputs and short input budget need (``pin_registers.tcl``).
Meeting 12 um at the release's margin would need room for those registers
or their repeaters near the pins, which a plain channel does not give, or
the tile's ``f_in`` and ``f_out`` pins on its north edge, where the
architecture places them on the west and east edges. Release 1.4 stays the
signed-off layout, and the item stays in ``signoff/pending``.

Fifth attempt: the tile's data pins in a north band
---------------------------------------------------

The fifth attempt changes the tile and the strip, not only the channel. In
the tile's mode ``data_pin_band`` the ``f_in`` and ``f_out`` pins stand on
every third M4 track in a band at the north end of the side edges, from
116.988 to 160.764 um, bit k of each on one track, and the north pins on
every fifth M5 track from 8.892 to 72.492 um (Floorplan, section Tile
pins). No RTL, budget or load of the tile changed. In the top's mode
``plain_channels`` only each channel net's own driver (305 ``INVx6``) and
receiver (305 ``BUFx2``, the result registers' hold buffers) stand in a
column over the mouth, as wide as the band above it (14.1 um) and 12 rows
high, from 166.914 to 170.154 um, filled to 60%. The W0 and R1 registers
behind them are placed by timing, with repeaters in the strip's rows. No
channel net lies deeper than 45.8 um, so the layer ranges by pin depth of
the fourth attempt are dropped, and every channel net may use M1 to M7.
The runs were made in copies of the project at commits 309ccd8 to e84afb8
with both modes on and their own build folders, at eight threads.

The tile in the mode
~~~~~~~~~~~~~~~~~~~~

The tile was built through the recovery stage in the mode and signed off
without ``--record`` (``signoff run``, the tile's configuration, on its
GDS):

======================== ======================= ========================
Figure                   Release 1.4 (ced9530)   Pin band
======================== ======================= ========================
setup slack, SS          +11.2 ps                +17.25 ps
hold slack, FF           +5.6 ps                 +4.03 ps
IR drop, worst supply    0.54%                   0.60% / 0.63%
latency                  12                      12
SLVT / RVT cells         10.89% / 68.16%         11.03% / 66.50%
leakage at TT            75.3 uW                 79.4 uW
wire length              251,450 um              262,012 um
======================== ======================= ========================

Every check passed but ``record``, which compares the figures with those
recorded for release 1.4 and failed on the wire length (262,012 um, 4.2%
over the recorded 251,450 um, against a tolerance of 5,030 um)::

    FAIL  record       14 of 15 items passed, 0 s
            fail wire_length_um: 2.6201e+05, recorded as 2.5145e+05 (within 5.03e+03)
    SIGNOFF FAIL lbm_tile (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Before its routing was judged, the placed tile's cell density (cells over
rows, taps and fill left out) and its global route were read in the bands.
The cells fill 70.0% and 70.6% of the rows in the west and east bands (10
um wide), against 67.9% over the core and 66.6% and 67.2% in the same
windows of release 1.4. Over the one-net route's capacity, global routing
used on average 46.3% and 42.3% of the vertical tracks in the bands (worst
bins 91.8% and 98.1%, none at 100%), against 32.1% and 21.1% in release
1.4, and the tile routed with no violation.

.. image:: tile_band_place.png
   :width: 300

.. image:: tile_band_grt.png

.. image:: tile_band_final.png
   :width: 300

The tile in the mode (81.378 x 162.81 um), placed, its global route's
demand over free capacity per 5 gcell bin (horizontal layers above,
vertical below, colours as in the top's map below), and routed, its data
pins in the bands at the top of the west and east edges.

Global route on the new tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two trials ran from the floorplan to global routing on the new tile. T1
ran the scripts of commit 80f5a1e with the fourth attempt's M1 obstructions
(commit e473594) in place of the region adjustments, and T2 the scripts of
commit 80f5a1e, which keep M1 to the channels by global-route region
adjustments (see below). T2 was then carried through routing and the ECO
stage. Strip bins
are the 10 x 10 gcell bins between the tile tops and the bank band (x = 50
to 447 um, y = 164 to 199.5 um), horizontal layers, global-route demand
over the capacity that a one-net route of the same database leaves
(``scripts/congestion_map.tcl`` with ``REGION``):

=== =============================== ======= ======= ================= ====== ====== ========
Run What changed                    Place   CTS     Global route      Strip  Strip  Strip
                                    WNS     WNS     WNS (TNS), ps     mean   worst  bins at
                                    (ps)    (ps)                                    100%
=== =============================== ======= ======= ================= ====== ====== ========
T1  band tile, column of drivers    +40.7   +8.7    -31.9 (-56)       77.3%  98.0%  0
    and receivers, M1 obstructions
T2  as T1, M1 by region             +36.0   +13.6   -82.1 (-462)      78.0%  97.1%  0
    adjustments
F   fourth attempt, run F           +38.5   +5.7    -236.5 (-28,358)  79.0%  97.6%  0
1.4 release 1.4, commit ced9530     +31.3   +11.4   -94.1 (-696)      85.1%  107.6% 45
=== =============================== ======= ======= ================= ====== ====== ========

T1 and T2 differ only in how M1 is closed, and their worst paths differ in
kind: T1's were W1 write data registers, one tile input and three
coefficient inputs of tile 3, T2's a pair's enable, the unload's group word
and tile 0's reset, none through a channel. At global
route T2's hold was -0.03 ps at one SRAM's write data (pair 6) and +4.43 ps
at FF on the result registers behind the channel nets' receivers (the
worst of 1,216), so the receivers were kept. The channel nets, read from
the pins' and cells' positions and the router's ``report_wire_length`` on
T2's global route:

====== ===== ========= ===================== ====================== ==========
Nets   Count Deepest   Pin to cell,          Global route length,   Over 1.5x
             pin (um)  Manhattan, median     median and longest     Manhattan
                       and longest (um)      (um)
====== ===== ========= ===================== ====================== ==========
f_in   915   45.8      32.3, 56.2            37.0, 63.3             9
f_out  915   45.8      32.5, 51.8            36.5, 70.7             16
====== ===== ========= ===================== ====================== ==========

In run F, 221 of 912 channel nets ran more than 1.5 times their Manhattan
length, the longest 361 um. On T1's global route the slowest slew at a tile
input was 114 ps and at a receiver 128 ps (``scripts/channel_ports.tcl``;
run F after routing: 566 and 636 ps).

Capacity at the mouth, on T2's gcell row from 163.59 to 164.16 um, read as
in the fourth attempt (blocked and reserve from a one-net route of the
clock tree stage's database):

======= ===== ====== ========== ===== ==============
Channel Layer Tracks Blocked    Free  In use at
                     and        for   global route
                     reserve    nets
======= ===== ====== ========== ===== ==============
0       M1    348    101        247   174
0       M3    348    101        247   194
0       M5    261    57         204   151
0       M7    196    44         152   124
0       all   1,153  303        850   643
1       all   1,155  302        853   638
2       all   1,153  303        850   623
======= ===== ====== ========== ===== ==============

Global routing filled 73 to 76% of the free tracks at each mouth. The first
global route of T2's clock tree stage database, with the router's report:

===== ============ ============ ====== ================
Layer Capacity     Demand       Use    Edges over the
                                       reserve
===== ============ ============ ====== ================
M1    243,715      23,983       9.8%   4
M2    3,392,830    354,654      10.5%  51
M3    4,153,078    674,404      16.2%  27
M4    3,488,897    574,614      16.5%  15
M5    4,602,252    501,211      10.9%  8
M6    3,786,682    917,489      24.2%  31
M7    4,010,841    469,295      11.7%  4
===== ============ ============ ====== ================

Every edge over the reserve had free tracks. The grt stage's final route
left 197 gcell edges over the reserve, all with free tracks (release 1.4:
5,455 entries in its congestion report, run F: 47).

.. image:: top_band_grt.png

Global-route demand over free capacity per 5.7 um bin, horizontal layers
above and vertical below (T2; grey blocked, dark empty, then green, yellow
and red from 100%).

M1 outside the channels
~~~~~~~~~~~~~~~~~~~~~~~

In the fourth attempt obstructions closed M1 where there is no row, and the
route stage's rule check marked 44 shorts and 2 end-of-line keep-outs where
they met the rails' ends. Kept clear of the rails (runs G to I), they gave
opens instead. The fifth attempt draws no M1 obstruction. Global routing is
given no M1 capacity outside the channels and the bands above their mouths
(region adjustments of 1.0 on M1 in nine rectangles, each stopping 0.6 um
short of a channel or band, set with the channel nets' layers in
``flow/lbm_top/net_layers.tcl`` so that every layout stage has them), and
the rails close it over the rows. Detailed routing put 9,697 um of M1 in
the design (run F: 2,544 um).

The open of runs G to I was found again in T2, without obstructions, so it
comes from the clock slew repair's reroutes rather than from them. At the end of the ECO stage the repair
gave ``clknet_6_3_0_clk`` the wide rule, the router left a marker on it,
and the net was routed again with the router's seeds. Seeds 1 to 4 gave
94.7 to 98.1 ps, over the limit, and seed 5 left it open on M1 at a crowded
pin in the strip (327.55, 189.41 um). The router counted the open among
the violations it left, but its rule check, which the repair reads, marks
no open, and the extraction that followed refused the layout with
``clknet_6_3_0_clk`` open, which stopped the stage::

    clock slew: clknet_6_3_0_clk routed with seed 3: 1 nets marked, 94.7 ps
    clock slew: clknet_6_3_0_clk routed with seed 4: 0 nets marked, 96.0 ps

The repair now passes by a seed whose route extraction refuses, and where
no seed gives a route without a marker within the slew limit it routes the
net again with the seed that gave the lowest slew without a marker
(``flow/lbm_top/clock_rules.tcl``). Release 1.4's layouts never called the
seeds, and rebuild unchanged.

Detailed routing
~~~~~~~~~~~~~~~~

The first call of the detailed router on T2 ended after 30 rounds with one
short on M6 at (150.65, 166.59 um), where more nets met than the tracks
held, at the top of
channel 0's band, below the column's receivers. The router's note says
that a further call goes on from its wires, and the route stage now calls
it again while violations are left (up to three calls,
``flow/common/route.tcl``). The second call cleared the short in two
rounds, and the route stage's rule check after the clock slew repair and
the timing repair found no violation. Release 1.4's route stages leave no
violation after the first call and rebuild unchanged.

.. image:: top_band_place.png

.. image:: top_band_route.png

Channel 0's mouth in T2, placed and routed (x = 110 to 200 um, y = 140 to
200 um): the plain channel between tiles 0 and 1, the band above it
without rows, and the column of the channel's drivers and receivers above
the band.

Timing
~~~~~~

T2 after routing and after the ECO stage (four router seeds, see below),
timed at SS on each stage's own extraction:

=================================== ============= =============
Endpoints                           Route stage   ECO stage
                                    worst (ps)    worst (ps)
=================================== ============= =============
tile coefficient inputs (``coef``)  +0.8          +19.8
tile data inputs (``f_in``)         +22.6         +21.3
R1 registers                        +3.4          +22.9
W0 result registers                 +1.5          +29.5
WT registers                        +60.5         +74.1
W1 write data registers             +0.5          +23.4
unload gather registers             +0.4          +23.0
others                              +10.7         +13.1
=================================== ============= =============

No endpoint failed after routing: +0.38 ps setup and +6.04 ps hold (release
1.4: +1.0 ps there, run F -80.8 ps). The ECO stage's
first session changed nothing. In its second, the clock slew repair ahead
of the last timing repair gave ``clkbuf_5_4_0_clk`` a BUFx24, which found
no free site nearer than 19.3 um in the strip, and the stage read -59.46 ps
before its last repair and +14.52 ps (TNS 0) and +12.34 ps of hold after
it (release 1.4: +27.0 ps). The recovery stage, on OpenROAD's extraction,
read +15.92 ps and +11.12 ps of hold and swapped nothing below its 18 ps
margin (release 1.4: +30.21 ps before recovery).

The clock plan was missed. The clock slew repair at the end of the ECO
stage left two tree nets over the 75 ps that the flow holds them to,
``clknet_6_3_0_clk`` at 75.5 ps and ``clknet_7_9_0_clk`` at 93.0 ps, the
second over the plan's 80 ps. On both the wide rule made the net slower
(95.7 against 79.6 ps, 95.0 against 93.0 ps), so the repair took it back
and left the net. The route stage had already left ``clknet_7_9_0_clk`` at
92.9 ps. The ECO stage's clock repair routed the whole top again for each
router seed, 2 to 4 minutes a seed, and with 16 seeds the stage ran for
over half an hour, so the flow now tries four (commit 894c4c0).

Run T3 (commit e84afb8) split the loads of a net whose wide rule had been
taken back and gave each repair a fourth round. The route stage then split
``clknet_7_9_0_clk`` and ``clknet_6_5_0_clk``, upsized the root's driver
after ``clknet_0_clk`` reached 237.7 ps, and still left two nets over the
limit, and in the ECO stage a split and two upsized drivers moved the
overflow up the tree (``clknet_3_1__f_clk`` at 88.4 ps in round four). That
round's routing left two clock nets open on M1 at crowded pins of the strip
(130.18, 198.59 and 263.77, 164.84 um), ``clknet_2_0_0_clk`` and
``clknet_3_1__f_clk``, and extraction refused the layout, which stopped
the stage::

    clock slew: round 3 clknet_4_1_0_clk 78.4 ps with its rule taken back: split
    clock slew: clknet_4_1_0_clk split, 2 of 3 loads to clkbuf_4_1_0_clk_split
    clock slew: round 4 clknet_3_1__f_clk 88.4 ps
    clock slew: clkbuf_3_1__f_clk BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L

The change was reverted (commit 8c5d228). With both modes off, the
committed settings rebuilt release 1.4's tile and top through the recovery
stage byte for byte at commits 80f5a1e and e84afb8, and again in a fresh
clone at commit bebe278 (the reverted code) from an empty build folder,
where every DEF of both levels equalled release 1.4's. The sign-off command
on the rebuild at commit e84afb8, without ``--record``, gave SIGNOFF PASS
at both levels, with the record check passing every figure recorded for
release 1.4::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lbm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lbm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

With both modes on at commit 8c5d228, T2 rebuilt with the same figures
through the recovery stage (+0.38 ps after routing, +14.52 ps at the ECO
stage, +15.92 ps and +11.12 ps of hold at the recovery stage, the same two
tree nets over 75 ps).

Not run on the fifth attempt: the top's sign-off, IR drop, flat timing,
the clock tree report, the hand-off views, and both levels' sign-off with
``--record`` and ``--release``. The top's sign-off on the rebuilt T2 was
started, but a rebuild of the tile's GDS in the same build folder started
the top's stages again, and the run was stopped for time.

What limits it
~~~~~~~~~~~~~~

The pin band settles what limited the fourth attempt. The channel nets are
short (at most 76 um routed), their slews are a third of the library's
limit, the strip's bins are no fuller than in run F and less full than in
release 1.4, and every class of path meets timing after routing and after
the ECO stage. What is left is the clock tree over the strip. Three tree
nets there stay over the flow's 75 ps after the route stage, the wide rule
makes two of them slower, and every further repair (a stronger driver, a
split) must find sites and tracks in the strip, which is full enough that a
BUFx24 lands 19.3 um from its place and reroutes leave clock pins open. T2
ends with one tree net at 93.0 ps against the clock plan's 80 ps, and its
setup margin at the ECO stage is +14.52 ps, below release 1.4's +27.0 ps
and the +15 ps aimed at. The ECO stage's clock repair moved the tree before
its last timing repair (-59.46 ps before that repair), but which paths hold
the margin at +14.52 ps was not read. The
tile in the mode is ready for sign-off. The top needs a clock repair that
holds the tree within the plan in the strip before the mode can be
released: the strip's tree buffers given room in the column's rows or
padding before routing, or the tree's upper nets routed on the wide rule
from the clock tree stage on.

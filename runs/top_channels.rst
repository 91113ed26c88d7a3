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

Three attempts
--------------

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
channel net can reach. The routing reserve (``route_adjustment`` 0.25 on M2 to M7, with no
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

What limits it
--------------

A 12 um channel cannot carry the 610 nets. Before any reserve it holds 720
tracks at its north end, so the nets would take 85% of them, where the
floorplan sizes channels at 70% of the free tracks (Baskunchak-LBM
floorplan, section Routing resources). At the flow's 0.25 reserve the
router counts 539 and stops. Without the reserve the global route
finishes, but the router puts the channel's mouth at 124% of what it
expects detailed routing to fill, so the reserve cannot simply be dropped
in the channels. Of the 231 tracks between the 770 raw ones and the
router's 539, the reserve takes 203, the core grid's straps 46, and the
tile abstract's edge and the placed width 4. The router's area adds 18 M7
tracks over the tile edges, and 4 were not traced.

After the straps a channel offers 60.1 free tracks per um of width (720
over 11.982 um). At 70% the 610 nets need 871 tracks, or a plain channel of
14.5 um, and a global route at that width finished at the flow's reserve.
The 24 um channel also holds the W0 and R1 registers at the pins, which the
tile's weak outputs and short input budget need (``pin_registers.tcl``), and
a 14.5 um plain channel leaves them no rows. Meeting 12 um would take the
tile's ``f_in`` and ``f_out`` pins to its north edge, which the architecture
places on the west and east edges. 12 um channels are therefore not built,
and the item stays in ``signoff/pending``.

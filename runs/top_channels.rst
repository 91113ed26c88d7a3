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

=================================== ======== ======== ===================================
Attempt                             Place    CTS      Global route
                                    WNS (ps) WNS (ps)
=================================== ======== ======== ===================================
12 um, registers at the tile pins   +18.7    +13.5    congested: 720 nets, 543 tracks
(commit f547199, runs/top-first-                      across the channel's north end
route.rst)
12 um plain: no rows in the         +52.0    +13.9    congested: 610 nets must cross the
channels, the W0 and R1 registers                     channel (x 148.2 to 161.3 um), the
placed freely (layout of 2e9f139                      router counts 539 tracks
otherwise)
12 um plain, with no routing        not rerun not rerun congested: the same 610 nets and
reserve in the channels (region                       539 tracks; the count is the
adjustment 0 on M2 to M7)                             channel's own capacity
=================================== ======== ======== ===================================

What limits it
--------------

A 12 um channel offers about 540 routing tracks across its north end on M2
to M7, after the grid's straps, and each channel must carry about 610
nets, whatever stands in it. With the tiles' data pins on their west and
east edges, a plain channel needs about 14 um before any routing reserve,
and the flow's 0.25 reserve brings that to about 18 um. The 24 um channel
also holds the W0 and R1 registers at the pins, which the tile's weak
outputs and short input budget need (``pin_registers.tcl``). Meeting 12 um
would take the tile's ``f_in`` and ``f_out`` pins to its north edge, which
the architecture places on the west and east edges. The item stays in
``signoff/pending``.

Top: placement to detailed routing
==================================

The top was taken from its placed state at 83e9a20 through the clock tree,
global and detailed routing in one series of runs. Figures are the router's
own timer in the ``flow`` mode at SS and FF, unless marked as the flow
check, which times the DEF in the functional mode with OpenROAD.

Placement
---------

Timed again at the start of the session, the placement missed by 316 ps,
with 16,209 endpoints failing before repair. Most of them were the select
pins of the scan multiplexers: the layout stages left ``scan_en``, ``scan_in``
and ``scan_out`` free and timed them at the core period, although the
functional mode holds ``scan_en`` low and the shift mode runs at 5 ns. The
SDC now bounds these paths by the shift period in the ``flow`` mode, as in
``func``.

::

  g_tile[3].u_tile/scan_en (lbm_tile)   339.79  655.75 -315.96 (VIOLATED)
  g_pair[1].u_pair.read_data[55]$_DFF_P_/SE   593.43  887.27 -293.84 (VIOLATED)

The next run missed by 298 ps on 418 endpoints. Its worst paths started at
the tiles' outputs. A tile's ``f_out`` pins stand on its east edge, in the
channel to the next tile, where no rows had been kept, so the first repeater
stood up to 170 um away and the weak pin drove the wire alone::

  g_tile[2].u_tile/f_out[0] (lbm_tile)      66.7 fF  460.7 ps slew  448.1 ps
  u_feeder.result[608]$_DFF_P_/D                                  -298.38

Rows were kept in the tile channels and the W0 and R1 registers were put in
inclusive regions there. The placer ignored the regions, so legalization
moved their members by up to 444 um after the repair, and the run missed by
799 ps. A second repair after legalization brought it to -247 ps, although
the first repair had reached +30.6 ps before legalization. Each W0 and R1
register is now moved beside its tile pin after the first placement,
legalized and fixed, and the repair runs again after legalization. Signal
wires are estimated on M4 and M5, whose resistance is about half the
platform's average, and repair cuts nets at 200 um.

Grid
----

The VSS check failed on the cells of the channels' outermost rows. The
obstructions that close the narrow margins between the macro rows and the
die edge touched those rows' outer rails, and the grid builder leaves out a
rail that an obstruction touches. Both obstructions now stop half a row
short of the core's edge, and the grid check passes.

Routing
-------

With 12 um tile channels the first global route stopped on congestion: 720
nets must leave each channel northward, and the router counted 543 tracks
there. The channels were widened to 24 um, within the band's width.

At global route setup read -246.6 ps before repair, on the coefficient
paths from the controller to the far tile, and the repair was taken back
because timed in full it ended worse than it began. Hold repair then added
6,280 buffers. Detailed routing and the repair on extracted wires closed
all but three endpoints.

Figures
-------

=========================== ====== ========== ========== ======== ========= ===
Run                         Stage  WNS ps     TNS ps     Hold ps  Overflow  DRC
=========================== ====== ========== ========== ======== ========= ===
83e9a20, timed again        place  -316.0     -1,330,940 +22.2    not run   --
scan ports bounded          place  -298.4     -5,012     +22.2    not run   --
channel rows and regions    place  -799.3     -44,644    +20.5    not run   --
second repair               place  -246.9     -6,318     +20.5    not run   --
registers at the pins       place  -5.0       -5.0       +20.7    not run   --
f547199, 12 um channels     place  +18.7      0          +20.7    not run   --
f547199, 12 um channels     cts    +13.5      0          +5.9     not run   --
f547199, 12 um channels     grt    not read   not read   not read congested --
0ecb367, 24 um channels     place  +14.5      0          +24.4    not run   --
0ecb367                     cts    +1.8       0          +8.5     not run   --
0ecb367                     grt    -329.3     -99,967    +5.6     0         --
0ecb367                     route  -10.4      -19.6      +10.0    0         0
0ecb367, flow check         route  -10.4      -19.8      +7.6     0         0
=========================== ====== ========== ========== ======== ========= ===

The three failing endpoints at route are an R1 register of tile 0
(``u_feeder.tile_input[148]``, -10.4 ps) and two W1 registers (-7.5 and
-1.7 ps). The coefficient paths to tile 3 meet by 2.1 ps. The clock tree
reached the flip-flops at 413 to 439 ps at SS in the first tree and its
tiles' flip-flops lay within 35 ps of the top's mean.

.. image:: top_route_0ecb367.png
   :width: 600

Not checked here: the sign-off run, which follows in its own record, and
the shift mode, which the layout stages time only through the ``flow``
mode's bounds.

Top: outline and strip height from the first placement
======================================================

The top RTL of commit e34b11e (43,511 cells, 15,788 registers, four tiles)
was placed on two outlines and routed globally. Slack is that of the
functional mode at SS with placement parasitics, timed by the router's timer
on the placed database. Neither run uses placement regions (see the record
of the placement regions).

Outlines
--------

The smaller outline, 739.80 x 369.90 um, holds 18 bank pairs in nine columns
and puts the 19th beside the tile row, with a transport strip 35.9 um high.
The larger one, 779.76 x 389.88 um, is the first estimate of the
architecture. It holds all 19 pairs in ten columns over a 55.8 um strip.
The net count across the worst cut (2,016 to 2,624 nets) fits the smaller
strip at 52% to 67% of its tracks, counting M6 over the banks.

The first runs on the larger outline routed long east to west wires through
the 1.1 um margins below the tiles and above the banks, where global
routing read 131% of what detailed routing can fill. Those margins are now
closed to wires.

::

  [INFO GRT-9011] Tightest area (275.9, 360.2) (278.2, 362.5) um: 121% of
  what detailed routing can fill; 3.7% of the die is above 100%.
  M6     5031339   868210   17.26%   0 /  0 /  0
  Total 30353879  3605528   11.88%   0 /  0 /  0

The worst path on the larger outline ran from tile 0's ``f_out_valid``
through 73 fF of wire to the controller. The tile's output drives that
wire alone, since no row lies in the plain channel beside the pin:

::

  1   73.5  220.4  417.3  202.9 v g_tile[0].u_tile/f_out_valid (lbm_tile)
  1   41.3  408.5  619.7  822.6 ^ rebuffer16742/Y (INVx6_ASAP7_75t_SL)
                            -665.3   slack (VIOLATED)

==================================== =============== ===============
Figure                               779.76 x 389.88 739.80 x 369.90
==================================== =============== ===============
die area (um2)                       250,811         225,763
strip height (um)                    55.8            35.9
WNS (ps)                             -665.3          -237.1
TNS (ps)                             -10,520         -4,231
failing endpoints                    52              128
worst hold (ps)                      not read        +24.7
global route overflow (edges)        1               0
share of die above detailed capacity 2.2%            3.7%
placed cell area (um2)               not read        10,335
==================================== =============== ===============

The smaller outline is kept. Its worst paths run from the W0 result
registers (``u_feeder.result``) to the write data registers, about 300 um
along the strip, and through the controller's result count.

Not checked
-----------

One placement was drawn on each outline, and their slack differs by more
than a draw would move it, but a second seed was not tried. The clock tree,
detailed routing and the IR check were not run. The tile's abstract was
rewritten during these runs, so its port timing may have changed between
them. The floorplan check reports that the scan chain list does not match
its own length lines, which is a fault of the chain file's format and not
of the placement.

.. image:: top_place_83e9a20.png

.. image:: top_grt_83e9a20.png

The second picture shows global-route demand over capacity per 5.7 um bin,
horizontal layers above and vertical layers below, from dark (empty) to
green, yellow and red (over 100%).

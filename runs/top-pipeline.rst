Top: pipeline and placement structure
=====================================

The top's placement missed 680 ps by up to 3,054 ps with 8,939 failing
endpoints. Three paths were structural. The unload gathered 19 words of 128
bits into the port strip in one cycle. The controller's addresses reached 19
bank pairs in the cycle that also decoded them. The tile results and the load
data met in one register stage up to 500 um from either source. The tile's
outputs are weak drivers (419 ps into 42 fF), so a long wire behind a tile
pin costs most of the period.

RTL fix
-------

Commit e34b11e adds a request register in every bank pair (A1), a result
register for each tile output (W0) ahead of the strip transport (W1), and a
copy of the input select phase for every tile and direction. The unload
gathers its words through five group registers along the bank rows, then one
gather register in the port strip. The timestep grows from 531 to 532 cycles
in the bench. The unload round trip stays at nine cycles, so the FIFO depth
stays at nine. The top has 15,788 registers after synthesis, up from 13,670,
so the 16 core chains hold about 970 each, under the limit of 1,000 and above
the flow's aim of 900.

Placement
---------

All figures below come from the router's own timer in the ``flow`` mode, as
the place stage reports them, on an outline 389.9 um high with ten bank
columns. None has been timed by ``make check-flow-lbm_top`` yet.

A first run kept each pair's logic in its channel and the transport
registers in regions that covered the whole strip. It reached -2,587 ps.
The worst paths crossed the strip through ``INVx1`` and ``INVx2`` cells
driving up to 82 fF. A region admits no cell outside its group, so the
repeaters of the long wires had no room in the strip.

The second run keeps only the registers at the tiles' pins in regions, in
boxes 30 by 14 um at the top of the channel beside each tile's west and
east edge. The rest of the strip is left to the repeaters.

::

  u_feeder.write_data[437]$_DFF_P_/D  618.30 1222.46 -604.16 (VIOLATED)
     1   39.8  191.3   76.2  357.1 ^ rebuffer12990/Y (INVx2_ASAP7_75t_SL)
     1   61.8  289.6  275.8  632.9 v rebuffer12985/Y (INVx2_ASAP7_75t_SL)
     1   12.2  272.2  431.3 1064.2 ^ rebuffer49892/Y (INVx3_ASAP7_75t_SL)

=============================== ============ ============ ============
Figure                          Old RTL      Strip        Edge
                                                          regions
=============================== ============ ============ ============
WNS (ps)                        -3,054       -2,587       -604
TNS (ps)                        not read     -3,758,687   -1,306,193
Worst hold (ps)                 not read     +25.6        +23.7
=============================== ============ ============ ============

The tile pins no longer fail. The worst paths now run from the W0 registers
of the east tiles to the W1 registers of the west columns, about 450 um
along the strip. The repair left two undersized inverters on each of them.
The fix that follows is a region of their own for the W1 registers in the
upper half of the strip under each column, with room left for repeaters, or
one more transport stage. The timestep can take seven more cycles.

Not checked
-----------

Clock tree, global route and routing were not run, so there is no overflow
figure. The OpenROAD timing of the placed DEF, the early sign-off run and the
floorplan check were not run on these placements.

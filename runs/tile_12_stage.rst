Tile: twelve-stage RTL through global route
===========================================

The committed tile RTL (twelve stages) was taken from synthesis through global
routing with the full flow: scan flops, the clock gate, 5% OCV, 20 ps setup
uncertainty and the port budgets of the tile's SDC. It meets 680 ps at every
stage, and it is the source of the tile's abstract.

.. image:: tile_grt_69f8469.png

Synthesis gave 53,284 cells, of which 9,395 are registers, in 7,708 um2
(8,393 um2 with every flop counted as its scan twin). The floorplan puts that
at 66% of a 79.218 x 160.650 um core, in a die of 81.378 x 162.810 um. The 11
chains hold 854 or 855 flops each.

::

  floorplan: cells 8393.0 um2, core 79.218 x 160.650 um (595 rows of 1467 sites),
             die 81.378 x 162.810 um, utilization 65.9%
  [INFO CTS-0010]  Clock net "clk" has 9395 sinks.
  [INFO CTS-0018]     Created 232 clock buffers.
   247.02 source latency u_delay.stage[1917]$_DFF_P_/CLK ^
  -201.44 target latency u_moments.t3[13]$_DFF_P_/CLK ^
  [INFO RSZ-0032] Inserted 1220 hold buffers.

============================ ========== ========== ==========
Figure                       place      cts        grt
============================ ========== ========== ==========
WNS, OpenROAD, func          +17.8 ps   +7.3 ps    +4.3 ps
Hold, OpenROAD, func, SS     +15.7 ps   +18.3 ps   +20.5 ps
WNS, router, flow, SS        +17.7 ps   +8.5 ps    +5.1 ps
Hold, router, flow, SS + FF  +15.7 ps   +5.0 ps    +6.9 ps
Cell area                    8,723 um2  8,941 um2  8,974 um2
Utilization                  69%        70%        71%
============================ ========== ========== ==========

After global routing the cells are 48% RVT, 35% LVT and 17% SLVT, taps
included. The global route had no overflow. The early sign-off run on the
placed DEF passed lock, placement (taps), exceptions and constrained. Its sdc
check failed only because the tile's sign-off configuration gives no
``[[timing.port]]`` entries yet. With the budgets of the SDC entered in a
scratch copy of the configuration, the functional mode passed and the shift
mode still lacked its entries (3.0 ns for data, 2.0 ns for the gate inputs).

Not checked: detailed routing, DRC, extracted parasitics and the sign-off
timing run. The hold figures at FF come from the router's timer alone.

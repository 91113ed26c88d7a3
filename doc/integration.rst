Baskunchak-LBM integration notes
================================

The subsystem is integrated as one hard block, ``lbm_top``, which contains
four instances (``N_TILES``) of the hardened tile ``lbm_tile`` and 38
``fakeram_256x128`` macros. The chip carries 16 such blocks. The block is
L-shaped, with all its pins on the west edge, and it takes its supply from a
bump array on M9. Figures marked as estimates have not yet been measured on
a routed layout.

Clocks and resets
-----------------

========= ============ ============== ===========================================
Port      Functional   Scan shift     Notes
========= ============ ============== ===========================================
clk       680 ps       5.0 ns         core clock, drives the SRAMs and the tiles
pclk      10 ns        5.0 ns         APB clock, asynchronous to ``clk``
rst_n     40 ns low    40 ns low      core reset, active low, asynchronous
presetn   40 ns low    40 ns low      APB reset, active low, asynchronous
========= ============ ============== ===========================================

The block synchronizes each reset in its own domain. The resets may be
asserted and released in any order and at any time, and either may be
asserted alone. The chip must hold each one low for at least the minimum
length given, which is about 59 ``clk`` periods for ``rst_n``. The effect of each
reset is given in the interface document, section Resets.

The block has no clock divider, PLL or generated clock. The tiles gate their
own clocks inside their macros.

Port timing
-----------

Budgets are given as input and output delay relative to the clock at the
block's pin. The stream engine on the chip is placed next to the west edge.

=================== ========= ============ ============ ========================
Ports               Clock     Input delay  Output delay Margin in the block
=================== ========= ============ ============ ========================
``s_axis_*``        clk       272 ps       272 ps       388 ps, less setup
``m_axis_*``        clk       272 ps       272 ps       388 ps, less setup
``apb_*``           pclk      4.5 ns       4.5 ns       5.5 ns
=================== ========= ============ ============ ========================

The margin in the block is the period less the budget and the 20 ps setup
uncertainty. The budgets assume that the chip's clock reaches the stream
engine's registers and the block's ``clk`` pin at the same time, and the
same for ``pclk`` and the APB master. The block's port registers sit next to
their pins. Timing in the block is signed off at SS (0.63 V, 100 C) for setup
and at SS and FF for hold, with 5% OCV. ``scan_en`` is static in each mode.
In the shift mode the scan ports take the stream ports' share of the period
(272 / 680) as input and output delay, 2.0 ns of the 5.0 ns shift period.

Outline and pins
----------------

The outline is an L whose bounding box is twice as wide as tall. The
northeast corner, 35% of the width and half the height, is left out for the
chip's HBM PHY. The first estimate of the bounding box, made for eight tiles, is 780 by 390
um, with the notch beyond x = 507 um and y = 195 um. These figures are
estimates until the outline is fixed at RTL freeze, and the floorplan
document gives the fixed values.

Every signal, clock, reset and scan pin is on the west edge. No pin sits on
either edge of the notch, and the notch holds no cell, macro or wire of the
block. The block routes signals on M1 to M7 and power on M8 and M9, so the
chip can route nothing over it.

The tile measures 81.4 by 162.8 um in its first layout, which is not yet
final. It is an internal macro of the block, and the chip does not place it. Its views are handed off for the
block's own review.

Supply
------

The block has one supply pair, VDD and VSS, at 0.63 V (SS), 0.7 V (TT) and
0.77 V (FF). It is fed from bumps on M9 at the pitch given in the floorplan
document. The static IR drop is at most 3% of the supply, of which 2% is
spent at the top level and 1% inside each tile, counted with every SRAM at
3 mW while accessed. The chip's drop to the bumps is not part of this share.

The block draws its highest current during a run, when all 38 SRAMs are
accessed in every cycle (114 mW for the SRAMs alone). The total power has not
yet been measured.

Scan
----

============ ===== ==================================================
Port         Dir   Description
============ ===== ==================================================
scan_en      in    shift enable, 0 in functional mode
scan_in      in    ``11 N_TILES + 17`` chain inputs, 61 with four tiles
scan_out     out   chain outputs, in the same order
============ ===== ==================================================

=========== ============ =====================================
Mode        ``scan_en``  Clocks
=========== ============ =====================================
functional  0            ``clk`` 680 ps, ``pclk`` 10 ns
shift       1            both at 5.0 ns
=========== ============ =====================================

Each chain holds at most 1,000 flip-flops of one clock domain. The last chain
is clocked by ``pclk`` and all the others by ``clk``. The chain order is given
in the interface document, section Top ports. In shift mode the SRAMs are not
accessed and every tile clock gate is open.

Hand-off views
--------------

The Makefile builds these views from a clean checkout. None of them has been
built yet.

============ ================================ ===============================
View         Top (``lbm_top``)                Tile (``lbm_tile``)
============ ================================ ===============================
LEF          abstract with the L outline      abstract
GDS          merged, with the tiles           merged
Liberty      SS, TT and FF                    SS, TT and FF
netlist      routed, with the tiles and       routed
             SRAMs as instances
SPEF         routed                           routed
SDC          functional and shift modes       functional and shift modes
============ ================================ ===============================

The kit provides the SRAM macros as abstracts, with a LEF and a typical
timing view only. The block's GDS therefore holds no layout inside the SRAMs,
and its Liberty at SS and FF rests on the typical view derated by 10%, so its
figures through the SRAMs are estimates.

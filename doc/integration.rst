Baskunchak-LBM integration notes
================================

The subsystem is integrated as one hard block, ``lbm_top``, which contains
four instances (``N_TILES``) of the hardened tile ``lbm_tile`` and 38
``fakeram_256x128`` macros. The chip carries 16 such blocks. The block is
L-shaped, with all its signal pins on the west edge, and it takes its supply
from a bump array on M9. Both levels are routed and their views are built
by ``make handoff``. Both levels are signed off (release 1.6); the open
items are listed with the project's status.

Outline and pins
----------------

The outline is an L with a bounding box of 739.80 x 369.90 um. The notch for
the chip's HBM PHY starts at x = 480.87 um and y = 184.95 um and holds no
cell, macro, pin or wire of the block. The block routes signals on M1 to M7
and power on M8 and M9, so the chip can route nothing over it. The floorplan
document gives the derivation (section Outline).

Every signal pin is on the west edge, on M4 or M6, in five groups. Within a
group the pins follow the dictionary order of their names from south to
north. The north edge, the east edge, the south edge and both notch edges
carry no pin.

=================== =====================================================
West edge y (um)    Pins
=================== =====================================================
4.00 to 109.95      ``scan_en``, ``scan_in[63:0]``, ``scan_out[63:0]``
112.95 to 181.95    ``s_axis_tdata[255:0]``, ``s_axis_tlast``,
                    ``s_axis_tready``, ``s_axis_tvalid``
182.95 to 186.95    ``clk``, ``rst_n``
187.95 to 256.95    ``m_axis_tdata[255:0]``, ``m_axis_tlast``,
                    ``m_axis_tready``, ``m_axis_tvalid``
259.95 to 365.90    ``apb_*``, ``pclk``, ``presetn``
=================== =====================================================

The clock and the core reset sit level with the transport strip, between the
two stream ports. The supply pins are the bumps described under Supply.

Tile macro
----------

The tile is an internal macro of the block, and the chip does not place it.
Its views are handed off for the block's own review. It measures 81.378 x
162.81 um, routes on M1 to M6 and is obstructed on those layers, so that the
top routes M7 over it. Its supply pins are its M6 straps, 0.288 um wide,
with VDD and VSS alternating every 2.7 um.

===== ====== ==============================================================
Edge  Layer  Pins, in order
===== ====== ==============================================================
west  M4     ``f_in_valid``, then ``f_in[0]`` to ``f_in[303]``, south to
             north
east  M4     ``f_out_valid``, then ``f_out[0]`` to ``f_out[303]``, each
             level with the ``f_in`` bit of the same index
north M5     ``scan_in[0]`` to ``scan_in[10]``, ``coef[0]`` to
             ``coef[119]``, ``scan_en``, ``clk_en``, ``clk``, ``rst_n``,
             ``coef[120]`` to ``coef[239]``, ``scan_out[0]`` to
             ``scan_out[10]``, west to east
===== ====== ==============================================================

The pins of each edge are spread evenly between points 2 um from its
corners.

Supply
------

The block has one supply pair, VDD and VSS. It is timed at the corners of
the kit's libraries.

====== ======== ============ =================================
Corner Supply   Temperature  Use
====== ======== ============ =================================
SS     0.63 V   100 C        setup and hold at 680 ps
TT     0.70 V   25 C         leakage and the tile's TT view
FF     0.77 V   0 C          hold
====== ======== ============ =================================

As an integration assumption the bumps stand 40 um apart in both
directions and alternate between VDD and VSS like a checkerboard, with the
columns and rows centred on the core (the first column at x = 31.08 um, the
first row at y = 24.95 um). Each bump is a 24 um pad centred between a VDD
and a VSS M9 strap, drawn as a pin on each of the three straps of its own
supply under it, and the M8 and M9 mesh below has 2.0 um straps at a pitch
of 8 um. The static IR drop is at most
3% of the supply, of which 2% is spent at the top level and 1% inside each
tile, counted with every SRAM at 3 mW while accessed. The chip's drop to the
bumps is not part of this share.

The block draws its highest current during a run, when all 38 SRAMs are
accessed in every cycle (114 mW for the SRAMs alone). The sign-off power
check of release 1.6 (release_1_6_signoff, on the recovered layouts) puts
the block at 0.58 W (580.5 mW) in the testbench's sustained workload, with
each tile at 57.7 mW. The SRAMs' share is an estimate, since their model is
typical only. The top's static drop in that run is 1.41% on VDD and 1.49% on
VSS, within its 2% share, and the tile's own drop is 0.54% on VDD and 0.52%
on VSS, within its 1%.

Clocks
------

========= ============ ============== ==========================================
Port      Functional   Scan shift     Notes
========= ============ ============== ==========================================
clk       680 ps       5.0 ns         core clock, drives the SRAMs and the tiles
pclk      10 ns        5.0 ns         APB clock, asynchronous to ``clk``
========= ============ ============== ==========================================

Either clock may run slower than its functional period within the rule of
the interface document (Baskunchak-LBM interface, section Top ports). The
clock uncertainty is 20 ps for setup and 8 ps for hold on both clocks in
every mode. The block has no clock divider, PLL or generated clock. Each tile
gates its own clock at the root of its tree, inside its macro.

The top's ``clk`` tree reaches its flip-flops at 429.0 to 471.6 ps at SS
(mean 448.5 ps; 261.4 to 293.6 ps, mean 274.4 ps, at FF) and its ``pclk``
tree at 123.7 to 129.7 ps at SS (mean 125.7 ps; 76.0 to 82.6 ps, mean 78.5
ps, at FF), on the recovered layout of release 1.6 (run
release_1_6_signoff, ``make clock-tree-lbm_top``). The port registers of
``clk`` lie 10.8 ps before to 5.5 ps after the mean at SS, and those of
``pclk`` 2.0 ps before to 3.9 ps after it. Every SRAM clock pin is 17.5 to
95.2 ps ahead of the mean flip-flop at SS and 4.0 to 59.9 ps at FF, and the
worst pin of the tree has 72.4 ps of slew. One upper tree net is split
between its driver, a BUFx24, and a BUFx24 copy, each driving two of its
four loads, and both halves carry a 0.16 um rule on M6; the rest of the tree
keeps the builder's buffers and rule. All of it lies inside the block, whose
layers up to M7 the chip does not route over. The tile's insertion delay,
from its ``clk`` pin to its registers for a rising edge, is read from its
Liberty views (``max_clock_tree_path`` and ``min_clock_tree_path``, written
by ``make handoff`` in release 1.6's build of commit 147dc80). It counts no
driver of the pin.

====== =========================== ===========================
Corner 20 ps slew at ``clk``       80 ps slew at ``clk``
       (early, late)               (early, late)
====== =========================== ===========================
SS     191.6 ps, 220.3 ps          201.6 ps, 230.4 ps
TT     142.7 ps, 164.3 ps          149.5 ps, 171.1 ps
FF     113.9 ps, 133.2 ps          118.6 ps, 137.9 ps
====== =========================== ===========================

Resets
------

========= ======================= ============================================
Port      Minimum low time        Notes
========= ======================= ============================================
rst_n     40 ns or 4 ``pclk``     core reset, active low, asynchronous
          periods, whichever is
          longer
presetn   40 ns or 4 ``pclk``     APB reset, active low, asynchronous
          periods, whichever is
          longer
========= ======================= ============================================

The block synchronizes each reset in its own domain with two flip-flops. The
resets may be asserted and released in any order and at any time, and
either may be asserted alone. The same minimum holds in the shift mode,
whose 5.0 ns clocks give more edges in 40 ns than the functional ``pclk``.
The effect of each reset is given in the interface document, section
Resets. The constraints bound each reset pin to its first synchronizer
stage to one core period and check no hold there.

Port timing
-----------

Budgets are input and output delays against the mean arrival of the
clock at the block's own registers, which each SDC names as the reference
pin of its port delays. The chip's clock must therefore reach the stream
engine's registers at the same time as the block's registers, and the same
holds for ``pclk`` and the APB master. The minimum input and output delays
are 0 ps. The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every
input and that every output drives 5 fF, as in the locked limits.

====================== ========= ============== ============ =====================
Ports                  Clock     Functional     Shift        Margin in the block,
                                 in and out     in and out   functional
====================== ========= ============== ============ =====================
``s_axis_*``           clk       272 ps         2.0 ns       388 ps, less setup
``m_axis_*``           clk       272 ps         2.0 ns       388 ps, less setup
``apb_*``              pclk      4.5 ns         2.0 ns       5.48 ns, less setup
scan, ``clk`` chains   clk       5.0 ns bound   2.0 ns
scan, ``pclk`` chain   pclk      5.0 ns bound   2.0 ns
====================== ========= ============== ============ =====================

The margin in the block is the period less the budget and the 20 ps setup
uncertainty. The stream engine on the chip is placed next to the west edge,
and the block's port registers sit next to their pins. In the shift mode
every port takes the stream ports' share of the period (272 / 680), 2.0 ns of
5.0 ns. The ``clk`` chains use ``scan_in[62:0]`` and ``scan_out[62:0]``,
with ``scan_en`` timed against ``clk``, and the ``pclk`` chain uses bit 63.
In the functional mode ``scan_en`` is held at 0, and the scan paths are only
bounded by the shift period. Timing is signed off at SS for setup and at SS
and FF for hold, with 5% OCV.

The tile's budgets are set from the top's floorplan. Its data ports
(``f_in*``, ``f_out*``, ``coef*``, ``scan_in*``, ``scan_out*``) take 408 ps
of the 680 ps period outside the tile, and ``clk_en``, ``rst_n`` and
``scan_en`` take 272 ps, because they reach the clock gate at the root of its
tree.

Scan
----

============ ===== ==================================================
Port         Dir   Description
============ ===== ==================================================
scan_en      in    shift enable, 0 in the functional mode
scan_in      in    ``11 N_TILES + 20`` chain inputs, 64 with four tiles
scan_out     out   chain outputs, in the same order
============ ===== ==================================================

=========== ============ =====================================
Mode        ``scan_en``  Clocks
=========== ============ =====================================
functional  0            ``clk`` 680 ps, ``pclk`` 10 ns
shift       1            both at 5.0 ns
=========== ============ =====================================

Chains 0 to 43 are the tiles' own, 11 for each tile, and chain ``11 t + n``
is chain ``n`` of tile ``t``. Chains 44 to 62 hold the top's ``clk``
registers, and chain 63 holds its ``pclk`` registers. Each chain holds at
most 1,000 flip-flops of one clock domain (the tile's chains hold 854 and 855
in release 1.6's build). The chains are stitched in the layout, so
only the final netlist shifts, and the RTL ties every ``scan_out`` bit low.
In the shift mode the SRAMs are not accessed and every tile clock gate is
open.

SRAM model
----------

The kit provides ``fakeram_256x128`` as an abstract with a LEF and a single
typical timing view (0.7 V, 25 C), and with no layout. The same view is used
at every corner with a derate of 10% in place of 5%, so every figure on a
path through an SRAM is an estimate. The block's GDS holds each SRAM as a
black box with its LEF pins, and the testbench uses the behavioural model
``tb/models/fakeram_256x128.v``.

What the chip provides
----------------------

- ``clk`` at 680 ps and ``pclk`` at 10 ns, or slower as section Clocks
  allows, asynchronous, and both at 5.0 ns in the shift mode, balanced to the
  block's mean register arrival as above.
- Each reset low for at least its minimum, asserted at any time.
- ``scan_en`` held at 0 outside the shift mode.
- The stream engine next to the west edge, and an APB master, within the
  port budgets.
- VDD and VSS through bumps on the block's M9 pins at the assumed pitch, and
  no routing over the block or in the notch.
- The real SRAM macros' layout and timing views in place of the kit's
  abstracts.

Hand-off views
--------------

``make handoff`` builds every level it needs from a clean checkout and
collects the views into ``build/handoff``. It stops with a message, before
building anything, while a level does not end at the route stage, and it
fails on a missing or empty view. ``make handoff-lbm_tile`` and ``make
handoff-lbm_top`` collect one level without the manifest.

=========================== ================================================
File                        Contents
=========================== ================================================
``lbm_tile.lef``            tile abstract, pins and obstructions on M1 to M6
``lbm_tile.gds``            tile layout with the cells' layouts merged
``lbm_tile_<corner>.lib``   tile timing views at SS, TT and FF, with the
                            clock insertion delay as clock tree paths
``lbm_top.gds``             top layout with the tiles' layouts merged and
                            the SRAMs as black boxes
``lbm_top_synth.v``         synthesized netlist, before scan insertion
``lbm_top_final.v``         netlist of the routed layout
``lbm_top.spef``            parasitics extracted from the routed layout
``lbm_top_<mode>.sdc``      constraints of the modes ``func`` and ``shift``
``MANIFEST.txt``            commit, then each file with its size and sha256
=========================== ================================================

Both netlists hold the tiles and the SRAMs as instances of undefined
modules, and neither has supply connections. The final netlist leaves out
the physical cells (``TAPCELL*``, ``FILLER*`` and ``DECAP*``), which carry no
logic. The platform's extraction rules hold one process corner, so one SPEF
is written, and it serves the SS, TT and FF timing corners. The SDC of each
mode is written by the timer from ``constraints/lbm_top.sdc`` with that mode
selected, on the routed layout and its SPEF. Its port delays therefore name
the reference pin found on that tree, and it needs none of the project's
Tcl. On the routed tile and on the placed top, SDCs written in this way gave
the same slack, endpoints and port paths as the source SDC in both modes.

The tile's GDS and abstract are built by separate targets, so ``make
handoff`` refuses them when they come from different routed databases. Two
empty builds of commit 91ecaf6 at four threads gave the same bytes in every
tile view, so the manifest's sha256 identify the views of a commit.

The views are checked by the sign-off command as follows.

================ ======================== ======================================
View             Check                    Result
================ ======================== ======================================
tile LEF, .lib   ``rebuilt``, by ``make   4 of 4 items passed in release 1.6's
                 handoff-check``          build of commit 147dc80
tile LEF         ``lef``                  does not apply, because it is a check
                                          of the cell and analog kinds, and on
                                          ASAP7 it stops with "asap7 has no
                                          deck for drawn layouts"
tile LEF, .lib   ``macros`` of the top's  11 of 11 items passed in the top's
                 configuration            sign-off run of the same build
                                          (release_1_6_signoff), whose tile LEF has
                                          the same sha256 (1c60481a)
GDS              ``drc`` and ``lvs`` of   pass at both levels on the build's
                 each level's sign-off    GDS files, of which the hand-off
                                          holds copies; not run on the copies
top SDC          ``sdc``, ``constrained`` judged on the source SDC in the
                 and ``exceptions``       top's sign-off, not on the written
                                          one
================ ======================== ======================================

``make handoff-check`` writes the tile's LEF and its three Liberty views
again from its routed database into ``build/handoff_check`` and runs the
``rebuilt`` check on them against the handed-off files. At commit 147dc80,
from an empty build, ``make handoff`` built all eleven views, five of the
tile and six of the top, and the manifest lists their sha256.

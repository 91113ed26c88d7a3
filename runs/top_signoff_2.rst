Top: second whole sign-off run
==============================

The top after its ECO stage on the routed database, on the denser grid and
with every port buffer kept (layout as at commit 583d537), was streamed to
GDS and taken through every check with ``--record``.

::

  PASS  structure    7 of 7 items passed, 68 s
  PASS  crossings    8 of 8 items passed, 180 s
  PASS  power        4 of 4 items passed, 817 s
          note: each lbm_tile counts with the 58.48 mW of its own run
  FAIL  electrical   11 of 13 items passed, 919 s
          fail slew/func/SS: 1 pins over; worst remap50753/A 0.3289 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst remap50753/A 0.3289 ns (at most 0.32)
  FAIL  slack        35 of 36 items passed, 925 s
          fail setup/func/SS: -0.017693 ns (at least 0), g_pair[18].u_pair.read_data[67]$_DFF_P_/QN to u_feeder.tile_input[291]$_DFF_P_/D; 28 of 39052 endpoints miss, by 0.1767 ns in all
  PASS  clocks       16 of 16 items passed, 1652 s
  FAIL  ir           0 of 2 items passed, 1878 s
          fail drop/VDD: 2.1163 % (at most 2), 14.8 mV at clkbuf_leaf_10_clk (243.648, 283.23)
          fail drop/VSS: 2.6956 % (at most 2), 18.9 mV at clkbuf_leaf_33_clk (397.818, 368.82)

  PASS  mutants      2 of 2 items passed, 3306 s
  PASS  drc          3 of 3 items passed, 6299 s
          note: the deck ran on 548 of the die's 2738 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL lbm_top (not signed off): 26 passed; failed: ir, slack, electrical

Lock, size, design, placement, grid, bench, rtl, macros, coverage, equiv,
parasitics, corners, lvs, exceptions, constrained, sdc, routing and gatesim
passed as well. The run took 105 minutes, most of it in DRC, and recorded
its figures (hold +4.3 ps, 582 mW, timestep fill 20 cycles). Each failure is
listed in ``signoff/pending``.

================= ================== ================== ==================
Check             First run          This run           Limit
================= ================== ================== ==================
setup, func, SS   -16.0 ps, 38 ends  -17.7 ps, 28 ends  0
IR drop, VDD      9.02%              2.12%              2%
IR drop, VSS      12.26%             2.70%              2%
slew              pass               one pin, 328.9 ps  320 ps
port buffers      two ports bare     pass               every port
structure         fail               pass
crossings         fail               pass
================= ================== ================== ==================

Diagnosis
---------

The denser grid cut the drop to about a fifth. What is left lies at clock
leaf buffers over the bank band, near the core's north edge, where the
bumps of the top row stand 20 um from the edge and the pair channels hold
the densest logic of the top.

The grid's straps below M8 took tracks from the signals. Detailed routing
read -67.6 ps where the sparser grid had read -10.4 ps, and the ECO stage
recovered it to +0.3 ps in the router's timer and -2.4 ps in the flow
check. Sign-off, and flat timing on the same layout, read the worst path
at -17.7 ps, from the 19th pair's select register east of the tiles to an
R1 register of tile 0, across the whole tile row. An ECO with a setup margin of 10 ps ended at
-25.3 ps, worse than without it, and was not kept.

The slew miss is one input of a cell that the ECO stage's repair rebuilt.

Two further tries on the ECO stage's layout were not kept. A second pass of
the same repair changed nothing, since its own timer reads the layout as
met (+0.3 ps). With the layout tool's sign-off aim set, the repair read the
layout at -938 ps and undid its first round, so that aim's default factors
do not serve this design as they stand.

Next fixes
----------

The transport from the 19th pair, which stands east of the tile row, is the
longest R0 to R1 hop; a register stage there or the pair's select register
beside the strip shortens it. The remaining drop asks for bumps or straps
near the north edge over the pair channels. The slew miss goes with the
next ECO round.

Release 1.1: make signoff from an empty build, and the release bars
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 346e5c5 in a fresh
clone whose build folder was empty, so that it rebuilt both levels from the
committed files before signing them off, at eight threads. The tile's
layout came out as in release 1.0, with the same recorded figures. The top
reproduced the layout of the fifth clock plan attempt (``top_clock_plan``)
exactly, stage by stage: clock tree +2.01 ps, global route -406.0 ps, the
route stage's clock nets rerouted for slew (the root net at 94.1 ps and
``clknet_8_14__f_clk`` at 82.1 ps), and the ECO stage's second pass ending
at +9.18 ps under its aim.

.. image:: top_recover_d86c946.png
   :width: 600

The routed and recovered top (739.8 x 369.9 um): the tiles along the south
edge, the bank pairs in the north band, the port strip on the west edge.

The sign-off command
--------------------

The tile gave SIGNOFF PASS (26 checks). The top passed 27 checks and failed
one item of ``ir``::

    PASS  slack        36 of 36 items passed, 451 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  clocks       16 of 16 items passed, 973 s
    FAIL  ir           2 of 3 items passed, 1065 s
            fail pending/drop/*: nothing fails under the pending row lbm_top:ir:drop/*: remove the row
    PASS  drc          3 of 3 items passed, 3260 s
    SIGNOFF FAIL lbm_top (not signed off): 27 passed; failed: ir

Both supplies met the 2% share, so the pending row that release 1.0 kept
for the drop stood over nothing, and the command fails such a row. It was
removed at commit 7b0e2d4, which changes no input of any stage.
``signoff run --release`` then ran on the same build at that commit:

==================== ============================= =============================
Level                ``make signoff``              ``signoff run --release``
                     (346e5c5)                     (7b0e2d4)
==================== ============================= =============================
lbm_tile             SIGNOFF PASS, 26 checks       SIGNOFF PASS, 27 checks
lbm_top              SIGNOFF FAIL, 27 checks pass, SIGNOFF PASS, 29 checks
                     the stale ``ir`` pending row
==================== ============================= =============================

Figures
-------

======================= ======================== ========================
Figure                  Release 1.0 (2e9f139)    Release 1.1 (346e5c5)
======================= ======================== ========================
top setup, func/SS      +4.44 ps                 +5.09 ps
top hold, FF            +3.94 ps                 +10.02 ps
top IR drop, VDD        2.05% (14.4 mV)          1.84% (12.9 mV)
top IR drop, VSS        2.46% (17.2 mV)          1.74% (12.2 mV)
top power, workload     578.3 mW                 578.0 mW
top cell area           11,358 um2               11,659 um2
top wire length         2.353 m                  2.356 m
top clock skew, SS      62.2 ps                  43.2 ps
SRAM lead, SS           3 SRAMs up to 8.7 ps     12.4 to 106.2 ps
                        late
port registers          36.2 ps from the mean    17.7 ps from the mean
clock slew, worst pin   74.6 ps                  94.8 ps
Vt, top's own cells     7.2% SLVT, 86.4% RVT     7.9% SLVT, 86.1% RVT
tile setup, hold        +11.20 ps, +5.60 ps      +11.20 ps, +5.60 ps
======================= ======================== ========================

The project's own checks
------------------------

In the same ``make signoff``: scan shift passed through every chain (the
tile's 11 over 3,496 cycles, the top's 17 and the tiles' 44 over 4,002),
the four-state check passed on the RTL and the layout at both levels,
equivalence ended with exit 0 at both levels, the Vt report passed at both
levels, and flat timing passed (+3.92 ps setup at func/SS and +5.60 ps
hold at FF with the tiles flat, +5.09 ps and +10.02 ps with their views). The clock tree report passed the tile's 14 checks
and failed 2 of the top's 34, one pin's slew in each mode::

    clock tree: slew func SS clk: fail, 94.8 ps at clkbuf_leaf_7_clk/A, 40.3 ps at the sinks (limit 80 ps at every pin of the tree)
    clock tree: lbm_top fails 2 of 34 checks

``make signoff`` therefore ended with ``failed: signoff-lbm_top
clock-tree``, the first for the stale pending row. The clock tree miss and
its attempts stand in ``signoff/pending``.

The release run of the top ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lbm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` then built the eleven hand-off views from this build at
7b0e2d4, and ``make handoff-check`` rebuilt the tile's LEF and three
Liberty views equal to them (``rebuilt``, 4 of 4). The tile's LEF keeps its
sha256 (1c60481a), so its views are those of release 1.0.

The whole ``make signoff`` took 1 hour 50 minutes, 53 minutes of it the
top's DRC, with a CI run and the release runs beside it.

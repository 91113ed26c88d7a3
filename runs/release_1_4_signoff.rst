Release 1.4: make signoff from an empty build, and the release bars
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ced9530 in a fresh
clone whose build folder was empty, at eight threads, and rebuilt both
levels from the committed files before signing them off. It ended with
``make signoff: every step passed`` in 1 hour 37 minutes. The tile came out
as in release 1.3 (its RTL, scripts and views are unchanged). The top's
route stage repaired the clock tree's slew, and both of the ECO stage's
slew checks then found nothing to change (run ``top_clock_trunk``)::

    clock slew: round 1 clknet_8_7_0_clk 78.4 ps behind a weak buffer: split
    clock slew: round 1 clknet_9_16_0_clk 77.2 ps behind a weak buffer: split
    clock slew: round 1 clknet_9_30_0_clk 94.7 ps
    clock slew: round 2 clknet_7_5_0_clk 110.1 ps
    clock slew: round 2 clknet_9_30_0_clk 82.6 ps with the wide rule: split
    clock slew: 0 clock nets over 75.0 ps after the route stage's repair
    ...
    clock slew: 0 clock nets over 75.0 ps after 1 rounds, 0 nets with rule check markers
    worst slack max 27.00

The last line is the ECO stage's own reading after its second pass, which
now aims 5 ps beyond its reading of sign-off (run ``top_eco_margin``).

.. image:: top_recover_ced9530.png
   :width: 600

The routed and recovered top (739.8 x 369.9 um): the tiles along the south
edge, the bank pairs in the north band, the port strip on the west edge.

The sign-off command
--------------------

::

    SIGNOFF PASS lbm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 425 s
    PASS  clocks       16 of 16 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1231 s
    PASS  mutants      2 of 2 items passed, 1399 s
    PASS  drc          3 of 3 items passed, 3035 s
    SIGNOFF PASS lbm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run was in a clone outside the project's folder, so the ``lock`` check
did not apply there; ``signoff lock`` in the project passes. The mutant
check's draw left the four survivors of release 1.3 (27 of 30 caught over
all modules, 19 of 20 in control logic). The project's own tests of this
release catch two of them at their module's ports and show the other two
equivalent (Verification of the layout, section Mutant tests).

``signoff run --release`` then ran at each level on the same build:

==================== ============================= =============================
Level                ``make signoff``              ``signoff run --release``
==================== ============================= =============================
lbm_tile             SIGNOFF PASS, 26 checks       SIGNOFF PASS, 27 checks
lbm_top              SIGNOFF PASS, 28 checks       SIGNOFF PASS, 29 checks
==================== ============================= =============================

The release run of the top ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lbm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

======================= ======================== ========================
Figure                  Release 1.3 (74be47d)    Release 1.4 (ced9530)
======================= ======================== ========================
top setup, func/SS      +12.73 ps                +25.15 ps
top hold, FF            +9.47 ps                 +9.58 ps
top IR drop, VDD        1.71% (12.0 mV)          1.71% (12.0 mV)
top IR drop, VSS        1.60% (11.2 mV)          1.60% (11.2 mV)
top power, workload     578.6 mW                 578.6 mW
top cell area           11,864.8 um2             11,864.4 um2
top wire length         2.264 m                  2.264 m
timestep, testbench     533 cycles (fill 21)     533 cycles (fill 21)
scan chains, top        19 + 1, 879 or 880       19 + 1, 879 or 880
clock slew, worst pin   72.0 ps                  72.0 ps
top clock skew, SS      51.3 ps                  51.6 ps
insertion, SS           414.7 to 466.0 ps        414.7 to 466.3 ps
                        (mean 441.0)             (mean 441.0)
insertion, FF           259.6 to 287.7 ps        259.6 to 287.7 ps
                        (mean 272.6)             (mean 272.6)
SRAM lead, SS           21.4 to 46.0 ps          21.7 to 46.0 ps
SRAM lead, FF           8.3 to 29.8 ps           8.3 to 29.8 ps
port registers          12.1 ps from the mean    12.8 ps from the mean
clock nets changed in   5                        0
the ECO stage
Vt, top's own cells     4.7% SLVT, 90.5% RVT,    5.3% SLVT, 89.6% RVT,
                        57.7 uW at TT            64.6 uW at TT
Vt before recovery      15.7% SLVT, 76.5% RVT,   15.7% SLVT, 76.4% RVT,
                        151.6 uW                 152.4 uW
flat timing             +11.20 ps, +5.60 ps      +11.20 ps, +5.60 ps
tile setup, hold        +11.20 ps, +5.60 ps      +11.20 ps, +5.60 ps
======================= ======================== ========================

The top's worst endpoints at sign-off are the coefficient inputs of tile 3
(``u_controller.coefficients`` to ``g_tile[3].u_tile/coef``), at +25.15 to
+25.3 ps; every other class of runs/top_margin.rst is at +29.9 ps or more.
Flat timing's setup figure is the tile's own worst path (+11.20 ps). With
the tiles flat, the paths into them read +22.39 ps, 2.76 ps less than
through the tile's views, and the paths out of them +275.35 ps. Hold with
the tiles flat is +5.60 ps at FF, the tile's own worst, against +9.58 ps
through the views.

The static drop is drawn below (``scripts/ir_map.py`` on the run's voltage
files): VDD, then VSS.

.. image:: top_ir_vdd_ced9530.png
   :width: 600

.. image:: top_ir_vss_ced9530.png
   :width: 600

The project's own checks
------------------------

In the same ``make signoff``: scan shift passed through every chain (the
tile's 11 over 3,496 cycles, the top's 20 and the tiles' 44 over 3,649),
the four-state check passed on the RTL and the layout at both levels,
equivalence ended with exit 0 at both levels, the directed tests passed
(the late core resets at four tiles, every top run and the late resets at
eight tiles, the two mutant tests and the Booth term's equivalence), the
Vt report passed at both levels, the clock tree report passed the tile's
14 checks and the top's 34, utilization passed, and flat timing passed::

    lbm_top: scan shift passed, 20 chains of this level and 44 tile chains over 3649 cycles, 0 failures
    reset-late: pass
    eight tiles, workload: BENCH PASS FIGURE timestep_cycles 277
    mutant-tests: booth_equivalence pass
    clock tree: lbm_top passes 34 checks
    vt: pass, SLVT 5.30% (at most 28%), RVT 89.60% (at least 35%)
    flat timing: pass
    make signoff: every step passed

``make handoff`` then built the eleven hand-off views from this build, and
``make handoff-check`` rebuilt the tile's LEF and three Liberty views equal
to them (``rebuilt``, 4 of 4). The tile's LEF keeps its sha256 (1c60481a),
so its views are those of releases 1.0 to 1.3.

A fresh-clone CI at commit ced9530 passed 18 of 18 steps in 35 minutes.

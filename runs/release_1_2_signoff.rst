Release 1.2: make signoff from an empty build, and the release bars
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit bda323a in a fresh
clone whose build folder was empty, at eight threads, and rebuilt both
levels from the committed files before signing them off. It ended with
``make signoff: every step passed``, in 1 hour 42 minutes with a CI run
and the tile's release run beside it. The tile's layout, views and recorded
figures came out as in release 1.1. The top reproduced the layout of
release 1.1 stage by stage up to the ECO stage's last repair (the same
DEF at the route stage), and then the kept slew repair of run
``top_clock_routing`` exactly (the same ECO and recovered DEF as that
run's trial at six threads)::

    clock slew: round 1 clknet_0_clk 75.7 ps
    clock slew: round 1 clknet_8_14__f_clk 94.4 ps
    clock slew: clkbuf_0_clk BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    clock slew: clkbuf_8_14__f_clk BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    clock slew: 0 clock nets over 75.0 ps after 2 rounds, 0 nets with rule check markers

.. image:: top_recover_bda323a.png
   :width: 600

The routed and recovered top (739.8 x 369.9 um): the tiles along the south
edge, the bank pairs in the north band, the port strip on the west edge.

The sign-off command
--------------------

::

    SIGNOFF PASS lbm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 381 s
    PASS  clocks       16 of 16 items passed, 814 s
    PASS  ir           2 of 2 items passed, 993 s
    PASS  routing      6 of 6 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 2706 s
    SIGNOFF PASS lbm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

An earlier ``make signoff`` at commit 35616b2, with the wide rule on M6
and M7, failed the top's ``routing`` check at one gap inside the upper net
(run ``top_clock_routing``); its other 27 checks and every project check
passed. ``signoff run --release`` then ran on the build of bda323a:

==================== ============================= =============================
Level                ``make signoff``              ``signoff run --release``
==================== ============================= =============================
lbm_tile             SIGNOFF PASS, 26 checks       SIGNOFF PASS, 27 checks
lbm_top              SIGNOFF PASS, 28 checks       SIGNOFF PASS, 29 checks
==================== ============================= =============================

Figures
-------

======================= ======================== ========================
Figure                  Release 1.1 (346e5c5)    Release 1.2 (bda323a)
======================= ======================== ========================
top setup, func/SS      +5.09 ps                 +5.13 ps
top hold, FF            +10.02 ps                +10.02 ps
top IR drop, VDD        1.84% (12.9 mV)          1.84% (12.9 mV)
top IR drop, VSS        1.74% (12.2 mV)          1.74% (12.2 mV)
top power, workload     578.0 mW                 578.0 mW
top cell area           11,658.8 um2             11,659.2 um2
top wire length         2.356 m                  2.356 m
clock slew, worst pin   94.8 ps                  75.2 ps
top clock skew, SS      43.2 ps                  43.2 ps
insertion, SS           440.9 to 484.1 ps        437.9 to 481.0 ps
                        (mean 460.0)             (mean 457.2)
insertion, FF, mean     285.6 ps                 281.8 ps
SRAM lead, SS           12.4 to 106.2 ps         12.7 to 106.7 ps
port registers          17.7 ps from the mean    18.1 ps from the mean
Vt, top's own cells     7.9% SLVT, 86.1% RVT,    8.5% SLVT, 85.2% RVT,
                        97.8 uW at TT            104.3 uW at TT
flat timing             +3.92 ps, +5.60 ps       +5.13 ps, +5.60 ps
tile setup, hold        +11.20 ps, +5.60 ps      +11.20 ps, +5.60 ps
======================= ======================== ========================

The static drop is drawn below (``scripts/ir_map.py`` on the run's voltage
files): VDD, then VSS.

.. image:: top_ir_vdd_bda323a.png
   :width: 600

.. image:: top_ir_vss_bda323a.png
   :width: 600

The project's own checks
------------------------

In the same ``make signoff``: scan shift passed through every chain (the
tile's 11 over 3,496 cycles, the top's 17 and the tiles' 44 over 4,002),
the four-state check passed on the RTL and the layout at both levels,
equivalence ended with exit 0 at both levels, the Vt report passed at both
levels, the clock tree report passed the tile's 14 checks and the top's 34,
utilization passed, and flat timing passed (+5.13 ps setup at func/SS and
+5.60 ps hold at FF with the tiles flat, +5.13 ps and +10.02 ps with their
views)::

    clock tree: slew func SS clk: pass, 75.2 ps at clkbuf_leaf_7_clk/A, 40.3 ps at the sinks (limit 80 ps at every pin of the tree)
    clock tree: lbm_top passes 34 checks
    flat timing: pass
    make signoff: every step passed

The release run of the top ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lbm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` then built the eleven hand-off views from this build, and
``make handoff-check`` rebuilt the tile's LEF and three Liberty views equal
to them (``rebuilt``, 4 of 4). The tile's LEF keeps its sha256 (1c60481a),
so its views are those of releases 1.0 and 1.1.

A fresh-clone CI at commit 20bd901, whose build inputs are those of
bda323a, passed 14 of 14 steps in 30 minutes beside this run.

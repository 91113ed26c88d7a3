Release 1.3: make signoff from an empty build, and the release bars
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 74be47d in a fresh
clone whose build folder was empty, at eight threads, and rebuilt both
levels from the committed files before signing them off. It ended with
``make signoff: every step passed`` in 1 hour 30 minutes, with a CI run
beside it for the first half hour. The tile came out as in release 1.2
(its RTL, scripts and views are unchanged). The top reproduced run F of
``top_transport_stage`` stage by stage, including the ECO stage's clock
slew repair ahead of its last timing repair::

    clock slew: round 1 clknet_8_7_0_clk 80.7 ps behind a weak buffer: split
    clock slew: round 1 clknet_9_16_0_clk 77.8 ps behind a weak buffer: split
    clock slew: round 1 clknet_9_30_0_clk 97.5 ps
    clock slew: clkbuf_9_30_0_clk BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    clock slew: round 2 clknet_7_5_0_clk 110.4 ps
    clock slew: round 2 clknet_9_30_0_clk 82.6 ps with the wide rule: split
    clock slew: clkbuf_7_5_0_clk BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    clock slew: 0 clock nets over 75.0 ps after 3 rounds, 0 nets with rule check markers

.. image:: top_recover_74be47d.png
   :width: 600

The routed and recovered top (739.8 x 369.9 um): the tiles along the south
edge, the bank pairs in the north band, the port strip on the west edge.

The sign-off command
--------------------

::

    SIGNOFF PASS lbm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 382 s
    PASS  clocks       16 of 16 items passed, 774 s
    PASS  ir           2 of 2 items passed, 918 s
    PASS  routing      6 of 6 items passed, 1284 s
    PASS  mutants      2 of 2 items passed, 1510 s
    PASS  drc          3 of 3 items passed, 2694 s
    SIGNOFF PASS lbm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run was in a clone outside the project's folder, so the ``lock`` check
did not apply there; ``signoff lock`` in the project passes. The mutant
check's draw left the four survivors of release 1.2 (a Booth digit term,
a tile clock gate's test enable, a pair's low-bank unload term and a pair's
buffer select), 27 of 30 and 16 of 17 caught.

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
Figure                  Release 1.2 (bda323a)    Release 1.3 (74be47d)
======================= ======================== ========================
top setup, func/SS      +5.13 ps                 +12.73 ps
top hold, FF            +10.02 ps                +9.47 ps
top IR drop, VDD        1.84% (12.9 mV)          1.71% (12.0 mV)
top IR drop, VSS        1.74% (12.2 mV)          1.60% (11.2 mV)
top power, workload     578.0 mW                 578.6 mW
top cell area           11,659.2 um2             11,864.8 um2
top wire length         2.356 m                  2.264 m
timestep, testbench     532 cycles (fill 20)     533 cycles (fill 21)
scan chains, top        16 + 1, 968 or 969       19 + 1, 879 or 880
clock slew, worst pin   75.2 ps                  72.0 ps
top clock skew, SS      43.2 ps                  51.3 ps
insertion, SS           437.9 to 481.0 ps        414.7 to 466.0 ps
                        (mean 457.2)             (mean 441.0)
insertion, FF           mean 281.8 ps            259.6 to 287.7 ps
                                                 (mean 272.6)
SRAM lead, SS           12.7 to 106.7 ps         21.4 to 46.0 ps
SRAM lead, FF           6.2 to 62.9 ps           8.3 to 29.8 ps
port registers          18.1 ps from the mean    12.1 ps from the mean
Vt, top's own cells     8.5% SLVT, 85.2% RVT,    4.7% SLVT, 90.5% RVT,
                        104.3 uW at TT           57.7 uW at TT
Vt before recovery      19.3% SLVT, 72.2% RVT,   15.7% SLVT, 76.5% RVT,
                        192.3 uW                 151.6 uW
flat timing             +5.13 ps, +5.60 ps       +11.20 ps, +5.60 ps
tile setup, hold        +11.20 ps, +5.60 ps      +11.20 ps, +5.60 ps
======================= ======================== ========================

Flat timing's setup figure is now the tile's own worst path (+11.20 ps),
which the tile's view reads 1.5 ps more kindly; the top's own worst is
+12.73 ps in both. The top's worst endpoints at sign-off are the load
port's beat counters (``u_stream_load.position`` and ``address``, from
``s_axis_tvalid``), then the W1 and coefficient classes.

The static drop is drawn below (``scripts/ir_map.py`` on the run's voltage
files): VDD, then VSS.

.. image:: top_ir_vdd_74be47d.png
   :width: 600

.. image:: top_ir_vss_74be47d.png
   :width: 600

The project's own checks
------------------------

In the same ``make signoff``: scan shift passed through every chain (the
tile's 11 over 3,496 cycles, the top's 20 and the tiles' 44 over 3,649),
the four-state check passed on the RTL and the layout at both levels,
equivalence ended with exit 0 at both levels, the Vt report passed at both
levels, the clock tree report passed the tile's 14 checks and the top's 34,
utilization passed, and flat timing passed (+11.20 ps setup at func/SS and
+5.60 ps hold at FF with the tiles flat, +12.73 ps and +9.47 ps with their
views)::

    lbm_top: scan shift passed, 20 chains of this level and 44 tile chains over 3649 cycles, 0 failures
    clock tree: sram clock pins func FF: pass, 38 of 38 SRAMs, 8.3 to 29.8 ps before the mean flop arrival
    clock tree: lbm_top passes 34 checks
    flat timing: pass
    make signoff: every step passed

``make handoff`` then built the eleven hand-off views from this build, and
``make handoff-check`` rebuilt the tile's LEF and three Liberty views equal
to them (``rebuilt``, 4 of 4). The tile's LEF keeps its sha256 (1c60481a),
so its views are those of releases 1.0 to 1.2. The top's views carry the
wider scan ports (``scan_in[63:0]``, ``scan_out[63:0]``).

A fresh-clone CI at commit 74be47d passed 14 of 14 steps in 28 minutes.

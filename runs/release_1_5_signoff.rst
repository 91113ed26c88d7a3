Release 1.5: make signoff from an empty build
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit ac7fd7a in a fresh
clone whose build folder was empty, at eight threads, and rebuilt both
levels from the committed files. The tile came out as in release 1.4 (its
RTL, scripts and settings are unchanged, and its record check passed 15 of
15 figures). The top was laid out again for the register file's held
command copy (run ``top_held_command``). The run ended with ``make signoff:
failed: clock-tree``, so release 1.5 is not signed off.

.. image:: top_recover_ac7fd7a.png
   :width: 600

The routed and recovered top (739.8 x 369.9 um): the tiles along the south
edge, the bank pairs in the north band, the port strip on the west edge.

The sign-off command
--------------------

::

    SIGNOFF PASS lbm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 576 s
    PASS  clocks       16 of 16 items passed, 1177 s
    PASS  ir           2 of 2 items passed, 1428 s
    PASS  mutants      2 of 2 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 3905 s
    SIGNOFF PASS lbm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The run was in a clone outside the project's folder, so the ``lock`` check
did not apply there; ``signoff lock`` in the project passes. The mutant
check caught 90% of its draw over all modules and 95% in control logic.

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

Its record check compared the run with the figures that the ``--record``
run had just written to ``runs/signoff.csv``; the tile's compared with
release 1.4's, which its run left unchanged. The sign-off command passes
at both levels with the release bars, but the project's clock tree report
does not, so the release is not signed off.

Figures
-------

======================= ======================== ========================
Figure                  Release 1.4 (ced9530)    Release 1.5 (ac7fd7a)
======================= ======================== ========================
top registers           17,005                   17,261
top synthesized cells   45,997                   46,775
top setup, func/SS      +25.15 ps                +21.08 ps
top hold, FF            +9.58 ps                 +8.17 ps
top IR drop, VDD        1.71% (12.0 mV)          1.84% (12.9 mV)
top IR drop, VSS        1.60% (11.2 mV)          1.95% (13.6 mV)
top power, workload     578.6 mW                 582.7 mW
top cell area           11,864.4 um2             12,195.6 um2
top wire length         2.264 m                  2.382 m
scan chains, top        19 + 1, 879 or 880       19 of 879 or 880, and
                                                 548 on ``pclk``
clock slew, worst pin   72.0 ps                  71.9 ps
top clock skew, SS      51.6 ps                  63.9 ps (fails 60 ps)
top clock skew, FF      not listed               30.5 ps
insertion, SS, mean     441.0 ps                 452.1 ps (latest 485.0)
SRAM lead, SS           21.7 to 46.0 ps          18.6 to 106.0 ps
SRAM lead, FF           8.3 to 29.8 ps           8.5 to 64.0 ps
port registers          12.8 ps from the mean    15.8 ps from the mean
Vt, top's own cells     5.3% SLVT, 89.6% RVT,    6.75% SLVT, 87.26% RVT,
                        64.6 uW at TT            92.3 uW at TT
flat timing             +11.20 ps, +5.60 ps      +11.20 ps, +5.60 ps
======================= ======================== ========================

Flat timing's setup figure is the tile's own worst path (+11.20 ps). With
the tiles flat, the paths into them read +21.58 ps, 0.50 ps more than
through the tile's views, and hold is +5.60 ps at FF, the tile's own worst,
against +8.17 ps through the views.

The release 1.4 register count is the synthesized count less the copy's
256 flip-flops. The top's worst setup endpoints at sign-off are tile 0's
and tile 3's coefficient pins, at +21.1 to +22.3 ps.

The clock skew
--------------

The project's clock tree report failed 2 of its 34 checks, the ``clk`` skew
at SS in the functional and the shift modes::

    clock tree: skew shift SS clk: fail, 63.9 ps over 16713 flops, 421.1 to 485.0 ps (limit 60 ps)
    clock tree: skew shift FF clk: pass, 30.5 ps over 16713 flops, 266.9 to 297.4 ps (limit 60 ps)
    clock tree: lbm_top fails 2 of 34 checks

The earliest flip-flops are the read data registers of the bank pairs
(203 below 425 ps, ``g_pair[18].u_pair.read_data`` first), and the latest
are the feeder's tile input registers (87 above 481 ps,
``u_feeder.tile_input[86]`` last). The tree builder's clock stage has no
bound on skew, and the builder spends skew on timing where nothing bounds
it. Release 1.4's placement left 51.6 ps, and the new placement 63.9 ps. The ECO stage
changed no clock net.

One attempt followed, in a copy of the project at commit ac7fd7a: the
top's clock tree built with the tree builder's own bound on skew at 40 ps,
the tile's unchanged. The builder reported 34.2 ps of skew and 25.6 ps that
routing might add, but the routed top read 67.6 ps at SS and 59.2 ps at FF
(391.6 to 459.3 ps at SS) and failed 4 of the report's 34 checks. Its
timing fell too: -383.7 ps at global route against -205.0, -26.6 ps after
routing against -7.0, and +5.0 ps setup and +1.9 ps hold at the recovery
stage's reading against +24.0 and +8.2. It was not adopted, and the
attempt was not committed.

The static drop is drawn below (``scripts/ir_map.py`` on the run's voltage
files): VDD, then VSS. The worst drop lies between the bank pairs in the
north band.

.. image:: top_ir_vdd_ac7fd7a.png
   :width: 600

.. image:: top_ir_vss_ac7fd7a.png
   :width: 600

The project's own checks
------------------------

In the same ``make signoff``: scan shift passed through every chain (the
tile's 11 over 3,496 cycles, the top's 20 and the tiles' 44 over 3,649),
the four-state check passed on the RTL and the layout at both levels,
equivalence ended with exit 0 at both levels, the directed tests passed
(the late core resets at four and eight tiles, the queued-command resets,
every top run at eight tiles, the two mutant tests and the Booth term's
equivalence), the pair exchange's equivalence passed, the Vt report passed
at both levels, utilization passed, and flat timing passed. The clock tree report
passed the tile's 14 checks and failed 2 of the top's 34::

    lbm_top: scan shift passed, 20 chains of this level and 44 tile chains over 3649 cycles, 0 failures
    reset-queued: 510 cases, 0 failed: queued start 0 of 255, queued unload 0 of 255
    eight tiles, workload: BENCH PASS FIGURE timestep_cycles 277
    clock tree: lbm_top fails 2 of 34 checks
    vt: pass, SLVT 6.75% (at most 28%), RVT 87.26% (at least 35%)
    flat timing: pass
    make signoff: failed: clock-tree

``make handoff`` was not run for this release.

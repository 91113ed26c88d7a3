Release 1.6: the top's clock skew and the channels' power straps
=================================================================

Release 1.6 is commit 147dc80. It adds two changes to the top's layout
flow to release 1.5 (commit ac7fd7a), whose sign-off failed the project's
clock tree report on the ``clk`` skew at SS (63.9 ps against the clock
plan's 60 ps; run ``release_1_5_signoff``): the ECO stage sizes clock tree
leaves toward a skew of 50 ps (commit 0f717f6), and the floorplan gives
each bank pair channel an M5 strap near each end whose rails lay far from
their supply's straps (commits b3fce96, f1c66f1 and 147dc80). The RTL, the
tile and the constraints are as in release 1.5.

.. image:: top_recover_147dc80.png
   :width: 600

The routed and recovered top of release 1.6 (739.8 x 369.9 um).

The runs
--------

Each run below was made in a fresh clone of the project at the commit
named, whose build folder was empty, at eight threads.

================ ========================================== =================================
Commit           Run                                        Result
================ ========================================== =================================
0f717f6          ``make signoff SIGNOFF_FLAGS=--record``    the tile passed (26 checks); the
                                                            top's IR item failed at 2.00%
                                                            on VDD and 2.12% on VSS, and the
                                                            run was stopped during the top's
                                                            DRC
b3fce96          the layout                                 stopped at global routing:
                                                            overflow between tiles 0 and 1
f1c66f1          the layout and the top's sign-off          the top's grid item failed:
                                                            unconnected M3 pads
147dc80          the layout, the sign-off command with      see below
                 ``--release`` at both levels and the
                 project's checks
================ ========================================== =================================

At commit 147dc80 the steps of ``make signoff`` were run one by one, with
``signoff run --release`` in place of the plain sign-off run: ``make
gds-lbm_tile``, the tile's release run, ``make gds-lbm_top``, the top's
release run, and each of the project's checks in the order ``make
signoff`` runs them, followed by ``make handoff`` and ``make
handoff-check``. Before the top's release run, ``signoff run --record
--only`` with the checks that give the top's figures (size, design,
structure, bench, placement, routing, parasitics, power, slack, corners,
electrical, exceptions, constrained, clocks and sdc) wrote them to
``runs/signoff.csv``, so that the release run's record check compares with
this layout. The tile's figures did not change.

A first attempt at these steps was stopped: a ``make picture-lbm_top``
with ``THREADS=4``, started beside it, changed the stamps' command text and
rebuilt both levels at four threads while the release run was reading
them. The build folder was emptied and every step above was run again; the
layout came out with the same DEF hashes as in that attempt's first build
(``8_recover.def`` of the tile 9980f9ce, of the top b01248a0).

The clock skew
--------------

On the layout of commit 0f717f6 (the release 1.5 placement, since the
commit changes only the ECO stage), the ECO stage's leaf sizing
(``flow/lbm_top/clock_skew.tcl``) read::

    clock skew: 16713 registers, 419.8 to 484.3 ps, mean 451.2, skew 64.5, band 426.2 to 476.2
    clock skew: round 1, 15 leaves
    clock skew: 16713 registers, 422.9 to 479.7 ps, mean 451.2, skew 56.8, band 426.2 to 476.2
    clock skew: round 2, 15 leaves
    clock skew: 16713 registers, 427.0 to 480.3 ps, mean 451.3, skew 53.3, band 426.3 to 476.3

Round 1 took eight BUFx12f leaves of the early branch (``clkbuf_10_56__f_clk``)
and three of another to BUFx8, and four BUFx8 leaves of the late column
(``clkbuf_11_16__f_clk``) to BUFx12f; round 2 took the early branch's
twelve leaves to BUFx4 and three more of the late column to BUFx12f. After
the last repair and the recovery, ``make clock-tree-lbm_top`` passed 34 of
34 checks with 54.3 ps at SS (427.8 to 482.1 ps) and 29.7 ps at FF, and
the sign-off command's slack check read +16.17 ps setup and +8.20 ps hold
(``--only slack,electrical``, in a copy of the project). A trial that gave
a leaf's parent the next size instead (a BUFx24 above the late column) made
the latest leaves later, 479.7 to 483.4 ps, and was not kept.

That layout's sign-off failed the IR item, as below, so the release took
the channel straps too. On the release layout the tree spread over 42.6 ps
at SS after routing, inside the band, and the stage changed no leaf::

    clock skew: 16713 registers, 427.6 to 470.2 ps, mean 447.3, skew 42.6, band 422.3 to 472.3

The static drop
---------------

The sign-off run at commit 0f717f6 read 2.00% (14.0 mV) on VDD and 2.12%
(14.9 mV) on VSS against the top's 2%, on the grid of release 1.5, whose
run read 1.84% and 1.95%. The total power (582.3 against 582.7 mW), the
grid's shapes and the bump pins were the same. The worst nodes lay at the
same places, the west ends of the rails in pair channels 4 (VDD, x = 242.9
um) and 5 (VSS, x = 294.1 um), 5.4 and 5.5 um from their supply's first
M5 strap. Along the worst VDD rail the drop matched release 1.5's east of
that strap and grew faster west of it: the rail's cells there drew 45.1 uW
against 40.6 uW, and one repair buffer at the rail's west end,
``rebuffer33482``, drew 8.0 uW against 2.2 uW. A few microwatts at such an
end moved the worst drop by 1.1 to 1.3 mV.

The floorplan now gives each channel end whose supply's nearest strap lies
more than 2 um from it one more M5 strap of that supply, midway between
two straps of the core grid, over the span of the channel's banks only
(``flow/lbm_top/pdn.tcl``; the floorplan document, section Power grid):
20 straps over the ten channels. Drawn over the whole core, as at commit
b3fce96, the straps crossed the channel between tiles 0 and 1, whose
nets run north on M5, and global routing overflowed there (996 nets over
1,024 tracks). Cut back without their stacks' M3 landing pads, as at
commit f1c66f1, they left those pads unconnected and the grid check
failed (PSM-0069); ``check_power_grid`` on the floorplan finds 1,800 such
shapes there and none at commit 147dc80.

On the release layout the drop is 1.41% (9.9 mV) on VDD and 1.49% (10.4
mV) on VSS, and its worst nodes are no longer in the pair channels but at
the tiles' supply pins (tile 3 on VDD, tile 0 on VSS), drawn below (``scripts/ir_map.py`` on the release run's voltage files):
VDD, then VSS.

.. image:: top_ir_vdd_147dc80.png
   :width: 600

.. image:: top_ir_vss_147dc80.png
   :width: 600

The sign-off command
--------------------

::

    SIGNOFF PASS lbm_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 582 s
    PASS  lvs          7 of 7 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 1529 s
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 4020 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lbm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The first line is the tile's release run, whose record check passed 15 of
15 figures as recorded for release 1.4; the others are the top's. The runs
were in a clone outside the project's folder, so the ``lock`` check did not
apply there; ``signoff lock`` in the project passes. The top's record check
compared the run with the figures that ``signoff run --record --only`` had
written to ``runs/signoff.csv`` on the same layout. The mutant check's
survivors are the four listed in the README, as in release 1.5.

Figures
-------

======================= ======================== ========================
Figure                  Release 1.5 (ac7fd7a)    Release 1.6 (147dc80)
======================= ======================== ========================
top registers           17,261                   17,261
top synthesized cells   46,775                   46,775
top setup, func/SS      +21.08 ps                +17.29 ps
top hold, FF            +8.17 ps                 +9.16 ps
top IR drop, VDD        1.84% (12.9 mV)          1.41% (9.9 mV)
top IR drop, VSS        1.95% (13.6 mV)          1.49% (10.4 mV)
top power, workload     582.7 mW                 580.5 mW
top cell area           12,195.6 um2             12,142.8 um2
top wire length         2.382 m                  2.321 m
clock slew, worst pin   71.9 ps                  72.4 ps
top clock skew, SS      63.9 ps (fails 60 ps)    42.6 ps
top clock skew, FF      30.5 ps                  32.2 ps
insertion, SS, mean     452.1 ps (latest 485.0)  448.5 ps (latest 471.6)
SRAM lead, SS           18.6 to 106.0 ps         17.5 to 95.2 ps
SRAM lead, FF           8.5 to 64.0 ps           4.0 to 59.9 ps
port registers          15.8 ps from the mean    10.8 ps from the mean
Vt, top's own cells     6.75% SLVT, 87.26% RVT,  4.53% SLVT, 90.10% RVT,
                        92.3 uW at TT            59.9 uW at TT
flat timing             +11.20 ps, +5.60 ps      +11.20 ps, +5.60 ps
======================= ======================== ========================

The setup, hold, power, area and wire length figures are those that
``signoff run --record --only`` wrote to ``runs/signoff.csv``; the release
run's record check compared its own with them. The clock figures come from
``make clock-tree-lbm_top`` (34 of 34 checks passed), the Vt figures from
``make vt-report-lbm_top``. The SRAMs' lead at FF, 4.0 ps at
``g_pair[15].u_pair.u_bank_b``, is the thinnest margin of the clock plan.


The project's own checks
------------------------

In the same build, each of the project's checks that ``make signoff`` runs
passed: scan shift through every chain (the tile's 11 over 3,496 cycles,
the top's 20 and the tiles' 44 over 3,649), the four-state check on the RTL
and the layout at both levels (300 and 904 samples, none unknown),
equivalence with exit 0 at both levels, the directed tests (the late core
resets, the queued-command resets with 510 cases and none failed, every top
run at eight tiles, the two mutant tests and the Booth term's
equivalence), the pair exchange's equivalence, the clock tree report (the
tile's 14 checks and the top's 34), utilization (65.95%), the Vt report at
both levels and flat timing::

    lbm_top: scan shift passed, 20 chains of this level and 44 tile chains over 3649 cycles, 0 failures
    reset-queued: 510 cases, 0 failed: queued start 0 of 255, queued unload 0 of 255
    eight tiles, workload: BENCH PASS FIGURE timestep_cycles 277
    clock tree: skew func SS clk: pass, 42.6 ps over 16713 flops, 429.0 to 471.6 ps (limit 60 ps)
    clock tree: lbm_top passes 34 checks
    vt: pass, SLVT 4.53% (at most 28%), RVT 90.10% (at least 35%)
    flat timing: pass

Flat timing's setup figure is the tile's own worst path (+11.20 ps). With
the tiles flat, the paths into them read +15.10 ps at SS, 2.19 ps less than
through the tile's views (+17.29 ps), and hold is +5.60 ps at FF, the
tile's own worst, against +9.16 ps through the views.

The disk filled during the first release run of the top, which stopped
with an error, and flat timing, ``make handoff`` and the sign-off
command's early run of the top, then running, failed on it too. The
release run, flat timing and the hand-off targets were run again on the
same build once space was freed; their results are those above.

``make handoff`` then collected the 11 hand-off views into
``build/handoff`` with their manifest, and ``make handoff-check`` wrote the
tile's LEF and its three Liberty views afresh from the routed tile and
found them equal to the handed-off ones (4 of 4 items of the sign-off
command's rebuilt check).


Both levels from an empty build: make and make signoff
======================================================

The build folder was a new, empty link under ``/var/cache`` on a new
machine. ``make all gds`` rebuilt both levels from the committed files at
commit d29a271, and ``make signoff SIGNOFF_FLAGS=--record`` then ran at
commit 2e9f139, whose changes since d29a271 touch no layout input (the flat
timing script, the Makefile's list of sign-off steps, documents). Both ran
at eight threads.

Rebuild
-------

``make all gds`` took 25 minutes for both levels, from synthesis to GDS,
the tile's views and the recovery stage included. The layouts are the same
as those of the earlier builds:

===================================== ========================== ==========================
Item                                  Earlier build              This build
===================================== ========================== ==========================
tile GDS, md5                         c04ceb0b...                c04ceb0b... (same bytes)
top, global route WNS                 -189.47 ps                 -189.5 ps
top, detailed route (6_route.def)     -67.58 ps                  -67.58 ps
top, recovery                         13,082 swaps kept          13,082 swaps kept, 18
                                                                 taken back for slew
===================================== ========================== ==========================

Sign-off
--------

``make signoff`` ran every step even after one had failed, and ended with
``make signoff: failed: clock-tree``. The figures went to
``runs/signoff.csv`` (``--record``); the tile's were the same as those
recorded by ``tile_signoff_3``.

Tile (14.5 minutes)::

    SIGNOFF PASS lbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top (53 minutes, most of it in DRC)::

    PASS  slack        36 of 36 items passed, 479 s
    PASS  electrical   13 of 13 items passed, 474 s
    PASS  clocks       16 of 16 items passed, 907 s
    PASS  lvs          7 of 7 items passed, 919 s
    OPEN  ir           0 of 2 items passed, 1116 s
            fail drop/VDD: 2.0527 % (at most 2), 14.4 mV at clkbuf_leaf_407_clk (305.208, 339.39)
            fail drop/VSS: 2.4609 % (at most 2), 17.2 mV at clkbuf_leaf_33_clk (397.818, 368.82)
    PASS  drc          3 of 3 items passed, 3182 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN lbm_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst items:

========================= =============================================================
Item                      Report
========================= =============================================================
setup/func/SS             0.004437 ns, ``u_feeder.result[691]`` to
                          ``u_feeder.write_data[739]``
hold/func/FF              0.003942 ns, ``u_feeder.tile_input[591]`` to
                          ``u_feeder.tile_input[592]`` (scan input)
setup/shift/SS            0.26197 ns
slew/func/SS              0 pins over; worst 0.2956 ns (at most 0.32)
port_skew/func/SS/clk     0.032613 ns (at most 0.034), ``u_stream_load.position[12]``
power total               578.3 mW on the workload test, mode func, TT
routing                   0 violations, 0 shorts, 0 of 82,371 nets open
goals                     timestep fill 20 cycles (at most 28); die area 273,650 um2
========================= =============================================================

The project's own checks:

========================== ======================================================
Step                       Result
========================== ======================================================
scan shift, tile           passed, 11 chains, 3,496 cycles, 0 failures
scan shift, top            passed, 17 chains of the top and 44 of the tiles,
                           4,002 cycles, 0 failures
four-state, both levels    passed on the RTL and the layout
equivalence, both levels   exit 0, equivalent (``scan_en`` held at 0)
clock tree, tile           passes 14 checks
clock tree, top            fails 8 of 34 checks: skew 62.2 ps, three SRAMs late
                           at SS (five at FF), ``position[12]`` +36.2 ps (listed
                           in ``signoff/pending``; runs/top_clock_plan.rst)
utilization, tile          pass, 65.95% against 66% +- 1
Vt, tile                   pass, 10.9% SLVT, 68.2% RVT, 75.3 uW at TT
Vt, top                    pass, 7.2% SLVT, 86.4% RVT, 81.5 uW at TT
flat timing, top           pass, +4.44 ps at func/SS flat and with views, hold
                           +3.94 ps at FF
========================== ======================================================

What is open
------------

The top is not signed off: static IR drop (2.05% and 2.46% against 2%),
and the project's clock plan fails three of its items. Both stand in
``signoff/pending`` with their attempts.

Release bars
------------

``signoff run --release`` on the same build, each level in a run of its
own::

    SIGNOFF PASS lbm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lbm_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check compared each level's figures with
``runs/signoff.csv`` (15 of 15 at the tile, 20 of 20 at the top). Under the
release bars the open IR item fails instead of standing open.

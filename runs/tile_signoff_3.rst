Tile: third whole sign-off run, on the recovered database
=========================================================

The tile was taken through the flow's new last stage, leakage recovery
(``8_recover``, layout inputs as at commit 00585f4): OpenROAD extracts the
routed wires as sign-off does, and the stage swaps cells to a higher
threshold voltage where setup and hold allow. Routing is untouched; the
routed database before the stage is bit for bit that of tile_signoff_2
(its DEF has the same hash). The recovered tile was streamed to GDS and
taken through every check with ``--record``. Its picture is
``tile_recover_fa27643.png`` (routing as in ``tile_route_097540c.png``). It ended in SIGNOFF PASS after
24 minutes at four threads.

::

  PASS  slack        30 of 30 items passed, 586 s
  PASS  power        3 of 3 items passed, 779 s
  PASS  ir           2 of 2 items passed, 1053 s
  PASS  drc          3 of 3 items passed, 1281 s
          note: the deck ran on 36 of the die's 153 windows; --seed draws others
  PASS  clocks       10 of 10 items passed, 1431 s
  SIGNOFF PASS lbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The stage swapped 16,507 of 29,713 candidates and took back one swap whose
path fell below its floor. It never swaps registers, clock cells or the
cones of the ports, so that the timing views keep every port arc.

================== ================ ================
Figure             tile_signoff_2   This run
================== ================ ================
setup slack, SS    +11.3 ps         +11.2 ps
hold slack, FF     +5.6 ps          +5.6 ps
power (workload)   58.48 mW         57.72 mW
IR drop            not recorded     0.54% (3.8 mV)
RVT cells          42.7%            68.2%
SLVT cells         16.1%            10.9%
leakage at TT      98.9 uW          75.3 uW
================== ================ ================

The Vt and leakage figures are those of ``make vt-report`` and ``make
recovery-report-lbm_tile`` on the stage's input and output DEF. The
report's view comparison passed at SS and FF (no port arc differs beyond
print rounding). Sign-off timing of the tile alone (the report's flat
timing, OpenSTA on OpenROAD's extraction) read setup at func/SS 11.32 ps
before and 11.20 ps after, hold unchanged at every corner and mode.

The 0.12 ps of setup lost at func/SS lies within the stage's policy: a pin
above the 10 ps setup margin may lose slack down to the margin, and the
stage's own timer, which reads the same SPEF with both corners loaded, saw
11.24 ps before and after. A margin above the tile's worst slack would keep
the figure to the hundredth; it was not rerun, because any change to the
tile's recovery stamps rebuilds the top from its floorplan.

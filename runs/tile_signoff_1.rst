Tile: first whole sign-off run
==============================

The routed tile was streamed to GDS and taken through every check of the
sign-off command. Every check of the design passed. The first run failed
only because the project had no recorded figures for the tile yet. A second
run with ``--record`` on the same layout wrote ``runs/signoff.csv`` with the
same figures and ended in SIGNOFF PASS after 13 minutes (23 for the first).

::

  PASS  drc          3 of 3 items passed, 857 s
          note: the deck ran on 36 of the die's 153 windows; --seed draws others
          note: 12322 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 156 s
  PASS  slack        30 of 30 items passed, 227 s
  PASS  clocks       10 of 10 items passed, 1396 s
  PASS  ir           2 of 2 items passed, 717 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lbm_tile: run once with --record, and commit it
  SIGNOFF FAIL lbm_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

and with ``--record``::

  SIGNOFF PASS lbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Scan chain ends
---------------

Before this run the four-state check failed on the routed netlist. Each of
the 11 chains ended on whichever flop came last in location order, mostly
delay-line and product registers without reset, so ``scan_out`` stayed
unknown in all 300 samples after reset. The stitch step now finds the
registers whose value is known after the shortest reset (``rst_n`` low for
one ``clk`` edge) by propagating the reset through the cells' Liberty
functions. At the tile it finds the 13 valid bits and four registers with a
constant input. Each chain ends on the one nearest its tail, and the rest of
the order by location is kept. The tile was rebuilt from the floorplan.

============================== ===================== =====================
Figure                         Before                After
============================== ===================== =====================
four-state, routed netlist     fail, ``scan_out``    pass, 300 samples,
                               unknown in 300        0 unknown
                               samples
chains                         11 of 854 and 855     11 of 854 and 855
scan shift                     pass                  pass
equivalence                    pass                  pass, 22 s
setup WNS, sign-off, func, SS  +10.9 ps              +10.3 ps
hold, sign-off, func, FF       +6.1 ps               +5.9 ps
router violations              0                     0
============================== ===================== =====================

GDS
---

The GDS was written from the routed database with the platform's layer map,
the cell GDS at all three threshold voltages, fillers and taps. It passed
the decks at the first attempt. The markers that the kit's deck reports all
lie in rule classes that stock blocks break as well:

============== ========
Rule           Markers
============== ========
V4.M5.AUX.2    4,040
M1.S.2         2,065
LIG.S.4-5      2,049
V2.M3.AUX.2    2,020
V5.M6.AUX.2    1,781
M4.S.5         303
M5.S.5         42
GATE.S.1       11
M4.S.3         6
M4.S.4         4
V0.S.1         1
============== ========

Figures
-------

Slack in this record and in its row of the table of runs is the sign-off
command's, on its own extraction. OpenROAD's flow check on the route
stage's SPEF gave +6.2 ps setup and +5.0 ps hold.

================== ====================
Figure             Value
================== ====================
latency            12 cycles
synthesized cells  53,284
registers          9,395
die                81.378 x 162.810 um
cell area          8,894.9 um2
utilization        70.4%
wire length        251,376 um
power (workload)   57.4 mW
static IR drop     0.66% (4.6 mV)
clock skew         8.9 ps
clock slew         28.2 ps
================== ====================

Not checked
-----------

The deck ran on 36 of the 153 windows of the die. The SRAMs and the top
were not part of this run. The figures rest on the kit's RC rules at every
corner.

Tile: leakage recovery trial
============================

The routed tile of tile_signoff_1 was taken through ``make
recover-lbm_tile`` at four threads. The stage swapped 14,029 cells to a lower
threshold voltage in 1 minute 48 seconds, and the whole target, with its
reports before and after, took 6 minutes 19 seconds. The tile's TT leakage
fell by 24% with no loss of setup or hold in any mode or corner, and its SS
and FF timing views kept every port arc.

::

  recover: kept by reason and flavor: {clock L 232} {port L 145} {port R 2480}
    {port SL 655} {register L 2079} {register R 6715} {register SL 602}
  recover: 14030 of 29167 candidates swapped
  recover: round 1, 1 paths below their floor, 1 swaps taken back
  vt: pass, SLVT 16.98% (at most 28%), RVT 43.93% (at least 35%)
  vt: pass, SLVT 10.85% (at most 28%), RVT 64.90% (at least 35%)
  views: pass, the port arcs are unchanged

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
RVT cells                       25,761 (43.9%) 38,059 (64.9%)
LVT cells                       22,925 (39.1%) 14,217 (24.2%)
SLVT cells                      9,955 (17.0%)  6,365 (10.9%)
Leakage at TT                   102.97 uW      78.66 uW
Setup WNS, func, SS             +10.27 ps      +10.28 ps
Hold, func, SS / FF             +16.54 ps /    +16.54 ps /
                                +5.94 ps       +5.94 ps
Setup WNS, shift, SS            +2,845.66 ps   +2,845.66 ps
Hold, shift, SS / FF            +65.85 ps /    +65.85 ps /
                                +29.58 ps      +29.58 ps
Setup WNS, stage timer, SS      +6.21 ps       +6.22 ps
Hold, stage timer, SS and FF    +6.24 ps       +6.24 ps
=============================== ============== ==============

TNS was 0 before and after in every mode and corner. The stage's own timer
works in the ``flow`` mode on the router's extraction, the others are
sign-off timing by OpenSTA on OpenROAD's extraction of the DEF.

Losses found on the way
-----------------------

The first version checked only a swapped cell's own pins and its drivers'
outputs, with registers free. Four trials showed what that missed.

- On the tile's global route the worst setup fell from +5.05 ps to
  +5.03 ps, on a path none of whose cells was swapped. The cause was the slew
  at the side inputs of its cells, whose drivers had been swapped. The stage
  now takes back, one at a time, the swaps on a path that falls below its
  floor and on the cells around it, and keeps a take-back only if the path
  gains. One swap taken back gave +5.15 ps.
- With 88 registers swapped, the FF view's scan enable setup arc moved by
  0.03 ps, because ``scan_en`` reaches every register's SE pin. Registers are
  now never swapped. The 602 SLVT registers that this keeps leak about 17 uW
  at TT.
- On the routed tile of tile_signoff_1, setup fell from +6.21 ps to +6.18 ps,
  and no take-back among the cells next to the path helped. The check now
  also reads the outputs of a swapped cell's loads, and the take-back reaches
  two nets away. The next run ended at +6.22 ps after one take-back.
- That run let the worst hold fall from +6.24 ps to +5.73 ps, still above the
  5 ps margin. A pin's floor is now never below the design's worst slack
  before recovery, so that neither worst figure can fall.

In the first and third trials the stage's final check stopped it
(``recover: timing lost (setup 6.18 against 6.21, ...)``) and no database was
written.

Checks seen to fail
-------------------

The Vt report run with limits of 10% SLVT and 50% RVT on the same DEF exited
with 1::

  vt: fail, SLVT 17.25% of cells, at most 10% allowed
  vt: fail, RVT 46.11% of cells, at least 50% required

The view comparison failed on a copy of the FF view with one scan enable
setup value raised by 0.05 ps
(``views: line 6323, pin scan_en, setup_rising clk, changed by 0.050``).

Not checked
-----------

The recovered database is not wired into the flow, so no GDS was written from
it and the sign-off command has not run on it. DRC and LVS were not run again,
since the swapped masters share their layouts apart from the threshold
layers. Equivalence was not checked again, since every swap keeps the cell's
function. Fill and decap cells keep their flavors and have no Liberty view,
so their leakage is not counted. The top has not been recovered, because it is
not routed.

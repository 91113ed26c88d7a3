Top: a setup margin for the ECO stage's last repair
===================================================

At release 1.3 the top met 680 ps at sign-off by +12.7 ps, short of the
+15 ps aimed at. The ECO stage's second pass repairs on its own extraction
with late data read 3% slower, as an aim at sign-off's reading, and it
stopped where that aim read zero. Its own worst slack was +10.2 ps, and
sign-off read +12.94 ps on the same layout, on 240 coefficient endpoints of
tile 3 within 20 ps. The leakage recovery stage after it lowers no endpoint
below the design's worst slack or its 18 ps margin, so the recovered top
showed every class of long path at 15 to 18.5 ps.

The second pass now aims at a setup slack of 5 ps beyond that reading
(``eco_setup_margin`` in the top's settings, 0 at the tile, which has no ECO
stage). Nothing else changed: the layout reproduced the route stage of
``top_clock_trunk`` exactly, and the ECO stage's first pass and its clock
slew checks found the same tree, with no clock net over 75 ps.

The figures below are from ``signoff run --only parasitics,slack`` on the
two builds, worst setup at func/SS and worst hold at func/FF; the class
figures are each class's worst endpoint (the classes of runs/top_margin.rst),
with the count of its endpoints under 20 ps.

================================ ==================== ====================
Figure                           no margin            5 ps margin
                                 (3796da0)            (7c4c3f5)
================================ ==================== ====================
ECO stage's own worst setup      +10.18 ps            +27.00 ps
sign-off setup                   +12.94 ps            +25.15 ps
sign-off hold, FF                +9.46 ps             +9.58 ps
coefficients to the tiles        +12.94 (240)         +25.15 (0)
tile results to W1               +17.94 (123)         +30.20 (0)
bank reads to R1                 +17.66 (187)         +29.89 (0)
WT registers                     +18.22 (20)          +30.23 (0)
unload gather                    +17.98 (39)          +30.20 (0)
load port                        +16.11 (6)           +31.30 (0)
design area, ECO stage           119,170 um2          119,169 um2
cells swapped by recovery        13,213 of 17,283     12,552 of 17,292
================================ ==================== ====================

The repair gained about 12 ps on every class, not only on the worst, and
the recovery stage then kept it: it swaps no cell where that would take the
design below its incoming worst slack, which is now +30.2 ps in its timer.
It therefore swapped 661 fewer cells to RVT. The release sign-off of this
layout (runs/release_1_4_signoff.rst) gives the rest:

================================ ==================== ====================
Figure                           release 1.3          release 1.4
                                 (74be47d)            (ced9530)
================================ ==================== ====================
sign-off setup, func/SS          +12.73 ps            +25.15 ps
sign-off hold, func/FF           +9.47 ps             +9.58 ps
clock skew SS, worst slew        51.3 ps, 72.0 ps     51.6 ps, 72.0 ps
insertion SS (mean), FF (mean)   441.0 ps, 272.6 ps   441.0 ps, 272.6 ps
IR drop VDD, VSS                 1.71%, 1.60%         1.71%, 1.60%
power at the workload            578.6 mW             578.6 mW
top's own cells, Vt and TT       4.7% SLVT, 90.5%     5.3% SLVT, 89.6%
leakage                          RVT, 57.7 uW         RVT, 64.6 uW
================================ ==================== ====================

The margin costs 6.9 uW of the top's own leakage at TT, about 0.14% of the
SRAMs' 4.9 mW.

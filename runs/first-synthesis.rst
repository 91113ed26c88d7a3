First synthesis and the tile count
==================================

The first synthesis of both levels, at SS with SLVT, LVT and RVT cells, kept
registers and same-polarity storage, counted the cells below. Each tile is
synthesized with its own constraints, and the top with the tile as a black
box and the 38 SRAMs from their Liberty view.

============================= ========= =========== ==============
Level                         Cells     Flip-flops  Cell area um2
============================= ========= =========== ==============
``lbm_tile``                  53,284    9,395       7,708
``lbm_top`` own, 8 tiles      44,253    14,889      not recorded
``lbm_top`` own, 4 tiles      40,317    13,670      5,366
============================= ========= =========== ==============

The top's area excludes the 38 SRAMs (53,370 um2). With eight tiles the
subsystem holds about 8 x 53,300 + 44,300 = 470,600 cells, and with four
about 4 x 53,300 + 40,300 = 253,500. The specification sets ``N_TILES`` to
the value in its range that comes nearest to 300,000 cells, which is 4, and
the RTL default is now 4. The timestep then takes 518 + L cycles (530 with a
tile latency of 12), a fill of 18 cycles beyond 2048 / 4, within the 28
allowed.

Both levels are over the planned sizes. The tile's datapath is sized for
every 16-bit input and coefficient (relaxation products of up to 46 bits and
accumulators of 37), and about 11,800 of its cells are inverters, because the
library's scan flip-flops and full adders have only inverted outputs while
every register keeps the source's polarity. At the top, about 9,700 of the
flip-flops are the four 2,432-bit register banks of the select, transport and
write stages, and the output FIFO takes about 8,600 cells.

The locked sign-off limits plan 68,000 cells for the tile and 60,000 for the
top, twice the specification's 34,000 and 30,000. Both counts above lie
within the 1.5 times that the size check allows. The difference from the
specification is listed in ``signoff/pending``.

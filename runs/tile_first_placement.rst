Tile: first placement
=====================

The first tile RTL (eight stages from input register to output register) was
placed at 680 ps. Repair stopped early because the target was out of reach,
and 6,261 endpoints still missed.

::

  [INFO RSZ-9960] The target was taken to be out of reach
  [INFO LPN-0116] The worst path runs from u_inverse.a16[7]$_DFF_P_/CLK to
                  u_update.f_out[1]$_DFF_P_/D, with slack -131.203.
  u_relaxation.u_eps.high[35]$_DFF_P_/D    -131.55 (VIOLATED)
  u_update.f_out[1]$_DFF_P_/D              -130.13 (VIOLATED)
  u_inverse.a9[33]$_DFF_P_/D               -127.40 (VIOLATED)
  u_relaxation.u_qz.product[22]$_DFF_P_/D  -126.66 (VIOLATED)

Cause
-----

The misses were logic depth, not wire. The worst path has 21 cells and
741 ps of arrival with no net over 20 fF and no cell slower than 76 ps. It
runs from a coefficient register through the partial-product select of the
relaxation product, six full adders of its reduction tree, the final
carry-propagate adder and the rounding, all in one stage. The other failing
groups were the same pattern: the inverse transform's carry-save tree and its
adder in one stage (``u_inverse``), and the update's subtraction followed by
saturation in one stage (``u_update``). Each needed about 810 ps.

Fix
---

The RTL was rebalanced to twelve stages, with the products kept in carry-save
form across a register and the adders of the inverse transform and the update
split from their trees. Synthesis then estimated 3 ps to spare at 680 ps, and
the tile placed with positive slack (record ``tile_12_stage``).

========================= ================ =================
Figure                    Eight stages     Twelve stages
========================= ================ =================
Placed WNS                -131.6 ps        +17.8 ps
Placed TNS                -233,568 ps      0
Failing endpoints         6,261            0
Registers                 6,670            9,395
Cells (synthesis)         51,049           53,284
========================= ================ =================

The eight-stage figures come from the router's timer in the ``flow`` mode,
and that RTL was a draft that was never committed.

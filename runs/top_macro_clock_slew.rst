Top: macro clock pins before the tree
=====================================

The first placement of the top was timed in the functional mode by OpenROAD
on its DEF, at SS and FF with placement parasitics. Every tile output missed
hold by about 950 ps, and every tile input missed setup by about 1,340 ps.

::

  0.0    0.0 ^ g_tile[3].u_tile/clk (lbm_tile)
  -991.6 -991.6 v g_tile[3].u_tile/f_out[303] (lbm_tile)
  u_feeder.write_data[2367]$_DFF_P_/D   7.89  -942.48  -950.36 (VIOLATED)
  660.0 ^ g_tile[1].u_tile/clk (lbm_tile)
  -1293.8 -633.8   macro clock tree delay

Cause
-----

Before the tree is built the clock net drives every register and macro
with no buffer, and its slew at the pins is about 25 ns (``slew_max
24937``). Registers take the ideal clock's slew, but the tiles' and SRAMs'
timing views look their clock-to-output and clock tree arcs up at the pin's
own slew. Their tables end at 320 ps, so the arcs were extrapolated to
-1.3 ns. ``set_clock_transition`` does not reach these lookups.

Fix
---

In the ``flow`` mode, until ``::clock_tree_built`` is set, the top's SDC
assigns 30 ps, the slew of a built tree, to the clock pins of the 42 macros
(four tiles and 38 SRAMs), in every scene. The sign-off modes are unchanged.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
Worst hold                  -950.4 ps    -7.9 ps
Worst tile input setup      -1,344.2 ps  met
Worst setup                 -1,344.2 ps  -2,654.3 ps
=========================== ============ ============

The worst setup that remains does not involve a macro clock. It runs from
``g_pair[0].u_pair.read_buffer`` through one inverter loaded with 92 fF
(851 ps) to the bank address registers, and the APB read path from
``apb_paddr[11]`` to ``apb_prdata[14]`` spends 1.84 ns in about 40
inverters between the pins and the register file. Both were repaired on the
wrong slews in that placement, and are left to the top's own runs.

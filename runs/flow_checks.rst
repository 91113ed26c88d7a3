Flow checks on bad inputs
=========================

Each of the flow's own checks was run once on an input broken on purpose, to
see it fail. The broken copies were made outside the repository from the
tile's placements, the first two from a draft RTL with 10,058 flops.

``scripts/check_floorplan.py`` was given a placed DEF with ``f_in[0]`` moved
to the east edge, and a chain list in which chain 1 claims 1,914 flops. It
exited with 1::

  FAIL  876 pins on their edges and layers ['f_in[0] on east, target west']
  FAIL  each chain lists its length of flops
  FAIL  longest chain 1914 flops, limit 1000
  FAIL  10058 scan flops, all on chains
  lbm_tile: 4 failed

``scripts/check_flow.py`` was given the log of ``flow/common/check.tcl`` run
with an SDC that names a port the tile lacks, and, on the first placement,
the log of a run whose setup slack was negative and not pending. Both exited
with 1::

  FAIL lbm_tile sdc: [WARNING STA-0366] port 'no_such_port' not found.
  FAIL lbm_tile flow_lbm_tile_setup: -30.2 ps, not in signoff/pending

The same check, given the global-route DEF of ``tile_12_stage`` with the
cells' VDD pins taken off the supply net, exited with 1::

  FAIL lbm_tile supply_pins: 47499 open PHY_EDGE_ROW_0_Left_595/VDD ...

The channel rule of ``scripts/check_floorplan.py`` was given the top's
placed DEF of release 1.4 (``8_recover.def``, commit ced9530, 24 um channels
with the W0 and R1 registers) and a copy of ``signoff/pending`` without the
``tile_channels`` line. It exited with 1::

  FAIL  channel g_tile[0].u_tile to g_tile[1].u_tile: 23.982 um, 604 rows, 15824 cells, target plain and at most 12.0 um
  FAIL  channel g_tile[1].u_tile to g_tile[2].u_tile: 23.982 um, 604 rows, 15827 cells, target plain and at most 12.0 um
  FAIL  channel g_tile[2].u_tile to g_tile[3].u_tile: 24.030 um, 604 rows, 15766 cells, target plain and at most 12.0 um
  lbm_top: 3 failed

With the line in place, the same three channels are printed as pending and
the check passes. A copy of that DEF with the tiles at a pitch of 93.36 um
and the rows and cells of the channels taken out gives three plain channels
of 11.982 um, which pass, and so does a last channel of 12.000 um. Moving
the last tile a further 0.001 um east fails::

  FAIL  channel g_tile[2].u_tile to g_tile[3].u_tile: 12.001 um, 0 rows, 0 cells, target plain and at most 12.0 um

One tap cell or one row placed in a plain channel fails it in the same way.
These copies also fail the keep-out and scan flop checks, because the moved
tiles cover cells and the removed cells include flops.

The tile's floorplan stage, which now takes the fixed outline from the
tile's settings, was run with the limit on the cells' share of the core
set to 65% in place of 67%. It stopped with an error, and make with exit
status 2::

  floorplan: cells 8393.0 um2, core 79.218 x 160.650 um (595 rows of 1467 sites), die 81.378 x 162.810 um, utilization 65.9%
  Error: floorplan.tcl, 3 floorplan: the cells fill 65.95% of the fixed core, over 65%

On the unbroken runs both checks pass. Not seen to fail yet: the macro check,
which needs a level with macros, and ``check_power_grid``, which passed on the
DEF without supply connections because it judges the grid's shapes only.

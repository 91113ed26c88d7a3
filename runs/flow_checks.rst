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

On the unbroken runs both checks pass. Not seen to fail yet: the macro check,
which needs a level with macros, and ``check_power_grid``, which passed on the
DEF without supply connections because it judges the grid's shapes only.

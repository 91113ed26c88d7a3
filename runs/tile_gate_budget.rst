Tile: clock gate enable budget
==============================

The first clock tree of the tile gave the worst setup slack of the tile at
the clock gate's enable, under the same 408 ps input budget as the data
inputs.

::

  u_clock_gate.u_cell/SE (ICGx1_ASAP7_75t_R)   626.31  721.78  -95.46 (VIOLATED)
  u_clock_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  627.30  722.69  -95.40 (VIOLATED)

Cause
-----

The port budget counts from the mean clock arrival of the tile's registers,
about 250 ps after the clock pin at SS. The gate sits at the root of the
tree and is clocked about 36 ps after the pin, and its setup is 76 ps. An
enable that arrives 408 ps after the mean register arrival therefore misses
the gate by about one tree latency, however the tile is placed.

Fix
---

``clk_en``, ``rst_n`` and ``scan_en`` have their own budget in the tile's
SDC: the top gets 40% of the period (272 ps) for them, against 60% (408 ps)
for the data inputs. The top's timestep controller drives ``clk_en`` from the
transport strip, beside the tile's north edge, so the shorter budget costs it
little.

====================== ========= =========
Figure                 408 ps    272 ps
====================== ========= =========
Slack at the gate      -95.4 ps  +16.1 ps
====================== ========= =========

The first figure is from the router's timer in the ``flow`` mode on a draft
RTL, the second from OpenROAD in the functional mode on the committed RTL
after the clock tree. The budget must be entered in the tile's sign-off
configuration as ``[[timing.port]]`` entries before ``*``.

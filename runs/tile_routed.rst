Tile: detailed route
====================

The twelve-stage tile was routed on M2 to M6 with no router violation, and
timed on extracted parasitics. It meets 680 ps at SS and hold at SS and FF
in the functional mode.

.. image:: tile_route_097540c.png

::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 250540 um.
  Total wire length on LAYER M6 = 13566 um.
  Total wire length on LAYER M7 = 0 um.
  [INFO RCX-0910] Routed: setup slack 4.930, total 0.000, hold slack 6.359

Cause of a false alarm
----------------------

The first routed run was timed again in a fresh session by
``extract_parasitics`` alone, and showed hold at -32.9 ps on every input
port path (``coef[147]`` to ``coef_q[147]``). That figure had no wires in
it. Both timers annotate extracted parasitics only from a SPEF, and without
one the clock tree's leaves arrived up to 33 ps apart by cell delays alone.
A hold repair added on that figure was first put into the route stage and
found nothing to do.

Fix
---

The route stage and the abstract write the extraction as a SPEF and read it
back before any timing, and the CI check reads the route stage's SPEF. The
routed design then times as below. The post-route repair of the tools is
kept, on the SPEF's parasitics.

=============================== ================ ================
Figure                          Without SPEF     With SPEF
=============================== ================ ================
Setup WNS, OpenROAD, func, SS   +34.1 ps         +5.3 ps
Hold, OpenROAD, func, SS and FF -32.9 ps         +5.6 ps
Hold at ``coef_q[147]``         -32.6 ps         +23.1 ps
=============================== ================ ================

The early sign-off run on the routed DEF passed lock, placement, exceptions,
constrained and sdc (20 of 20) with the port entries below in a scratch copy
of the tile's configuration. The committed configuration has none yet, so
its sdc check fails there.

================ ======= ============== ===============
Ports            Mode    Input (ns)     Output (ns)
================ ======= ============== ===============
clk_en, rst_n    func    0 to 0.272
all others       func    0 to 0.408     0 to 0.408
clk_en, rst_n    shift   0 to 2.0
all others       shift   0 to 3.0       0 to 3.0
================ ======= ============== ===============

The sign-off command's timing groups (slack, clocks, electrical) were run on
the routed DEF with the same scratch configuration, on its own extraction, in
both modes at every corner. All passed::

  PASS  electrical   13 of 13 items passed, 101 s
  PASS  slack        30 of 30 items passed, 102 s
  PASS  clocks       10 of 10 items passed, 621 s
  figures: period_ns=0.68 setup_slack_ns=0.010921 hold_slack_ns=0.006076

Not checked here: DRC by the kit's deck, LVS, IR drop, and every group of the
sign-off command but those named above.

Tile: timers under case analysis
================================

After global routing the router's timer gave +7.3 ps in the ``flow`` mode and
-51.7 ps in the functional mode on the same database. The two modes differ
only in the case analysis on ``scan_en``.

::

  flow mode   ^ _094491_/B   v _094491_/CON  41.9   ^ _094491_/SN  33.4
  func mode   ^ _094491_/B                           v _094491_/SN  93.7

Cause
-----

``FAx1`` has conditional arcs from ``A``, ``B`` and ``CI`` to ``SN``, a
default arc, and arcs through ``CON``. Once any case analysis is set, the
router's timer takes the default arc from ``B`` to ``SN`` (94 ps), where
OpenROAD and the router's timer without case analysis take the path through
``CON`` (75 ps). OpenROAD, which sign-off uses, gives the same slack in both
modes.

Fix
---

The layout stages time the ``flow`` mode, where the two timers agree. The CI
check times the DEF in OpenROAD in the functional mode.

========================== ========= =========
Timer and mode             WNS       TNS
========================== ========= =========
router, ``flow``           +7.3 ps   0
router, ``func``           -51.7 ps  -988 ps
OpenROAD, ``flow``         +3.9 ps   0
OpenROAD, ``func``         +3.9 ps   0
========================== ========= =========

The OpenROAD figures use placement parasitics, the router's its global
routes, which is why +3.9 and +7.3 differ.

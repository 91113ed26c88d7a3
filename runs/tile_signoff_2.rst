Tile: second whole sign-off run
===============================

The tile was rebuilt from an empty folder at eight threads, with the second
repair after legalization that the placement stage now runs at every level
(layout inputs as at commit 0ecb367), streamed to GDS and taken through
every check with ``--record``. It ended in SIGNOFF PASS after 21 minutes.

::

  PASS  slack        30 of 30 items passed, 401 s
  PASS  ir           2 of 2 items passed, 963 s
  PASS  clocks       10 of 10 items passed, 1126 s
  PASS  drc          3 of 3 items passed, 1245 s
          note: the deck ran on 36 of the die's 153 windows; --seed draws others
  SIGNOFF PASS lbm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

================== ============== ==============
Figure             First run      This run
================== ============== ==============
setup slack        +10.3 ps       +11.3 ps
hold slack         +5.9 ps        +5.6 ps
cell area          8,894.9 um2    8,884.3 um2
power              57.4 mW        58.5 mW
================== ============== ==============

The ``rtl`` check's proof rests on 20,000 random cycles for 878 of its
28,490 compare points, which the command notes and accepts. The ``drc``
check ran its deck on 36 of the die's 153 windows.

Top: placement regions dropped
==============================

Inclusive regions were tried to keep logic beside its macros: each bank
pair's registers in its channel, the R1 registers of a tile in the strip
above it, and the W0 registers of a column in the strip below it. The scan
swap after the floorplan recreates every flop under its old name and drops
it from its group, so the script put each new flop back by name.

Cause
-----

A region box admits no cell from outside its group. The R1 and W0 boxes
covered the strip, so the repeaters of the long strip wires and the gather
logic were pushed to the tile row's east side and to the port strip. Even
empty boxes had that effect. The pair boxes kept the repeaters of the SRAM
pins out of the pair channels. The legalizer then moved cells by up to
430 um, and on the smaller outline, with the pair boxes filled and the strip
boxes empty, the worst paths crossed the die three times:

::

  1   63.7  529.6  591.3 1236.4 v rebuffer87770/Y (INVx2_ASAP7_75t_SL)
  1   62.8  552.1  712.6 1949.0 ^ rebuffer87772/Y (INVx2_ASAP7_75t_SL)
  4   87.1  621.6  634.4 2583.4 v rebuffer87771/Y (INVx2_ASAP7_75t_SL)
                            -3053.7   slack (VIOLATED)

Fix
---

The regions and their scan-swap workaround are removed. All runs below are
on the 779.76 x 389.88 um outline, in the functional mode at SS, with the
region code of commit 4cd07cb and the rows of commit d23a62e, before the
edge margins were closed to wires.

=============================== =========== ============ ============
Figure                          Pair, R1    Pair         None
                                and W0
=============================== =========== ============ ============
WNS (ps)                        -3,532.1    -691.2       -851.5
TNS (ps)                        not read    -145,300     -31,000
failing endpoints               11,497      1,281        452
=============================== =========== ============ ============

Without regions the logic still sits where the data flow puts it, because
rows exist only in the port strip, the transport strip and the bank pair
channels.

Not checked
-----------

Regions small enough to leave room for repeaters, such as boxes at the tile
pins only, were not tried here. Global route was not run on these
placements.

Held command data across an APB reset
=====================================

A command that waits behind one that an earlier APB reset orphaned is taken
by the core on its own schedule, after the request has risen. The register
file cleared the command kind, TIMESTEPS and the coefficients at the
``pclk`` edge at which a second APB reset lowered the request, but the core
still saw the request high through its synchronizer for up to three ``clk``
edges. A start taken in that window ran with every coefficient 0 (reset
between the take and the coefficient capture), or became a start of 0 that
cleared ``load_error`` (reset just before the take).

Commit 6a91503 gives the register file a held copy of the kind, count and
coefficients, which the accepted CONTROL write loads and no reset clears,
and the core reads only that copy (specification, sections Commands and
Clocks and crossings). The copy adds 256 ``pclk`` flip-flops: synthesis of
the top gives 46,817 cells and 17,261 registers, and the ``pclk`` scan chain
(bit 63) holds 548 flip-flops.

The queued-reset bench
----------------------

``make reset-queued-lbm_top`` (Verification of the layout, section Directed
top runs) sweeps the second reset over 15 ``clk`` cycles around the end of
the orphaned command, at 17 phases a cycle, for a queued start and a queued
unload (510 cases). On the RTL of commit 9ce9319, with the register file as
it was, 51 cases failed; on commit 6a91503 none did (63 s)::

    reset-queued: queued start, reset at E1 +696 ps: B ran, unload gives one timestep with zero coefficients on A's result, 1 errors
    reset-queued: error at 1740872.836 ns: queued unload, reset at E -624 ps, after the second reset: STATUS 0000000c, expected 0000010c
    reset-queued: 510 cases, 51 failed: queued start 17 of 255, queued unload 34 of 255

The failing starts are those whose reset was taken between the take and the
coefficient capture (E1 + 696 to E1 + 1336 ps), and the failing unloads
those whose reset was taken within one cycle of the last beat. With the
copy, a reset taken in the cycle before E1 lets the core take B and run it
with its own coefficients, where the old register file lost it; both
outcomes are allowed.

The late-reset bench passed on the new RTL, and the four-state check on the
RTL read 904 samples, 0 unknown.

Layout of the top
-----------------

The top was laid out again from synthesis with the tile and every setting
of release 1.4. Its timing differs from release 1.4's at every stage,
because the placement changed. Figures are OpenROAD's on the stage's DEF,
except where marked:

=========================== ============ ============ =========================
Stage                       Setup (ps)   Hold (ps)    Note
=========================== ============ ============ =========================
global route                -204.95      +9.30        TNS -8,694; release 1.4
                                                      -94.1
route                       -7.03        +8.60        TNS -9.0, 0 violations
ECO stage, 5 ps margin      +20.90       +8.69        router's extraction
recovery, 5 ps margin       +3.02        +8.12        OpenROAD's extraction
sign-off slack, 5 ps margin +3.10        +8.14        ``--only slack,electrical``
ECO stage, 15 ps margin     +31.91       +8.63        router's extraction
recovery, 15 ps margin      +23.97       +8.15        OpenROAD's extraction
sign-off slack, 15 ps       +21.08       +8.17        ``--only slack,electrical``
margin
=========================== ============ ============ =========================

With the ECO stage's 5 ps margin, sign-off read +3.10 ps at
``u_feeder.transport[335]``, a transport register fed from
``u_feeder.result[335]`` over eleven buffers. Both extractions timed on the
same database::

    router's extraction:  data arrival 1003.46, capture clock 1087.92, slack 29.27
    OpenROAD extraction:  data arrival 1022.26, capture clock 1082.48, slack  3.02

OpenROAD's extraction, which sign-off uses, reads the data 18.8 ps (3.6%)
slower and the capture clock 5.4 ps earlier, against the 3% that the ECO
stage's aim allows for late data. The launch clock (480 ps) lags the
capture clock (402 ps) by 78 ps on this path, so the path has little to
spare. Commit 4365304 sets the margin to 15 ps. The last repair then
inserted 1,504 buffers in place of 408, for 0.1% more cell area, and the
worst path at sign-off moved to tile 0's coefficient pins.

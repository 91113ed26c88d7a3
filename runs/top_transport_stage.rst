Top: the result transport stage and its placement
=================================================

Release 1.2 met 680 ps at the top by +5.1 ps. The result hop from a tile's
W0 register to a pair's W1 register was the worst class, and on the ECO
database before recovery it read +5.2 ps, under the +18 ps at which the
margin record (run ``top_margin``) calls for a transport stage. This record
follows the stage (WT, specification, section Top pipeline) through the
layout: where the placer put it, what its placement did to global routing,
the class that took over the worst endpoint, and the clock slew repair of
the ECO stage, which the new layout drove into a cascade.

Every run starts from the RTL of commit aeba08c (the stage, the
controller's one-cycle shift and 19 ``clk`` chains) with the tile's views
of release 1.2, unchanged. Runs A to F were uncommitted changes on that
commit; run G is commit 74be47d. Slack is the layout tool's own reading at the
end of a stage (func, SS) unless it says "sign-off", which is
``signoff run signoff/lbm_top.toml --only parasitics,slack`` on the
recovered database. Hop lengths are Manhattan distances between the
placed registers, from the DEF.

The stage as placed by the flow
-------------------------------

With the WT registers left to the placer (run A), each one sat beside its
two W1 loads, so the stage moved the long hop by one register and split
nothing:

=================== ============ ========= =========
Hop (run A, ECO)    Median (um)  90%       Longest
=================== ============ ========= =========
W0 to WT            215          418       601
WT to W1            104          220       437
=================== ============ ========= =========

Each WT register was then moved to the middle of its W0 register and its
loads after the first placement. Held there (run B) or left free from there
(run C), they crowded the strip at x = 150 to 200 um, and global routing
failed in both runs::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
    (156.2, 369.9) um: 2675 nets must cross its edge, and at these settings
    the router counts 2891 tracks across it.
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put 1,159 of its 1,878 horizontal overflows in the
strip at x = 150 to 200 um, y = 150 to 200 um. Run D moves only the 145
registers whose W0 register lies more than 450 um from their loads, the
hop that one cycle carries (floorplan document, section Wire reach in one
cycle), and leaves them free. It routed:

=================== ============ ========= =========
Hop (run D, ECO)    Median (um)  90%       Longest
=================== ============ ========= =========
W0 to WT            216          353       517
WT to W1            109          266       402
=================== ============ ========= =========

The new worst class
-------------------

Run D read +3.2 ps at sign-off, and the result class left the top of the
list. The worst endpoints were the load port's beat counters, from
``s_axis_tvalid`` (272 ps of input delay) through ``accept`` to
``u_stream_load.position`` and ``address``, which the placer had drawn 300
to 400 um north toward the strip that their copies feed. Ten buffers and
inverters of the repair stood on that path. Run E holds the 27 counter
registers beside the port, 10 um into the core (``port_registers``), and
lets the copies (``request_position``, ``request_address``) take the long
hop in their own cycle.

The clock slew repair
---------------------

The route stage leaves a few upper clock nets over the 75 ps at which the
ECO stage repairs them. Run A's three rounds cascaded: each upsized driver
loaded the net above it, whose wire the upsizing had destroyed and the
router laid again without its rule or layers, so ``clknet_3_0_0_clk`` went
from 56.3 to 84.9 ps and ``clknet_2_0_0_clk`` from 72.1 to 129.3 ps, and
setup ended at -18.5 ps. The changes below were each tried on run A's or run E's database from the
ECO stage's first pass:

#. A clock net whose wire the upsizing destroys keeps its rule and is
   routed on the repaired nets' layers (M6 and M7 above the leaves). One
   net was left over the limit, ``clknet_9_6_0_clk`` at 83.1 ps, its
   BUFx24 moved 19.2 um from its loads by the legalizer.
#. An upsized driver is moved to the middle of its loads' bounding box
   before legalizing. The same database then left one net at 75.9 ps, under
   the plan's 80 ps.
#. A net still over the limit with the wide rule is split: the farther
   half of its loads along the longer side takes a copy of the driver, and
   both are centred. On run E, ``clknet_9_30_0_clk`` (ten loads over 57 x 86
   um, 97.5 ps, then 82.6 ps with BUFx24 and the wide rule) split five and
   five, and no net was left over 75 ps.
#. The slew is repaired before the last timing repair
   (``flow/lbm_top/eco_clock.tcl``) and checked again at the stage's end.
   Repaired after it, as in release 1.2 and run E, the new drivers moved
   the clock at their loads, and one SRAM's write data missed hold at FF by
   2.1 ps at sign-off (``g_pair[4].u_pair.write_register[77]`` to
   ``u_bank_b``). Run F repaired first: sign-off +12.6 ps setup, +8.5 ps
   hold.
#. Run F's clock tree report failed skew (66.9 ps against 60 ps at SS,
   42.8 ps after the ECO stage's first pass): ``clkbuf_8_7_0_clk``, made
   BUFx24 behind a BUFx4, slowed that BUFx4's net so much that its 1,085
   flops came 8 to 21 ps later. A slow net behind a buffer weaker than
   x12 is now split at once, with its driver kept. Giving such nets the
   wide rule alone made them slower (80.7 to 86.9 ps and 77.8 to 79.3 ps),
   and taking the rule back left one at 96.4 ps.
#. The splits added a load to that BUFx4, whose net rose to 110.4 ps. Made
   BUFx24, it brought its flops so far forward that the mean flop arrival
   fell 6.5 ps and one SRAM's clock came 1.7 ps after it at FF, against the
   plan's lead of 0 to 120 ps. A driver weaker than the tree's own BUFx12f
   is now given BUFx12f first.

Results
-------

======= ============= ========= ========== ========== ======== ==========
Run     Change        Route     ECO        Sign-off   Sign-off Clock nets
                      setup     setup /    setup      hold     over 75 ps
                      (ps)      hold (ps)  (ps)       (ps)     at ECO end
======= ============= ========= ========== ========== ======== ==========
1.2     release       -22.0     +9.9 /     +5.13      +10.02   0
                                +7.8
A       WT free       -10.7     -18.5 /    not run    not run  3
                                -5.7
B       WT held       grt       not run    not run    not run  not run
        halfway       overflow
C       WT from       grt       not run    not run    not run  not run
        halfway       overflow
D       145 WT        -0.5      -0.3 /     +3.2       +8.3     0
        halfway                 +9.1
E       D, counters   +5.5      +8.2 /     +12.7      -2.1     1 (82.6)
        at the port             +1.8
F       E, slew       +5.5      +11.6 /    +12.6      +8.5     0 (report:
        repair first            +12.7                          skew 66.9)
G       F, splits     +5.5      +10.6 /    +12.7      +9.5     0 (report:
        behind weak             +12.7                          34 of 34)
        buffers
======= ============= ========= ========== ========== ======== ==========

Run G is commit 74be47d, and its row comes from ``make signoff`` at that
commit in a fresh clone (run ``release_1_3_signoff``), which reproduced the
trial of the same ECO stage on run F's database. The trial's clock report
on the ECO database had put one SRAM 2.1 ps after the mean flop arrival at
FF; on the recovered layout that SRAM leads by 8.3 ps and all 34 items of
the clock plan pass (skew 51.3 ps, slew 72.0 ps at the worst pin).

Not done
--------

The clock trunk of the margin record was not built. No run varied the
reach of 450 um. The eight-tile configuration was not laid out.

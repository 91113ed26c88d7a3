Top: the upper clock tree's slew, the clock rules and the global route
======================================================================

Release 1.1 failed the project's clock tree report at one pin: 94.8 ps of
slew at ``clkbuf_leaf_7_clk/A``, on the upper tree net
``clknet_8_14__f_clk``, against the plan's 80 ps (specification, section
Clock trees). This record follows the attempts to route the upper tree to a
rule derived from the slew budget (floorplan document, section Clock tree
routing), to keep the long nets off M2 and M3 at global route, and the
change that was kept.

Every attempt starts from the layout of release 1.1 (``make`` at commit
346e5c5, the same layout as run ``release_1_1_signoff``): from its placed
database where the clock tree was built again, from its clock tree database
where only the global route changed, and from the ECO stage's first pass
where only the ECO stage's end changed. Attempts B to E and A2 were
uncommitted changes on commit 5deccec; A is commit 9ce2ec2 and the kept
change commit bda323a. Slack is the layout tool's own
reading at the end of each stage (func, SS) unless the column says "OR",
OpenROAD's extraction of the DEF, as sign-off extracts. Slews are the
layout tool's extraction unless marked "report" (the clock tree report,
``make clock-tree-lbm_top``, on OpenROAD's extraction).

The slew budget
---------------

On the release layout the upper tree's nets over 70 ps were 120 to 193 um of
wire with one to four loads. The route stage's step of release 1.1 had
routed the root net again without the tree's wider spacing (94.1 to 75.9 ps),
and the ECO stage's repair, which moves clock pins and routes again, left
``clknet_8_14__f_clk`` at 94.4 ps. The extraction gives these values per um
of routed clock wire, via stacks included (route stage, the layout tool's extraction,
all upper nets over 20 um of each rule):

=============================== ====== ========== ========== ========
Rule                            Nets   Wire (um)  r (ohm/um) c (fF/um)
=============================== ====== ========== ========== ========
default (release 1.1)           113    9,004      21.7       0.172
tree builder's double spacing   27     2,351      15.9       0.144
minimum width, 0.16 um spacing  122    8,729      21.6       0.137
(attempt D)
0.16 um width (attempt D)       19     2,775      5.9        0.246
=============================== ====== ========== ========== ========

The floorplan document turns these into a reach per rule. Spacing lowers c;
only the wide rule lowers r.

Attempts
--------

================================ ======== ======= ======== ======== ==================================
Attempt                          Global   Route   ECO end  ECO, OR  Clock
                                 route    (ps)    (ps)     (ps)
                                 (ps)
================================ ======== ======= ======== ======== ==================================
release 1.1 (before)             -406.0   -22.0   +9.2     +5.2     94.8 ps at clkbuf_leaf_7_clk/A
                                                                    (report); skew 43.2 ps, insertion
                                                                    484.1 ps (mean 460.0)
B: every upper net ruled at the  -446.6   -137.4  -138.6   not run  builder built 11 levels (837
tree, the tree builder given M6                                     buffers, against 15 and 929); 9
and M7 as clock layers                                              nets over 75 ps after the route
                                                                    stage (130.0 ps on a wide net of
                                                                    11 loads and 314 um); report at
                                                                    the ECO: skew 70.2 ps, slew
                                                                    132.5 ps, insertion 507.4 ps
                                                                    (mean 470.7)
C: the release tree, every upper -394.1   -257.9  -260.9   not run  one net over 75 ps (wide)
net ruled (213 at minimum width
and 0.16 um spacing, 16 wide),
upper nets on M6 and M7, leaves
on M4 to M7, 3,845 signal nets
of 100 um or more on M4 to M7
D: as C without the long nets    -351.9   -114.6  -94.2    not run  report at the route stage: skew
                                                                    65.4 ps, insertion 502.7 ps, slew
                                                                    96.2 ps at clkbuf_8_23_0_clk/A
D, with the layout tool's tree   not run  not run  -92.3   not run  96 s
evening on the ECO database
E: release tree and rules; the   -182.7   -70.2   -35.5    -40.7    the ECO end's wide rule took
long nets on M4 to M7 from the                                      clknet_7_12_0_clk from 75.7 to
global route on                                                     107.5 ps
A, first try: the ECO end gives  as       as      not kept not run  the router took both nets to M4
the wide rule to the nets over   release  release                   and M5 at the minimum width:
75 ps, layers left free                                             91.4 and 102.1 ps
A2: the route stage gives the    as       -102.2  -104.7   not run  no net over 75 ps; the route
wide rule on M6 and M7 in place  release                            stage's repair stopped after two
of taking the tree's rule away                                      rounds, the ECO's first pass
                                                                    gained nothing
A: the ECO end gives the wide    as       as      +10.6    +5.3     root 75.7 ps to under 75 ps,
rule (M6 and M7) on M6 and M7    release  release                   clknet_8_14__f_clk 94.4 to 76.7 ps;
alone                                                               report 78.2 ps, 34 of 34 checks
                                                                    pass; sign-off's routing check
                                                                    fails (below)
Kept: the ECO end gives a BUFx24 as       as      +9.9     +5.2     report 75.2 ps at
driver and the wide rule on M6   release  release                   clkbuf_leaf_7_clk/A, skew 43.2 ps,
alone, held to M6 and M7                                            insertion 481.0 ps (mean 457.2),
                                                                    34 of 34 checks pass; no rule
                                                                    check marker
================================ ======== ======= ======== ======== ==================================

Causes:

* The tree builder sizes each net for the layers that it is given. With M6
  and M7 (B) it read their layer table, 11.9 ohm/um against the extracted
  21.6, and built longer nets with more loads, which then missed the
  budget; fewer levels did not lower the insertion, since each level was
  slower.
* A rule given after the tree is balanced changes each branch's delay by a
  different amount: the wide nets got faster and the spaced nets slower.
  In D the skew rose from 43 to 65 ps and the insertion to 503 ps, and
  setup missed by about 100 ps at every path class. The layout tool's
  evening of the routed tree gained 2 ps.
* Holding 3,845 long nets to M4 to M7 at global route (C, E) does what it is
  meant to do for the estimate: on the same 20 endpoints the global route
  stage's gap to detailed routing falls from -68.9 ps (spread 97.7 ps) to
  -9.1 ps (31.2 ps), see below. The detailed route and its repair ended
  worse in both draws, -70 and -258 ps against -22 ps, and the ECO stage did
  not make it up.
* The route stage's repair follows small changes far: A2 differs from the
  release only in two clock nets routed with the wide rule before that
  repair, and the repair ended 80 ps worse.
* On M4 and M5, where the wide rule sets nothing, the router took a wide
  net at the minimum width (A, first try). Held to M6 and M7, the wide rule
  helped the root net (one load) and ``clknet_8_14__f_clk`` (four loads),
  and made ``clknet_7_12_0_clk`` (three loads, 177 um) slower in E, so the
  ECO end now gives the rule back where it made a net slower. Run on E's
  database, the step took that net back from 107.5 to 76.0 ps.

A's layout went through ``make signoff`` at commit 35616b2. The top passed
every sign-off check but ``routing``::

    FAIL  routing      5 of 6 items passed, 1722 s
            fail rules/Metal_Spacing/M7: 1 in .../routing/violations.txt: clknet_8_14__f_clk at 151.920 278.480 um

The router's own check after the slew repair showed the same marker. Two
wide M7 runs of the net, 0.192 um apart, were joined by a short M6 jog,
which leaves 0.032 um between them where the 0.16 um width asks for
0.072 um. A metal patch over the gap broke M7's rectangle-only rule (two
"Rect Only" markers), the layout tool's marker repair left it, and other
router seeds either kept a marker or gave clean routes of 76.3 to 86.4 ps,
depending on the route that they started from (16 seeds from the ECO's
state: one clean route at 80.1 ps, then the same marked route at 75.4 ps
every time). On the release's ECO database:

================================== ================== ========= ========
Change to ``clknet_8_14__f_clk``   Slew (ps)          Markers   Setup
                                                                (ps)
================================== ================== ========= ========
none (release 1.1)                 94.8               0         +9.2
BUFx16f driver                     84.0               0         +10.2
BUFx24 driver                      80.0               0         +9.2
wide rule on M6 alone              93.2               0         +10.5
BUFx24 driver, wide rule on M6     76.9               0         +10.2
================================== ================== ========= ========

The driver's term and the wire's both count on this net, 175 um of wire to
four leaf buffers. Kept: at the end of the ECO stage a tree net over 75 ps
gets a BUFx24 driver and the wide rule on M6 alone, is routed again on M6
and M7, loses the rule again where it made the net slower, and is routed
again with other seeds where the router leaves a marker on it
(``flow/lbm_top/clock_rules.tcl``). On the release's routed database this
gives the kept row of the attempts table: the root net and
``clknet_8_14__f_clk`` take it, no marker is left, and setup on OpenROAD's
extraction is +5.2 ps before and after recovery. The step run at 6 and at
8 threads wrote the same DEF.

The global route's gap to detailed routing
------------------------------------------

Slack in ps of the 20 worst endpoints of the release's ECO database on
OpenROAD's extraction, each from its own startpoint, timed on each stage's
database with the stage's own parasitics (``scripts/stage_slack.tcl`` and
``scripts/stage_gap.py``). "eco_or" is the ECO database on OpenROAD's
extraction. Release 1.1:

============================== ======== ======== ======== ======== ======== ======== ========
Endpoint                       place    cts      grt      route    eco      eco_or   recover
============================== ======== ======== ======== ======== ======== ======== ========
``u_feeder.write_data[446]``   94.7     6.2      -26.4    17.2     17.0     5.2      5.2
``u_feeder.write_data[510]``   97.3     8.0      -25.8    17.8     17.7     5.8      5.8
``u_feeder.tile_input[963]``   101.7    6.4      -238.4   -13.0    25.5     6.4      7.1
``u_feeder.write_data[739]``   95.9     4.1      -37.4    -8.3     31.6     8.1      8.2
``u_feeder.write_data[50]``    81.3     3.2      -47.0    14.6     23.4     8.6      8.7
``u_stream_load.position[17]`` 52.2     9.2      -50.2    -6.8     9.3      8.7      8.7
``u_feeder.write_data[675]``   99.6     6.7      -35.8    -7.1     32.8     9.0      8.9
``u_feeder.tile_input[935]``   81.5     35.1     -68.0    -10.1    21.9     11.0     10.9
``u_feeder.write_data[435]``   80.8     6.9      -27.0    21.0     17.9     11.4     11.4
``u_feeder.write_data[438]``   80.8     19.2     -406.0   32.5     25.3     11.4     10.1
``u_stream_load.position[6]``  48.0     7.2      -25.2    -14.7    11.7     12.3     12.3
``u_feeder.write_data[359]``   108.2    31.3     30.5     33.7     32.3     12.4     12.5
``u_feeder.write_data[295]``   108.7    31.2     31.5     34.6     33.1     13.3     13.4
``u_feeder.write_data[426]``   93.1     53.0     -127.9   -12.0    22.8     14.0     13.2
``g_tile[3].u_tile/rst_n``     61.5     68.2     -79.3    -20.3    12.2     14.3     5.9
``u_stream_load.position[16]`` 54.5     13.8     -30.6    -15.1    15.2     14.3     14.3
``u_feeder.write_data[302]``   104.6    11.2     -55.4    -7.4     21.7     14.6     10.4
``u_feeder.write_data[943]``   113.9    48.8     17.1     24.1     34.1     14.7     10.7
``u_feeder.write_data[185]``   77.4     12.5     -90.0    -11.5    23.0     14.7     14.7
``u_stream_load.position[12]`` 60.1     22.1     -24.2    -7.2     16.4     15.0     15.0
mean                           84.8     20.2     -65.8    3.1      22.2     11.3     10.4
stage's own worst slack        37.1     2.0      -406.0   -22.6    9.3      5.2      5.2
gap to routed, mean            +81.7    +17.1    -68.9    +0.0     +19.1    +8.2     +7.3
gap to routed, sd              18.8     26.1     97.7     0.0      16.3     19.0     18.7
============================== ======== ======== ======== ======== ======== ======== ========

Attempt E, the long nets on M4 to M7 from the global route on (placement
and clock tree stages are those of the release):

============================== ======== ======== ======== ======== ======== ========
Endpoint                       place    cts      grt      route    eco      eco_or
============================== ======== ======== ======== ======== ======== ========
``u_feeder.write_data[446]``   94.7     6.2      31.5     26.6     30.5     21.8
``u_feeder.write_data[510]``   97.3     8.0      32.7     28.3     32.3     23.3
``u_feeder.tile_input[963]``   101.7    6.4      -46.5    -50.0    -13.5    -8.6
``u_feeder.write_data[739]``   95.9     4.1      0.9      27.8     28.5     9.6
``u_feeder.write_data[50]``    81.3     3.2      -25.9    12.2     4.1      -13.8
``u_stream_load.position[17]`` 52.2     9.2      -23.5    -24.5    -13.6    -8.0
``u_feeder.write_data[675]``   99.6     6.7      2.6      30.0     30.8     11.5
``u_feeder.tile_input[935]``   81.5     35.1     -33.1    -40.0    3.0      0.9
``u_feeder.write_data[435]``   80.8     6.9      -92.0    -12.6    -13.5    -15.6
``u_feeder.write_data[438]``   80.8     19.2     -40.9    -46.2    -1.9     -3.0
``u_stream_load.position[6]``  48.0     7.2      -25.3    -9.2     -8.3     -1.9
``u_feeder.write_data[359]``   108.2    31.3     -11.6    32.5     34.1     20.5
``u_feeder.write_data[295]``   108.7    31.2     -10.0    34.5     36.2     22.2
``u_feeder.write_data[426]``   93.1     53.0     67.8     -4.2     3.5      5.9
``g_tile[3].u_tile/rst_n``     61.5     68.2     -8.7     -17.4    -18.8    -13.8
``u_stream_load.position[16]`` 54.5     13.8     5.4      4.5      21.2     9.7
``u_feeder.write_data[302]``   104.6    11.2     -46.3    -3.2     -1.9     -1.4
``u_feeder.write_data[943]``   113.9    48.8     -8.5     -14.9    36.3     20.0
``u_feeder.write_data[185]``   77.4     12.5     76.0     54.6     58.4     40.3
``u_stream_load.position[12]`` 60.1     22.1     10.5     9.4      26.2     13.7
mean                           84.8     20.2     -7.2     1.9      13.7     6.7
stage's own worst slack        37.1     2.0      -182.7   -74.7    -35.5    -40.7
gap to routed, mean            +82.9    +18.3    -9.1     +0.0     +11.8    +4.8
gap to routed, sd              30.6     36.8     31.2     0.0      17.1     20.5
============================== ======== ======== ======== ======== ======== ========

The placement estimate (M4 and M5 RC) stays where the margin record
(``top_margin``) left it: +82 ps optimistic on these endpoints, with a
spread of 19 to 31 ps.

Not attempted
-------------

A trunk of large buffers balanced to the bank band, the strip, the port
strip and the tile row was not built. The only shallower tree tried (B)
had a later insertion, not an earlier one, so it gives no figure for the
derate cost; that of the kept tree is the margin record's, about 31 ps on
every long path class, with the whole tree 2.8 ps earlier (mean insertion
457.2 ps at SS, 281.8 ps at FF, against 460.0 and 285.6) because the root
net now has the BUFx24 driver and the wide rule, which every branch shares.

A result transport stage was judged on the ECO database before recovery on
OpenROAD's extraction: the W0 to W1 class, which is also the design's worst
endpoint (``u_feeder.write_data[446]`` from ``u_feeder.result[974]``),
reads +5.2 ps, under the +18 ps at which the margin calls for the stage.
The stage is called for and was not built in this release.


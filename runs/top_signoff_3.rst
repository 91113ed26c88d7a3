Top: third whole sign-off run
=============================

This round took the top from the second whole run (top_signoff_2: setup
-17.7 ps at SS, one slew pin, IR drop 2.12% on VDD and 2.70% on VSS) to the
layout of this run, by three changes, each from a reading of the second run's
reports. The flow now ends at both levels with the leakage recovery stage.

Setup: the gap between the layout tool and sign-off
---------------------------------------------------

The second run's layout met 680 ps in the layout tool's timer (+0.31 ps)
and missed it at sign-off by 17.7 ps. The cause is the extraction, not the
timer. On the same final DEF:

====================================================== ===============
Timer and parasitics                                   Worst setup, SS
====================================================== ===============
OpenROAD, sign-off's SPEF                              -17.69 ps
OpenROAD, own extraction with the platform's via ohms  -17.69 ps
layout tool, sign-off's SPEF                           -17.07 ps
layout tool, its own extraction                        -2.40 ps
layout tool, its own extraction, older engines         -15.65 ps
====================================================== ===============

Stage by stage on the worst path (from ``g_pair[18].u_pair.read_data[67]``
to ``u_feeder.tile_input[291]``, 19 inverters across the tile row), the cell
delays agree within a picosecond, and the wire delays on the long nets are
larger in OpenROAD's extraction: 17.8 ps against 11.4 ps into the endpoint,
10.6 against 7.3 and 10.7 against 8.7 into the last inverters, and 9 ps more
on the launching branch of the clock tree. The layout tool's extraction
carries 7% more capacitance on most nets but 1.5% less resistance, and
reads these long wires faster.

The ECO stage therefore repairs in a second pass, in a session of its own
on the first pass's database, under the layout tool's sign-off aim with
late data read 3% slower and without crosstalk (which sign-off does not
count), and with slew held to 300 ps. Against OpenROAD's extraction on the
second run's layout the aim read the worst 28 endpoints as follows:

=================================================== ======== ======== ========
Endpoint                                            OpenROAD aim 3%   aim 5%
=================================================== ======== ======== ========
``u_feeder.tile_input[291]``                        -17.69   -15.56   -27.52
``u_feeder.write_data[310]``                        -14.14   -12.70   -24.65
``u_feeder.write_data[374]``                        -13.20   -8.75    -20.04
``u_stream_unload.group_word[582]``                 -11.45   -7.13    -18.52
``u_feeder.write_data[500]``                        -10.29   -13.07   -24.67
=================================================== ======== ======== ========

The trial of the second pass on the second run's ECO database took the
aim's reading from -17.47 ps (TNS -2,821 ps) to -0.80 ps, and OpenROAD's
extraction of the result read +5.91 ps with no endpoint failing and no pin
over its slew limit. A single pass under a 4% aim straight from the routed
database ended at -76.2 ps in the aim's reading, and both passes in one
session took another course (-13.5 ps after two rounds), so neither is used.

The recovery stage reads OpenROAD's extraction for the same reason.

The grid: reinforced after routing
----------------------------------

The drop of the second run peaked at clock leaf buffers at the core's north
edge and in the tile channels; averaged over 40 um squares it grew from
about 2 mV in the middle rows to 8.5 mV at the north edge and 15 mV in the
channels, which points at the spread from the bumps through the M8 and M9
mesh more than at the rails. The mesh straps were widened from 1.6 um to
2.0 um (the kit's widest on M8 and M9), the bump pads from 16 to 20 um (half
the pitch), and the rows of bumps centred on the core.

Built so at the floorplan, the grid moved the placement (+30.7 ps against
+46.1 ps), and the layout ended detailed routing at -113.8 ps and the ECO
stage at -128.7 ps. With the floorplan's grid as before, the flow reproduced
the second run's layout exactly (global route -189.47 ps, detailed route
-67.58 ps). The mesh is therefore reinforced by the ECO stage, after its
last repair, where no cell or signal wire can move: no signal is routed
above M7.

The tile's views
----------------

The tile's timing views were first written on OpenROAD's extraction of the
recovered tile. Their arcs moved by a few picoseconds, and the top's
placement and global route moved far: -406 ps at global route with the
floorplan's grid as before, -314 ps with the wider mesh, where detailed
routing then left 113 violations at the north edge (x 289 to 305 um) and
stopped. Since the recovery stage keeps every port arc, the views are
written as before, on the layout tool's own extraction of the recovered
database; they then differ from the second run's only in the tile's minimum
period (679.2 ps against 673.0 ps), and the top's layout is reproduced.

Recovery at the top
-------------------

The top's recovery stage swapped 13,100 of 19,404 candidates with no loss in
its own timer (setup +4.60 ps before and +4.61 ps after on OpenROAD's
extraction, hold +3.99 ps). OpenSTA then read three pins 0.1 ps over the
libraries' 320 ps slew limit, which the layout tool's timer read within it,
and the sign-off run of that layout (commit 14566d8, stopped once its slack
and electrical checks had reported) failed ``slew/func/SS`` and
``slew/shift/SS`` on exactly those pins while setup passed (the pending row
for setup then had nothing under it). The stage now takes back the swaps
around any pin over its limit and fails if limits are broken more than
before, and at the top it holds slew to 300 ps, as the ECO stage's second
pass does: it took back 18 swaps around 25 pins and kept 13,082, and
OpenSTA on OpenROAD's extraction then read no pin over 320 ps and setup at
+4.44 ps.

IR drop: three attempts
-----------------------

========================================================= ======== ========
Grid                                                      VDD      VSS
========================================================= ======== ========
first grid (top_signoff_1)                                9.02%    12.26%
straps twice as dense below M8, checkerboard bumps at     2.12%    2.70%
40 um, 8 um mesh of 1.6 um (top_signoff_2)
mesh widened to 2.0 um, 20 um pads, rows centred (this    2.05%    2.46%
run's grid; ``--only power,ir`` on the layout of d90afec)
the same with bumps at 32 um and 16 um pads (trial on a   2.00%    2.25%
copy of the DEF, not kept)
========================================================= ======== ========

The worst VSS point stays at a clock leaf buffer on the north edge rail
(17.2 mV, against 12.8 mV one row lower), and the worst VDD points at clock
leaf buffers inside the bank band. Bumps at 32 um took 0.2 points from the
VSS figure and left VDD at the limit, so the bump pitch is not what limits
the drop. What is left lies in the straps and rails below M8, which share
their layers with the top's signals: the denser straps of the second run
cost 57 ps at detailed routing, and any grid change at the floorplan moves
the placement and routing far (above). The IR item stays open with this
run's figure.

The whole run
-------------

The whole run of this layout was made by ``make signoff`` from an empty
build folder at commit 2e9f139, whose layout inputs are those of fc5af70
(runs/clean_build_signoff.rst). It ends in SIGNOFF OPEN: 28 checks pass,
and only ``ir`` fails, as listed in ``signoff/pending``.

===================== ============== ==============
Item                  top_signoff_2  top_signoff_3
===================== ============== ==============
setup/func/SS         -17.69 ps      +4.44 ps
hold/func/FF          +4.30 ps       +3.94 ps
slew, worst pin       328.9 ps       295.6 ps (limit 320)
IR drop, VDD / VSS    2.12% / 2.70%  2.05% / 2.46%
power, workload, TT   582.0 mW       578.3 mW
DRC, LVS, routing     pass           pass
===================== ============== ==============

Top: bump landing, mesh and the north edge strap
================================================

The clean build at commit 2e9f139 dropped 2.05% on VDD and 2.46% on VSS
against the top's 2% share (``clean_build_signoff``). The diagnosis
(``top_ir_diagnosis``) found two causes above M8, the landing of the bumps
on the mesh and the bump row that never landed, and one below it, the VSS
feed of the north edge rail. These runs act on them in that order. Each IR
figure is the sign-off command's own (``signoff run --only power,ir`` with a
copy of the top's configuration pointing at the run's DEF), at the
workload's power of 578 mW.

Bumps and mesh in the ECO stage
-------------------------------

The M8 and M9 mesh carries no signals, so the ECO stage can change it and
the bump pins on the routed database without moving a cell or a wire. The
first two attempts were made on the recovered layout of the clean build,
whose timing they leave as it was.

1. **Pads between the supplies.** Each pad is now centred between a VDD and
   a VSS M9 strap, 24 um long, so that it covers three whole straps of
   either supply. The columns and rows are centred on the core, and the M9
   straps are lengthened by up to 4.7 um at the south edge, so that the
   row at y = 24.95 um lands. The IR check then read 198 VDD and 195 VSS
   pin shapes, against 167 and 114 before.
2. **The other supply's metal under each pad.** On top of the first, each
   M9 strap of the other supply under a pad was cut 1 um clear of the pad
   (the spacing of wide M9 ends) and its piece under the pad given to the
   pad's supply, with vias to that supply's M8 straps, so that each pad
   stood on six straps of its own. This was not kept. The cut straps
   lengthen the mesh's lateral paths by as much as the landing gains.

========================================= ========= ========= ==================================
Layout                                    VDD       VSS       Worst VSS cell
========================================= ========= ========= ==================================
clean build (pads on VDD straps, 20 um)   2.05%     2.46%     ``clkbuf_leaf_33_clk``, north edge
attempt 1, pads between the supplies      1.93%     2.11%     ``clkbuf_leaf_32_clk`` (356.13,
                                                              368.82), north edge rail
attempt 2, own metal under each pad       1.94%     2.12%     the same cell
========================================= ========= ========= ==================================

The first attempt takes VDD under the limit and leaves VSS at the north
edge rail, where the diagnosis had found the VSS M5 feed 2.7 times longer
than VDD's.

The north edge strap
--------------------

The M6 strap nearest the north edge rail was VSS's at 8.64 um below it,
against VDD's at 3.24 um. The floorplan now adds one VSS M6 strap, 0.288 um
wide, 1.26 um below the edge rail (``flow/lbm_top/pdn.tcl``), whose vias
join it to the M5 and M7 VSS straps below and above. It costs one M6 strap
of routing along the north edge, over the upper bank row, and it changes
the floorplan, so the layout after it is new: its placement read +37.1 ps
against +46.1 ps, and its detailed route -18.6 ps against -67.6 ps. With
the first attempt's pads in the ECO stage, that layout dropped 1.85% on VDD
and 1.74% on VSS, and both supplies passed.

What was run and what was not
-----------------------------

The two ECO attempts ran on the clean build's recovered database in a
scratch session that applied the ECO stage's mesh step and wrote a DEF. The
north edge strap ran through the whole flow from the floorplan in a copy
of the project with its own build folder. The final figures are those of
the sign-off runs named in the README. A run with the bump rows moved 12 um
north was prepared and not measured. No grid change below M8 other than the
north edge strap was tried, and the channel straps that the diagnosis
names were left as they were.

Baskunchak-LBM specification
============================

The collision subsystem performs the streaming and collision steps of a D3Q19
multiple-relaxation-time lattice Boltzmann method on a resident sub-block of
8 x 16 x 16 sites. It has two levels. The tile (``lbm_tile``) is a hard macro
that collides one site per cycle. The top (``lbm_top``) holds ``N_TILES``
tiles, 38 SRAM macros, the feeders that move distributions between them, the
two stream ports and the APB register file. The core clock is 680 ps
(1.47 GHz) at the SS corner of ASAP7.

What is seen at the ports and in the registers is specified in the interface
document (Baskunchak-LBM interface). The floorplan is described in the
floorplan document.

Sizes
-----

====================== ========================================================
Item                   Value
====================== ========================================================
Sub-block              8 (x) by 16 (y) by 16 (z) sites, 2,048 in all, periodic
                       in every axis
Buffer                 two, A and B, each holding one sub-block
Bank                   ``fakeram_256x128``, 256 words of 128 bits, one per
                       direction and buffer, 38 in all
Bank word              one direction of the eight sites of an address
Bank address           16 z + y
Tiles                  ``N_TILES``, 8 or 4, set to 4 by the first synthesis
Tile datapath          19 distributions of one site in and out per cycle
Planned cells          53,300 a tile, 40,300 of the top's own, 253,500 in all
                       with four tiles
Planned flip-flops     about 9,000 a tile, 10,500 of the top's own
Synthesized cells      53,300 a tile, 40,300 of the top's own with four tiles,
                       253,500 in all
Synthesized flip-flops 9,395 a tile, 13,670 of the top's own with four tiles
Stream beat            256 bits, two bank words
Sub-block transfer     2,432 beats
====================== ========================================================

``N_TILES`` is a parameter of ``lbm_top``. It is set once, after the first
synthesis, to the value in {4, 8} whose total cell count (``N_TILES`` tiles
plus the top's own cells) lies nearer to 300,000. The first synthesis gave
253,500 cells with four tiles and 470,600 with eight (44,300 of the top's own),
so ``N_TILES`` is 4. The ID register reports ``N_TILES``, and the top
testbench prints it beside the timestep figure.

The plan follows the first synthesis. The first estimate of 34,000 cells a
tile and 30,000 of the top's own did not count the inverters that the scan
flip-flops and full adders need (their outputs are inverted only, about 11,800
a tile), nor the four 2,432-bit register banks of the select, transport and
write stages at the top. The locked cell limits are ceilings at twice the
first estimate, because synthesis settings move the count by about half.

With eight tiles, each of the 19 banks of the read buffer returns one word in
every cycle of a timestep and each bank of the write buffer takes one, 2,432
bits each way. This equals eight tiles of 304 bits. With four tiles every
word serves two cycles, so the banks run at half that rate. The read and write
buffers are separate macros, so every bank has at most one access a cycle and
single-port macros serve.

A stream beat carries two consecutive words of the sub-block order. Their
directions differ (``d`` and ``d + 1``, or 18 and 0), so they fall in
different banks, and a load or an unload moves one beat a cycle. A sub-block
then takes 2,432 cycles (1.65 us).

Timestep
--------

Streaming is done by pulling. For the home address ``16 z + y``, bank ``d``
of the read buffer is read at address
``16 ((z - c_dz) mod 16) + ((y - c_dy) mod 16)``. The 128-bit word is rotated
by fixed wiring so that lane ``x`` takes lane ``(x - c_dx) mod 8``. Lane ``x``
of the 19 rotated words is the input of tile ``x``, with direction ``d`` in
bits ``16d+15`` to ``16d``. The result of tile ``x`` is written to lane ``x``
of every bank of the write buffer at the home address. The modulo in the
address gives the periodic wrap in y and z, and the rotation gives it in x.

A timestep reads the current buffer at all 256 home addresses, one a cycle,
and writes the other buffer. At its end the written buffer becomes current
(the swap). A run of an odd number of timesteps
changes the current buffer, and an even number leaves it as it was.

The first reads of a timestep need words written in the last cycles of the
one before. For example, home address 0 reads direction 15 (0, 1, 1) at
address 255, which is the last address written. The controller therefore
lets the previous timestep drain and times the next one so that its first
read is sampled in the cycle after the last write, with no forwarding or
hazard check. It counts the results of tile 0, which stand for every tile,
so the timing holds for any tile latency.

Top pipeline
------------

Each home address passes the stages below, one cycle each.

======== =========================================================== ===============
Cycle    Work                                                        Place
======== =========================================================== ===============
A        address counter, registered                                 controller
A1       request register, 19 read addresses from constant offsets,  bank pair
         registered
S        address at the SRAM, sampled at the end of the cycle        bank pair
R0       SRAM data 218 ps after the clock, buffer select, select     bank pair
         register
R1       lane rotation (wiring), transport register                  tile channel
T0 to TL tile, from input register to output register                tile
W0       result register, at the tile's east edge                    tile channel
WT       result transport register                                   between the
                                                                     channel and the
                                                                     strip
W1       transport register, load data select                        transport strip
W2       write register, drives the write data of both banks of the  bank pair
         pair
W3       SRAM write, with ``ce`` and ``we`` on the write buffer's    bank pair
         bank only
======== =========================================================== ===============

R0 is the tightest of the top's stages. Of the 680 ps period the SRAM access
takes 218 ps and the setup uncertainty 20 ps, which leaves about 440 ps, less
the register's setup time, for the buffer select and the wire within the
pair's channel. Every other stage is a register-to-register hop of at most
about 500 um with little logic. The controller's requests reach the 19 pairs
through a request register in each pair (A1). The tile's outputs are weak
drivers, so their first register (W0) stands beside its ``f_out`` pin in
the channel east of the tile. WT stands halfway to the pair where the hop
from W0 to W1 is longer than the 450 um that one cycle carries in this
layout (Baskunchak-LBM floorplan, section Wire reach in one cycle), and W1
stands by the pair. The tile's inputs leave it little of the cycle, so
each R1 register stands beside its ``f_in`` pin in the channel west of the
tile.

The last write of a timestep is made ``L + 10`` cycles after the cycle A of
its address, where ``L`` is the tile latency. The controller counts tile 0's
results one cycle after W0, beside WT, so that the write request, the drain,
the next timestep's launch and the buffer swap follow the results through
WT together. The cycle A of the next timestep's first address can come one
cycle before the last write, because its read is sampled two cycles later.
With eight tiles a timestep takes ``264 + L`` cycles.

With four tiles, tile ``t`` takes lane ``t`` in the first cycle of each
address and lane ``t + 4`` in the second. The read address advances every
second cycle, the select register holds its word for two cycles, and the
write register assembles the word over two cycles and writes it once. A
timestep takes ``520 + L`` cycles.

The target is a fill of at most 28 cycles beyond ``2048 / N_TILES``, that is,
at most 540 cycles a timestep with four tiles and 284 with eight. At ``L`` of
14 either count leaves six cycles for added transport stages. The top
testbench measures the timestep length in a sustained run.

Tile pipeline
-------------

The tile applies the arithmetic of `Collision arithmetic`_ to one site per
cycle. Its latency ``L`` from input register to output register is 12
cycles, two under the limit of 14.

======== =====================================================================
Stage    Work
======== =====================================================================
0        input register for ``f_in``, ``f_in_valid`` and ``coef``
1 to 2   momentum sums, then their radix-4 Booth digits; the coefficients'
         digits are registered once
3 to 4   six momentum products, a carry-save tree into a sum and carry
         register, then the carry-propagate adder and the rounding at 14
         fraction bits
5 to 6   sums of the products, then the 15 scaled deviations
7 to 8   15 relaxation products in the same two-stage form, rounded at 15
         bits
9 to 10  inverse transform at 25 fraction bits, shared terms, then the 19
         sums ``A_i``
11       the 15 rounded directions (``f - D`` with saturation) and the
         residual correction for directions 0, 1, 3 and 5
12       ``f - D`` for the four derived directions, output register
======== =====================================================================

The even moments enter two stages late and the q and m moments four stages
late, from taps of the delay line that carries the input distributions to
the update, because they need no product. The library's full adders take 60
to 90 ps at SS, so the momentum sums and the energy-squared deviation each
take a stage of their own. The four derived directions are formed from the
rounding residuals of the others, which equals the sums of the conservation
rules because the exact changes conserve mass and momentum. The valid bit
travels with its site. The intermediate widths are given in
`Collision arithmetic`_.

The tile holds its own clock gate at the root of its clock tree, in a wrapper
around the kit's integrated clock gate. The gate is open while ``clk_en``,
``scan_en`` or the tile's reset is asserted.

Stream load and unload
----------------------

Both ports use the sub-block order of the interface document. Beats are
registered at the port in the port strip and carried to and from the
transport strip by further register stages, because the farthest banks are
more than 500 um from the west edge.

A load writes the buffer that is not current. At W1 the load data select puts
the two words of a beat on the write paths of their banks, and W2 and W3
follow as in a timestep. The beat's write request leaves the stream load one
stage ahead of its data, because it passes the controller's write register
and the pair's request register where the data passes W1 alone. The write
path takes a beat every cycle, so ``s_axis_tready`` never falls within a
load. After the last beat it stays low
until the loaded buffer has become current, so that a second load cannot
overwrite a sub-block that is still waiting.

An unload starts on an unload command and reads the current buffer, two
words a cycle. Reads are issued on credit from an output FIFO in the port
strip, which drives ``m_axis``. The issuer holds one credit for each free
FIFO entry, spends one on each read, and gets it back when a beat is taken at
the port. The FIFO must be at least as deep as the round trip, which is the
number of cycles from a read's cycle A to its FIFO write plus the number from
a handshake at the port to the returned credit at the issuer. The read takes
A, A1, S, R0, the group register, the gather register and the FIFO write, and
the credit takes the beat at the port and the credit register, so the round
trip is nine cycles.

The read data is gathered along the bank rows. The lower row holds the even
directions and the upper row the odd ones, and each row is cut into a west
and an east group, with direction 18 a group of its own. The two words of a
beat are consecutive directions, so they never fall in one group. Each pair
tags its word as the beat's low or high word, and each group register takes
the OR of its tagged words with one bit for the half. The gather register in
the port strip then ORs the five groups into the two halves of the beat. The FIFO holds nine beats, its output register included.
It keeps one beat a cycle and loses no beat when ``m_axis_tready`` falls.

Load and unload can run together, because they use different buffers and so
never meet on a bank. The loaded buffer becomes current at the edge that
writes its last beat. If an unload is in progress at that edge, the loaded
buffer becomes current when the unload ends instead, so that the unload sends
one sub-block throughout. An unload counts as in progress from the second
cycle after the core takes its request until its last beat is taken, so an
unload taken just before the last write sends the loaded sub-block.

Commands
--------

The register map is given in the interface document. A CONTROL write carries
one of two commands, start or unload, from the ``pclk`` domain to the core
through a four-phase handshake.

====== ====== ===============================================================
Phase  Domain Action
====== ====== ===============================================================
1      pclk   the write is accepted, the command kind, TIMESTEPS and the
              coefficients are copied into the held data, ``busy`` is set,
              and the request rises once the acknowledge is low
2      clk    the core sees the request, captures the kind and the timestep
              count from the held data and the coefficients one cycle later,
              runs or refuses the command, sets the completed count and the
              refused flag, and raises the acknowledge
3      pclk   the register file sees the acknowledge, copies the count and the
              refused flag, sets ``done``, clears ``busy`` and lowers the
              request
4      clk    the core sees the request low and lowers the acknowledge
====== ====== ===============================================================

The held data lasts from the accepted CONTROL write until the next one, and
no reset clears it. The TIMESTEPS and coefficient registers that APB reads
and writes are kept apart from it. The next CONTROL write can be accepted
only after ``busy`` has fallen, and ``busy`` falls in one of three ways. The
acknowledge rises no earlier than the capture. A drop follows a core reset,
which ends the command. After an APB reset the core's last capture is over
before the first CONTROL write (see `Resets`_). A command met by an APB
reset is therefore either lost or runs as written. The count and the refused
flag stay stable from phase 2 until the core accepts the next command, which
cannot happen before phase 4. The acknowledge is raised only when the
command has completed or been refused, so ``done`` and ``COMPLETED`` change
together. The core decides in the cycle after it takes a request, and a
count of 0 completes then.

Most refusals are decided in the register file with ``pslverr``. The register
file sees the core's load and unload state through synchronizers that lag,
so the core checks again and refuses a start that arrives while a load is in
progress. A start that meets the first beat of a load in the same cycle is
refused.

The core accepts a request only after it has seen it low since its own reset
ended and since its previous command. It raises ``core_ready`` once it has
seen the request low after its reset, so the register file never issues a
command that the core would not take. If the register file is reset while a
command runs, the request falls before the acknowledge rises. The command
then runs to its end without an acknowledge, and a request that is high by
then belongs to a new command and is accepted at once.

If the register file sees ``core_ready`` fall while a command is pending, it
drops the command and lowers the request. A fall of ``core_ready`` seen in
the same ``pclk`` cycle as the acknowledge also drops the command.

Clocks and crossings
--------------------

========= ======= ============== ===========================================
Clock     Port    Functional     Scan shift
========= ======= ============== ===========================================
core      clk     680 ps         5.0 ns
APB       pclk    10 ns          5.0 ns
========= ======= ============== ===========================================

The two clocks are asynchronous. Only the signals below cross between them,
each through a two-flip-flop synchronizer in a wrapper or as held data.

=============================== ========== ==================================
Signal                          Direction  Scheme
=============================== ========== ==================================
command request                 pclk to    four-phase level, synchronizer
                                clk
command acknowledge             clk to     four-phase level, synchronizer
                                pclk
command kind, timestep count,   pclk to    held data, from an accepted
coefficients                    clk        CONTROL write until the next one,
                                           not cleared by a reset
completed count, refused flag   clk to     held data, stable while the
                                pclk       acknowledge is high
``core_ready``                  clk to     synchronizer
                                pclk
``current``, ``load_active``,   clk to     one synchronizer each,
``unload_active``,              pclk       ``load_error`` sticky in the core
``load_error``
=============================== ========== ==================================

The coefficients are held in the core from the accepted start and driven to
every tile through the transport strip. They are stable for the whole run.

Resets
------

Each reset passes a two-flip-flop synchronizer in its own domain and is
applied synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. The outcome of each reset at the ports and in the registers, and each
minimum length, are given in the interface document.

A core reset alone clears the controller, the stream ports, the output FIFO,
the acknowledge and the core's copy of the status. The top drives each
tile's reset from the synchronized core reset, and the tile's clock gate is
open while that reset is asserted, so the valid bits clear even though the
controller's reset value of ``clk_en`` is 0. The register file sees
``core_ready`` fall, drops a pending command, and refuses commands until
``core_ready`` has risen again.

An APB reset alone clears the register file and its request, but not the
held data of the command crossing. The core sees only the request fall. A
command that it is running then ends without an acknowledge, as described
under `Commands`_, so this reset never starts or stops a run.

The steps below hold in the functional mode, with each reset low for at
least four ``pclk`` periods and the ``clk`` period at most half the ``pclk``
period.

- An APB reset that is low for four ``pclk`` periods spans four rising edges.
  The first may be lost to metastability, the next two fill the
  synchronizer, and the fourth applies the reset to every register of the
  domain. The synchronizer also takes two edges to release the reset, so the
  registers take it at three edges at least, and the first CONTROL write
  after the reset completes at least three ``pclk`` periods after the
  request fell.
- The core reset lasts at least eight ``clk`` periods, against four for its
  own synchronizer. It must be long enough for the register file to see
  ``core_ready`` fall, or a pending request would stay high and never be
  acknowledged. ``core_ready`` is low for the length of the reset to within
  one ``clk`` period, at least three and a half ``pclk`` periods, which
  spans at least three ``pclk`` edges. At most one of them is lost to
  metastability.
- The tile's gate is open from the first cycle of the tile's reset, so one
  enabled edge clears the valid bits. The tile's reset follows the core's by
  one ``clk`` edge and lasts as long.
- After an APB reset has lowered the request, the core can still see it
  high for up to three ``clk`` edges, take it at the third and capture the
  coefficients at the fourth. An acknowledge that is high then, or rises at
  those edges, falls by the fourth. Four ``clk`` periods are at most two
  ``pclk`` periods, so all of this is over at least one ``pclk`` period
  before the first CONTROL write after the reset, which is the first that
  can change the held data, and a new command never takes the old
  acknowledge for its own. The request is low for at least six ``clk``
  periods, so the core always sees the fall. These steps need only four
  ``clk`` periods to be shorter than three ``pclk`` periods, and the rule on
  the clock periods keeps one ``pclk`` period in hand.

Scan
----

Every flip-flop is a scan flip-flop. Chains never mix clock domains and hold
at most 1,000 flip-flops, and the flow aims at 900. The chains are stitched
in the layout, by location, after a first global placement.

============ =========================== ===================== ==============
Level        Chains                      Flip-flops per chain  Scan ports
============ =========================== ===================== ==============
tile         ``S_T`` = 11, ``clk``       854 or 855            ``scan_in``,
                                                               ``scan_out``
                                                               [10:0]
top, own     19 on ``clk``, 1 on         about 880 on ``clk``  part of the
             ``pclk``                                          top's ports
top, ports   ``11 N_TILES + 20``, 64                           ``scan_in``,
             with four tiles                                   ``scan_out``
============ =========================== ===================== ==============

Eleven tile chains follow from the planned 9,000 flip-flops at 900 a chain,
with one to spare, and hold the 9,395 flip-flops that the first synthesis
counted. The top's own ``clk`` flip-flops, 15,496 in the layout of release
1.2 and 16,713 with the WT registers (four tiles), would put 1,045 on each
of 16 chains, over the limit, so the top has 19 ``clk`` chains (880 each). The ``pclk`` domain has a few hundred flip-flops and one chain. The
order of the top's scan ports is given in the interface document.

In shift mode ``scan_en`` opens every tile clock gate and holds the ``ce``
of every SRAM low, so the shift neither depends on ``clk_en`` nor disturbs a
macro.

Clock gating
------------

In functional mode the controller raises a tile's ``clk_en`` one cycle before
the first site of a timestep and lowers it when ``f_out_valid`` has returned
to 0. The tiles are gated between timesteps and whenever no run is
active, through loads, unloads and idle time.

Clock trees
-----------

Each level builds one tree for ``clk`` and one for ``pclk`` from its clock
port, of LVT buffers (BUFx4, BUFx8 and BUFx12f, BUFx12f at the root), routed
on M4 and above. The tree is planned against the targets below, at SS in
both modes, and the same figures are read at FF.

============================== ==============================================
Item                           Target
============================== ==============================================
skew between flip-flops        at most 60 ps for each clock and level
slew at any pin of the tree    at most 80 ps
insertion delay, top ``clk``   at most 500 ps to the flip-flops
tile clock pin                 earlier than the top's flip-flops by the tile's
                               own insertion delay (192 to 224 ps at SS, 113
                               to 134 ps at FF, from its timing views), so
                               that the tile's flip-flops lie within 60 ps of
                               the top's mean arrival
SRAM clock pin                 up to 120 ps before the top's flip-flops,
                               which the read stage R0 takes as margin
stream, APB and scan port      within 30 ps or 5% of the mean flip-flop
registers                      arrival, whichever is larger, because the port
                               budgets count from that mean
============================== ==============================================

The top's tree runs from the clock pin on the west edge to flip-flops up to
about 750 um away, through about 12 buffer levels, which sets its insertion
delay. The tree builder takes the tiles' insertion delay from their timing
views. It balances an SRAM clock pin with the flip-flops, so the clock tree
stage feeds the leaf buffer of each SRAM that is less than 15 ps ahead of
the mean flip-flop arrival from one level higher. The route stage repairs
every clock net whose extracted slew passes 75 ps at a pin, ahead of its
timing repair: a stronger or centred driver, a 0.16 um rule on M6 with the
net held to M6 and M7, or the net's loads split between its driver and a
copy of it. The ECO stage checks the slew again before and after its last
repair and changes a clock net only where one is over that limit.
Hold is repaired after the tree at SS and FF together, and again on the
extracted wires after routing. The project's clock tree report measures
every row of the table on a level's final layout at SS and FF in both modes
(``make clock-tree-LEVEL``).

Modes and timing targets
------------------------

====== ============ ============================================
Mode   Name         Case analysis
====== ============ ============================================
func   functional   ``scan_en`` = 0
shift  scan shift   ``scan_en`` = 1
====== ============ ============================================

======================= ====================================================
Target                  Value
======================= ====================================================
core clock              680 ps (1.47 GHz) at SS, 0.63 V, 100 C, with 5% OCV
hold                    at SS and FF
clock uncertainty       20 ps setup, 8 ps hold, in every mode
APB clock               10 ns, asynchronous to the core clock
scan shift              200 MHz on both clocks
stream ports            272 ps input and output delay
APB ports               4.5 ns input and output delay
tile latency            at most 14 cycles
timestep fill           at most 28 cycles beyond ``2048 / N_TILES``
Vt mix                  at most 28% SLVT and at least 35% RVT of the cells,
                        in every tile and in the top
static IR drop          at most 3% on VDD and on VSS
======================= ====================================================

The SRAMs have only a typical timing view, so they are derated by 10% and
every figure on a path through them is an estimate.

A stream output leaves 680 - 272 - 20 = 388 ps for the clock arrival at the
port register, its clock-to-output delay and the wire to the pin. A stream
input leaves the same, less setup, for the wire and the clock arrival. The
stream port registers are therefore placed in the port strip, next to their
pins, and clocked near the mean arrival of the clock tree. The APB ports leave
5.5 ns of the 10 ns period and are not critical.

Floorplan
---------

The top is an L. Its bounding box is twice as wide as tall, and its northeast
corner (35% of the width and half the height) is left to the chip's HBM PHY.
The stream and APB ports are on the west edge, with no pins on the notch
edges, and plain channels between tiles are at most 12 um. The floorplan
document gives the outline, the placement of the banks, the tiles and the
strips, and the pin order.

The tile is 1:2 (width to height) at 66% utilization. The plan of 6,000 um2
of cells gave about 68 by 136 um. The first synthesis gave 8,393 um2 with
every flip-flop counted as its scan version, which put the tile's die at
81.378 by 162.81 um, and that outline was fixed at RTL freeze. Data flows
west to east inside it.

===== =======================================================================
Edge  Pins
===== =======================================================================
west  ``f_in[303:0]``, ``f_in_valid``
east  ``f_out[303:0]``, ``f_out_valid``
north ``clk``, ``clk_en``, ``rst_n``, ``coef[239:0]``, ``scan_en``,
      ``scan_in``, ``scan_out``
===== =======================================================================

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Power
-----

The static IR drop of 3% is shared between the levels, because their drops
add. A tile may drop 1% from its M6 supply pins to its cells, and the top may
drop 2% from the bumps to the tile pins, the SRAM pins and its own cells. The
top is fed from a bump array on M9 whose pitch is an integration assumption
given in the floorplan document.

Each SRAM counts as 3 mW while accessed, so the 38 SRAMs count as 114 mW
during a run. The top's analysis takes each tile's
power from the tile's own sign-off run, so the tiles' current is part of the
top's drop. This will be confirmed by the first complete sign-off run of the
top.

The tile carries its grid up to M6, with supply pins on M6, so the top can
route M7 over it. The top carries power on M8 and M9, with M5 straps over the
SRAMs, whose supply pins are M4 straps, and M7 straps over the tiles.

Vt and leakage recovery
-----------------------

Closure uses LVT and SLVT cells where the multiplier and tree paths need
them. After routing, a recovery stage at each level swaps cells to RVT where
slack allows, and setup and hold are timed again at every corner after each
pass. The cells on the tile's port paths are left untouched, so the tile's
timing views stay valid for the top. The tile is recovered before the top
takes its views. Each level reports its Vt mix and its TT leakage before and
after recovery.

.. include:: arithmetic.rst

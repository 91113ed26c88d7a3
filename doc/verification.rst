Verification of the layout
==========================

The sign-off command checks the testbenches, equivalence, timing and the
physical rules of each level. Three checks of the project's own cover what it
does not: a shift through every scan chain of the latest layout, the control
outputs after reset in a four-state simulation, and an equivalence proof of
the latest layout in CI. Each is a make target per level, and each fails when
it cannot run (a missing file, a simulation that stops early, an unparsed
report line or an undecided proof).

=========================== ============================================ ========
Target                      Input                                        Run time
=========================== ============================================ ========
``scan-shift-<level>``      netlist of ``build/<level>/final.def`` and   3 s
                            ``build/<level>/scan_chains.txt``
``four-state-<level>``      the level's RTL, then the netlist of         4 s
                            ``final.def`` with the netlists of its
                            hardened blocks
``equiv-<level>``           the RTL and the netlist of ``final.def``     15 to 25 s
=========================== ============================================ ========

The make variable ``CHECK_TARGETS`` lists the six targets, and
``CHECK_THREADS`` (default 4) sets the threads of every run. The netlist is
written by OpenROAD from the level's ``final.def`` into
``build/checks/<level>/layout.v``, without fill, decap and tap cells. Gate
simulations use the platform's cell models. These exist for RVT only, so the
LVT and SLVT cells are simulated as copies of the RVT models under their own
names, written to ``build/checks/asap7_cells.v``.

Scan shift
----------

The netlist is simulated in shift mode: ``scan_en`` high, every clock at
5.0 ns, functional inputs idle, every register unknown at power-up. Each scan
input is driven with zeros, a single one (one cycle later on each chain, so
that chains cannot stand in for one another), zeros again and random bits,
each run longer than the longest chain. ``scripts/scan_shift.py`` then
requires every bit sampled at ``scan_out`` from cycle ``L - 1`` on to equal
the bit driven ``L - 1`` cycles earlier, inverted when ``L`` is odd, since
every ``SDFHx`` stage inverts. ``L`` is the chain's length in
``scan_chains.txt``.

Before the simulation the script also requires:

- every chain of the level's plan to be listed, with as many flops as its
  stated length, and at most 1,000;
- every scan flop of the netlist to be on exactly one chain;
- every bit of ``scan_in`` and ``scan_out`` to belong to a chain.

At the top each tile is replaced by a stand-in with one flop on every scan
pin, so that each tile chain shows at the top's ports as a chain of length 1
that does not invert. The stand-in also reports its ``scan_in`` pins at every
edge, and each must carry the top's ``scan_in`` bit ``11 t + n`` for tile
``t`` and pin ``n``. A consistent swap of two tile pins on both the input and
the output side passes at the ports and is caught only there. The tiles' own
chains are checked at the tile level.

The check was seen to fail on a copy of the tile's netlist in which the
``SI`` nets of the 401st flops of chains 2 and 5 were swapped::

    FAIL lbm_tile scan shift: chain 2: 447 wrong bits from cycle 1726, expected length 854; it follows scan_in[5] after 854 cycles
    FAIL lbm_tile scan shift: chain 5: 447 wrong bits from cycle 1726, expected length 854; it follows scan_in[2] after 854 cycles

Four-state control outputs
--------------------------

The level is simulated in four states with every register unknown at
power-up, first from its RTL and then from the netlist of its latest layout.
The top's netlist runs with the tiles' own layout netlists and the project's
model of the SRAM. Clocks run at their functional periods (680 ps and
10 ns), and the inputs are held at idle values: no site, no beat offered or
taken, no APB transfer and ``scan_en`` low.

======= ============================================================= ==================================================
Level   Reset                                                         Control outputs
======= ============================================================= ==================================================
tile    ``rst_n`` low at one clock edge, the minimum of a synchronous ``f_out_valid``, ``scan_out``
        reset
top     ``rst_n`` and ``presetn`` low from power-up for 40 ns, their  ``s_axis_tready``, ``m_axis_tvalid``,
        minimum length (Baskunchak-LBM interface, Resets)             ``m_axis_tlast``, ``apb_pready``, ``apb_pslverr``,
                                                                      ``scan_out``, and ``apb_prdata`` at the edge that
                                                                      completes a read
======= ============================================================= ==================================================

Every control output is sampled midway between clock edges for 300 clock
cycles after the reset. The top then reads ID, STATUS, TIMESTEPS, COMPLETED,
COEF0, COEF14 and one unused address, and is sampled for 300 more cycles. A
run passes only if no sample is unknown and the bench reaches its end. Data
outputs (``f_out``, ``m_axis_tdata``) are not checked.

The check was seen to fail on a copy of the RTL without the reset of the
output FIFO's ``out_valid`` register::

    four-state: m_axis_tlast unknown in 895 samples
    four-state: m_axis_tvalid unknown in 895 samples
    four-state: 904 samples, 1790 unknown

Equivalence
-----------

The equivalence checker proves the netlist of the latest layout equal to the
RTL. The reference is written from the RTL as a flat design of word-level
cells, with the tile as a black box at the top and the SRAMs as library
macros, compared at their pins. ``scan_en`` is held at 0, and ``scan_out`` is
removed from the reference and from a copy of the netlist, since the RTL ties
it low and the layout drives it from the chains. Every clock is listed
(``clk``, and ``pclk`` at the top). With two clocks the checker's rule against
pulses on clocks and resets is turned off, so glitches and crossings are left
to the sign-off crossing check.

The search is guided by the stages of a second synthesis run, which gives the
same netlist as the flow's own run from the same inputs. Registers are
compared free rather than one to one by name, because the paired comparison
left every register undecided on this design even for the unplaced netlist.
The wall-clock budget is 900 s (``EQUIV_WALL``). Only an exit status of 0
passes. A difference (1), no answer within the budget (2) or a refused job
fails.

The check was seen to fail on a copy of the tile's routed netlist in which
one ``AND2x2`` was replaced by an ``OR2x2``: the checker found a difference
and exited with 1 after 51 s.

Results
-------

Runs on the tile routed through detailed routing (commit 0ecb367) and the
top through its ECO stage on the routed database (commit 583d537), with four
tiles. The top's netlist runs with the tiles' own layout netlists.

=============== ================================ ======================================
Check           ``lbm_tile``                     ``lbm_top``
=============== ================================ ======================================
scan shift      pass: 11 chains of 854 and 855   pass: 17 own chains over 4,002 cycles,
                                                 and 44 tile chains at the tile pins
four-state RTL  pass                             pass, 904 samples
four-state      pass: 300 samples, 0 unknown     pass: 904 samples, 0 unknown
netlist
equivalence     pass                             pass, ``scan_en`` held at 0
=============== ================================ ======================================

Every chain of both levels now ends on a register that the reset sets, so
``scan_out`` is known after reset in the functional mode, at the tile since
the first whole sign-off run and at the top since its chains were stitched
again with that rule before its first routing.

Clock tree and utilization
--------------------------

Two measurements of each level's latest layout (``build/<level>/final.odb``
and ``final.def``) stand beside the checks above. Neither rebuilds the
layout, and both run with ``CLOCK_THREADS`` (default 4).

=========================== ============================================= ==================
Target                      Input                                         Run time
=========================== ============================================= ==================
``clock-tree-<level>``      ``final.odb``                                 25 s (tile), 41 s
                                                                          (top)
``utilization-<level>``     ``final.def``, and at the tile also           5 s each
                            ``2_floorplan.def``
=========================== ============================================= ==================

The clock tree report loads the level as the layout stages do, with the
SS and FF corners, the tile's timing views at the top, and the SDC read again
against the built tree, once in the functional and once in the shift mode. A
routed database is extracted in the same session and timed through the SPEF
written beside the report, because the route stage's own SPEF can be replaced
by a later run of that stage while ``final.odb`` stays as it was. Earlier
stages are timed on estimated wires, as the flow times them.

Each clock is followed from its port through buffers, inverters and clock
gates to its sinks. At every flip-flop clock pin the arrival of the active
edge is the midpoint of its early and late values, which is the arrival
without derating because the derates are symmetric. For each clock, corner
and mode the report gives the minimum, mean and maximum arrival, the skew
(maximum less minimum) and the worst late slew at the sinks and at any pin of
the tree. The insertion delay is the latest flip-flop arrival.

Every SRAM clock pin is taken at its midpoint, like a flip-flop, and its
lead on the mean flip-flop arrival of its clock is listed. At every tile
clock pin the tile's own tree is added from the ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of pin ``clk`` in the tile's view, at the slew
measured at the pin. These tables give only the earliest early and the latest
late arrival inside the tile, so the tile's flip-flops are taken to span from
the early pin arrival plus the shorter path to the late arrival plus the
longer, and both ends of that range are judged. The midpoint of the range
would compare better with the top's mean, which is an arrival without
derating, but it would leave the spread of the tile's own flip-flops
unchecked, whereas the plan places every one of them within 60 ps. The ends
also carry the early and late derates, which the top's mean leaves out, so
the check is stricter than the plan by about the derate (6% of the arrival
at SS).

The port registers are the nearest registers to every stream and APB port
at the top, and to every ``f_in``, ``f_out`` and ``coef`` port at the tile,
found through the logic of each port's fan-in or fan-out. Ports that reach
only other ports (some ``apb_prdata`` bits decode ``apb_paddr`` alone), have
no load or are driven by tie cells have no register and are counted apart.
The limits are the rows of the clock tree plan in the specification (section
"Clock trees"), as make variables:

============================================= ============================== ===============================
Limit                                         Where                          Variable
============================================= ============================== ===============================
skew at most 60 ps                            flip-flops of each clock, SS   ``CLOCK_SKEW_MAX``
                                              and FF
slew at most 80 ps                            every pin of the tree, SS      ``CLOCK_SLEW_MAX``
within max(5% of the mean arrival, 30 ps) of  every port register, SS and FF ``CLOCK_PORT_SHARE``,
the mean flip-flop arrival of its clock                                      ``CLOCK_PORT_FLOOR``
insertion delay at most 500 ps                latest flip-flop of the top's  ``CLOCK_INSERTION_MAX_lbm_top``
                                              ``clk``, SS
both ends of the range of a tile's            every tile at the top, SS and  ``CLOCK_TILE_OFFSET_MAX``
flip-flops within 60 ps of the top's mean     FF
flip-flop arrival
0 to 120 ps before the mean flip-flop         every SRAM clock pin, SS and   ``CLOCK_SRAM_LAG_MAX``,
arrival of its clock                          FF                             ``CLOCK_SRAM_LEAD_MAX``
============================================= ============================== ===============================

The plan sets no insertion delay for the tile, so it is judged only if
``CLOCK_INSERTION_MAX_lbm_tile`` is given. ``CLOCK_SRAM_LAG_MAX`` is the
lateness that an SRAM pin is allowed, 0 ps by the plan.

The target prints one verdict line per check and fails if a limit is missed,
a clock has no buffer or inverter, a flip-flop gets no arrival of its edge, a
port reaches no register, a tile or SRAM instance of the layout is not
reached by a clock or gets no arrival, a tile view lacks its tree tables, or
a report section is missing or has a line that cannot be parsed.
``CLOCK_STAGE`` (``place``, ``cts``, ``grt`` or ``route``) measures that
stage's database in place of the latest.

The report uses the router's timer, which passes both clock edges through
the tile's clock gate in the shift mode. OpenROAD's timer, with ``scan_en``
held at 1, passes only the falling transition through that gate. The gate's
Liberty view gives a conditional fall arc, whose condition is then true,
beside an unconditional arc, and that timer appears to drop the unconditional
one. In that timer all 9,395 flip-flops of the tile get no rising clock edge
in the shift mode.

Utilization counts the standard cells against the real outline. The die
polygon is read from the DEF's ``DIEAREA`` (the top's L has six corners), and
the core polygon is the die drawn in by the core margin. The free area is
the area of the placement rows less any part of them under a keep-out (a
macro with the level's halo, or a hard placement blockage). At the top the
rows were cut at the halos and removed from the channels and beside the tile
row, so the core polygon less its keep-outs is also given.

====== ==================================================================
Figure Meaning
====== ==================================================================
(a1)   every standard cell, over the free area
(a2)   standard cells without fill and decap (taps counted), over the free
       area
(a3)   standard cells without taps, fill and decap, over the free area
(a4)   the cells of (a3), over the core polygon less its keep-outs
(b)    the cells of (a3) and the macros, over the die polygon
====== ==================================================================

The specification's 66% is figure (a3) on the floorplan, where the outline
is sized from the synthesized cells with every flip-flop counted as its scan
version (8,393.0 um2 over 12,726.4 um2 of rows, 65.95%, which the README's
table gives as 66.0%). The sign-off command's 70.4% is figure (a2) on the
routed tile: 8,894.9 um2 of cells after the tree, hold and repair buffers,
plus 60.8 um2 of taps, over the same rows (70.37%). The target is therefore
held on the tile's floorplan, within 1 point (``UTILIZATION_TOLERANCE``) as
the floorplan check in CI holds it, and the latest layout is measured beside
it without a limit. The top has no utilization target.

The clock tree plan was checked at commit 0cd698f on the top's clock tree
database (``build/lbm_top/4_cts.odb``, stage ``cts``, estimated wires, sha256
9b212fc18534) and on the tile's routed layout (``build/lbm_tile/final.odb``,
extracted, sha256 d2184b863aba). The files that the stamps of the top's
floorplan, placement and clock tree stages record match those of commit
0ecb367 (tile channels of 24 um). Every run gives the same figures in both
modes.

======================================================= ==============================================
Run                                                     Result
======================================================= ==============================================
``make clock-tree-lbm_top`` on the ECO stage's layout   fail, 8 of 34 checks. Skew 61.9 ps at SS on
(commit 583d537)                                        ``clk`` (409.2 to 471.2 ps), mean 425.3 ps,
                                                        latest flop 471.2 ps against 500 ps. The
                                                        SRAM pins lead the mean by -9.3 to 105.9
                                                        ps at SS, one of them (pair 18, bank A)
                                                        9.3 ps late. One port register,
                                                        ``u_stream_load.position[12]``, is 35.4
                                                        ps from the mean at SS. The tiles' flops
                                                        lie -16.9 to +54.2 ps from the mean. Each
                                                        failing check fails in both modes.
``make clock-tree-lbm_top CLOCK_STAGE=cts``             fail, 2 of 34 checks (insertion in both
                                                        modes). The latest ``clk`` flip-flop is at
                                                        489.1 ps at SS and the mean at 465.9 ps,
                                                        against 450 ps. The tiles' flip-flops lie
                                                        -31.4 to +35.3 ps from the mean at SS and
                                                        -23.9 to +22.1 ps at FF (range midpoints
                                                        within 4.2 ps). The SRAM pins lead by 18.7
                                                        to 83.6 ps at SS and 10.1 to 53.5 ps at FF.
                                                        Skew 29.2 ps (SS) and 21.2 ps (FF) on
                                                        ``clk``, 4.5 and 4.9 ps on ``pclk``, worst
                                                        slew 68.8 ps, port registers at most 23.3 ps
                                                        from the mean. 705 buffers in 15 levels on
                                                        ``clk``, 11 in 3 on ``pclk``.
``CLOCK_INSERTION_MAX_lbm_top=500``                     pass, 34 checks
``CLOCK_INSERTION_MAX_lbm_top=500``                     fail, 2 of 34 checks (the tile lines at SS,
``CLOCK_TILE_OFFSET_MAX=30``                            every tile beyond 30 ps)
``CLOCK_INSERTION_MAX_lbm_top=500``                     fail, 4 of 34 checks (the SRAM lines, 6 SRAMs
``CLOCK_SRAM_LEAD_MAX=50``                              at SS and 4 at FF lead by more than 50 ps)
``CLOCK_INSERTION_MAX_lbm_top=500``                     fail, 2 of 34 checks (the SRAM lines at FF,
``CLOCK_SRAM_LAG_MAX=-15``                              where 15 SRAMs lead by less than 15 ps)
``make clock-tree-lbm_tile``                            pass, 14 checks. Skew 11.5 ps at SS (204.0 to
                                                        215.6 ps) and 11.6 ps at FF (118.1 to 129.7
                                                        ps), worst slew 52.1 ps, port registers -6.1
                                                        to +6.2 ps from the mean. 325 buffers and the
                                                        clock gate in 6 levels.
``make clock-tree-lbm_tile``                            fail, 2 of 16 checks (latest flip-flop at
``CLOCK_INSERTION_MAX_lbm_tile=200``                    215.6 ps)
======================================================= ==============================================

Rows that give only variables repeat ``make clock-tree-lbm_top
CLOCK_STAGE=cts`` with them. The top's tree misses the plan's insertion delay
by 39 ps at its latest flip-flop, and by 16 ps at the mean. The skew and
slew checks were seen to fail before, on the tile's routed layout of its
first whole sign-off run with ``CLOCK_SKEW_MAX=5`` (4 of 14 checks) and on
its placement (``CLOCK_STAGE=place``, 12 of 14, no clock tree).

Runs of the utilization targets on the tile's routed layout of its first
whole sign-off run and on the top's placement:

=============================================== ======================================================
Run                                             Result
=============================================== ======================================================
``make utilization-lbm_tile``                   pass, (a3) 65.95% on the floorplan. On the routed tile
                                                (a1) 100%, (a2) 70.37%, (a3) 69.89%, (b) 67.14%.
``make utilization-lbm_tile``                   fail, 65.95% against 66% within 0.01
``UTILIZATION_TOLERANCE=0.01``
``make utilization-lbm_top``                    no target. (a2) 19.72%, (a3) 18.27% of 56,571.8 um2 of
                                                rows, (a4) 9.58% of 107,934.8 um2, (b) 51.69% of the
                                                225,762.9 um2 die.
=============================================== ======================================================

Not checked: the top's routed layout, and so its tree on extracted wires,
which was still being routed, and the insertion delay at FF, which the plan
does not bound.

Directed top runs
-----------------

Three directed runs of the top stand beside the sign-off benches, outside
the sign-off command. All simulate the RTL in four states with the SRAM
model and the kit's cell models, as the four-state check does, and fail
unless their pass line is printed.

========================= ============================================== ========
Target                    Run                                            Run time
========================= ============================================== ========
``reset-late-lbm_top``    ``tests/reset/lbm_top_reset_tb.sv``, 28 core   5 s
                          resets late in a timestep
``reset-queued-lbm_top``  ``tests/reset/lbm_top_reset_queued_tb.sv``,    63 s
                          510 APB resets as the core takes a queued
                          command
``eight-tiles-lbm_top``   every run of the top testbench and the         13 s
                          late-reset bench with ``N_TILES`` = 8
========================= ============================================== ========

The late-reset bench finds the end of a timestep from the ports. Runs of
one and of two timesteps set the length of the window in which
``s_axis_tready`` is low, and their difference is the timestep. The edge
that closes the window of a one-timestep run comes one edge after the last
write of that timestep, and the first timestep of a two-timestep run ends at
the same edge. Each case makes buffer A
current, starts a run and holds ``rst_n`` low for 40 ns so that the reset
acts at one of the last 13 edges of the first timestep, or in its middle.
These edges hold the delayed valid bit of tile 0's last result, the last
write request, the buffer swap, the launch of the next timestep and the
last SRAM write. After the reset exactly one of ``done`` and ``dropped``
must be set and STATUS must show buffer A. A run from the kept buffer, and
then a fresh load and run, must both unload the reference result exactly,
in the same number of cycles as before the reset. The ports are checked in
every cycle as in the top testbench. The top testbench's
``FIGURE timestep_cycles`` counts one edge more than this difference (533
with four tiles, 277 with eight).

The eight-tile run leaves the top testbench unchanged and sets
``N_TILES`` through ``defparam`` in a wrapper. Every run must print
``FIGURE tiles 8``, so an override that does not take fails. Verilator
refuses a ``defparam`` path of more than one level, so this run is made in
the project's simulator only.

======================= ============================================================
Run                     Result on the RTL of commit 3796da0
======================= ============================================================
late reset, four tiles  pass, timestep 532 cycles (windows of 536 and 1,068), 28
                        cases dropped
eight tiles             pass, all eight top runs, ``FIGURE timestep_cycles`` 277;
                        late reset pass, timestep 276 cycles, 28 cases dropped
======================= ============================================================

The late-reset bench was seen to fail on a copy of the RTL whose timestep
controller keeps ``launch`` through the core reset. Only the reset at the
third edge from the end of an intermediate timestep finds it, and every run
of the top testbench passes on that copy::

    reset-late: first of two timesteps, end - 3, reset at edge 533 of the run: dropped, 8 errors
    reset-late: fail, 8 errors, first: first of two timesteps, end - 3 run from the kept buffer: STATUS 0000000e, expected 00000006

A copy in which the delayed valid bit has no reset at all passes. That bit
follows tile 0's ``f_out_valid``, which the tile's reset clears one edge
after the core's, and the 40 ns reset holds the result count at 0 for the
remaining 57 edges.

The queued-reset bench checks that a command pending at an APB reset is
either lost or, if the core has taken it, run exactly as written. Its
references come from the reference model, which
``tests/reset/lbm_top_reset_queued_vectors.py`` runs before each simulation.
Start A runs the flow scenario's load for four timesteps with its own
coefficients, and start B runs one more timestep with coefficients for rates
of 0.8 to 1.9. Clean runs of A and B must give both results exactly, and
they set the length of each ``s_axis_tready`` window.

The bench sweeps two cases. In the queued start, ``presetn`` is held low for
40 ns while A runs, and start B is then written and waits behind A. A second
40 ns APB reset is placed so that the register file takes it at a given
offset from E1, the ``clk`` edge after which ``s_axis_tready`` rises at A's
end. B must either be lost, with the unload equal to A's result, or run for
one timestep's window and give B's result. In the queued unload, unload A
runs under back-pressure while a load with ``tlast`` on beat 1216 sets
``load_error`` and waits for A's end. After the first APB reset unload B is
written. A's last beat is held and then taken at edge E, and the second
reset is placed at an offset from E. B must be lost or sent whole, equal to
the loaded sub-block, and ``load_error`` must stay set until a start of 0
timesteps clears it. In both cases ``done`` and ``COMPLETED`` must stay 0
after the second reset, and STATUS must show the buffer that the outcome
leaves current.

The offsets run from six ``clk`` cycles before the edge to eight after it,
at 17 phases 40 ps apart in each cycle, because a periodic 10 ns ``pclk``
meets a 680 ps ``clk`` at 17 phases. To reach them, ``pclk`` is held low
once, for less than a period, 50 to 60 ns before the register file takes the
second reset. Every case prints its outcome, and the bench prints the number
of failed cases of each kind. ``RESET_QUEUED_OPTIONS`` passes plusargs to the
bench, such as ``+first_cycle=0 +last_cycle=2`` for a shorter sweep.

B is lost where the register file takes the reset more than one cycle
before E1 or E, and otherwise it runs or is sent. The run record
``top_held_command`` gives the bench's result on the design and on the
register file without the held copy.

Mutant tests
------------

Two directed testbenches in ``tests/mutants`` catch the survivors of the
sign-off mutant check that show at the ports of their own module. ``make
mutant-tests`` runs each on the RTL in the four-state simulator, with the
cell models and the SRAM model, and fails unless the testbench prints
``mutant-tests: <name> pass``. ``MUTANT_RTL`` names another RTL folder, such
as a copy that holds one mutant, and its logs then go to a folder of their
own under ``build/checks/mutants``. Each testbench runs in under a second.

======================== ========= =============================================
Testbench                Ports     Checks
======================== ========= =============================================
``lbm_tile_gate_hold``   tile      one site held by a closed gate at every depth
                                   of the pipeline, then two bursts of ten sites,
                                   with ``f_out_valid`` and ``f_out`` unchanged
                                   at every closed edge, and every result exact
                                   and ``L`` enabled edges after its site
``lbm_bank_pair_tags``   bank pair words written into the buffer that is not
                                   current and read after it has become current,
                                   in both buffers, with their low and high tags,
                                   and no tag while the unload position rests on
                                   the pair without a read
======================== ========= =============================================

===================================================== ===========================
Mutant                                                Outcome
===================================================== ===========================
Booth digit term stuck at 0, tile 1                   equivalent
test pin stuck at 1, clock gate of tile 1             ``lbm_tile_gate_hold``
                                                      fails, no effect at the
                                                      top's ports
``unload_valid_a1`` stuck at 1 in the low tag, pair 0 ``lbm_bank_pair_tags``
                                                      fails, no effect at the
                                                      top's ports
``current_a1`` inverted, pair 9                       equivalent
===================================================== ===========================

The Booth term decides whether a digit of bits 111 is coded as zero or as a
negated zero. A negated zero row holds all ones with its sign bit inverted,
and the offset row adds one at the row's lowest bit, so the row is worth
2^20 4^k, as a zero row is, whatever the multiplicand. Every product is
therefore unchanged. A simulation of ``lbm_tile_product`` at the tile's
widths, driven by both encoders over all 2^20 values of jz, found the digits
different in 2,741,048 of 4,194,304 cases and no product different.
``make mutant-equivalence`` repeats that simulation
(``tests/mutants/equivalence``) with jx at its two extremes and two random
values, and fails unless no product differs and every product equals
RNE(jx jz, 14) modulo 2^24. It was seen to fail on an encoder whose
term was changed to ``~(bits[1] | bits[0])`` instead (3,958,104 of
4,194,304 products different).

With its test pin stuck at 1 the tile's gate never closes. At the top,
``clk_en`` is low only while the tile holds no site and ``f_in_valid`` is
low, so the open gate moves no valid bit and changes no written result.

With ``current_a1`` inverted, each bank of the pair takes at every edge the
enable, address, write data and write select that the other bank takes in
the original, and the read select picks the other bank's output. The
mutant is therefore the original pair with its two SRAM instances
exchanged, and it can differ only in the SRAMs' power-up contents, which
the interface leaves undefined. ``make pair-exchange`` proves this with the
equivalence checker. ``scripts/pair_exchange.py`` writes a copy of
``lbm_bank_pair`` with ``current_a1`` inverted and the names of ``u_bank_a``
and ``u_bank_b`` exchanged, so that each SRAM instance takes the other's
connections. The copy is synthesized with pair 9's parameters and proved
against the reference of the committed pair. The job is that of the section
Equivalence, with ``clk`` as its one clock, no input held and no stage
hints. Each SRAM is a macro compared at its pins, and the two are paired by
instance name, so the proof covers every access but not the contents before
the first write. On the RTL of commit 538bebb the copy was proved
equivalent (exit 0, 130 outputs and 278 SRAM pins compared) in 1.2 s, of
which the proof took 0.5 s. Any other exit fails the target, including no
answer within the 120 s budget (``PAIR_EXCHANGE_WALL``). ``make
pair-exchange PAIR_BANKS=kept`` inverts ``current_a1`` without exchanging
the instances, and on that copy the target failed as it must, the checker
finding ``read_data[101]`` different and exiting with 1 after 0.5 s.

A side-by-side simulation of the top and of a copy with each mutant, through
a load, a run of two timesteps and three unloads under back-pressure,
showed no difference at any port. With the low tag stuck in every pair,
only ``m_axis_tdata`` differed, and only while ``m_axis_tvalid`` was low.

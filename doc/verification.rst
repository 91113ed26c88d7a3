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

Runs on the tile routed through detailed routing and the top placed (stage
``place``, before its clock tree), with four tiles.

=============== ================================ ======================================
Check           ``lbm_tile``                     ``lbm_top``
=============== ================================ ======================================
scan shift      pass: 11 chains of 854 and 855   pass: 17 own chains of 292 to 837, and
                                                 44 tile chains at the tile pins
four-state RTL  pass                             pass
four-state      fail: ``scan_out`` unknown in    fail: ``scan_out`` unknown in all 897
netlist         all 300 samples                  clock samples
equivalence     pass, 21 s                       pass, 14 s
=============== ================================ ======================================

The four-state failures of the netlists have one cause. The chains end on
registers that the reset does not set, such as the delay line and the
products, so their ``scan_out`` stays unknown in the functional mode. At
the tile 10 of the 11 outputs are unknown, and at the top 10 of its own 17
chains and every tile chain. Ending each chain on a register that the reset
sets (a valid bit or a state register) would clear it.

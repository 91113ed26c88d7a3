Baskunchak-LBM design review
============================

The plan was reviewed against the requirements before design work began. A
second review of the revised plan found five more faults, in the unload, the
relaxation rounding, the load, the command acknowledge and the IR-drop
analysis. Each row below is a fault shown by a concrete case, with the change
made and the run that covers it. Tile runs belong to the tile testbench and top runs to the top testbench, both
named by their ``+test=`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The start crossing had no acknowledge. After a run the APB-side start
       toggle rests at 1. A core reset alone restarts the core's edge
       detector from 0, which then sees the held 1 and starts a run with
       stale count and coefficients. An APB reset alone returns the toggle to
       0, which is also an edge. A start written during a core reset
       completed without an error.
     - high
     - Four-phase request and acknowledge through synchronizers, with a
       synchronized ``core_ready``. The core accepts a request only after
       seeing it low since its own reset, and commands are refused while
       ``core_ready`` is 0.
     - top ``handshake``, ``reset_apb`` and ``registers``
   * - 2
     - Core status was read by the APB side with no crossing scheme. A read
       while the completed count steps from 255 to 256 can return any value
       from 0x000 to 0x1FF, and a one-cycle error event is seen in about 7%
       of cases.
     - high
     - The completed count is held data qualified by the acknowledge, single
       status bits pass synchronizers, and error flags are sticky in the
       core until the next start.
     - top ``workload``, and the sign-off crossing check
   * - 3
     - The tile's clock was gated during reset, because the reset value of
       ``clk_en`` is 0. The tile's valid bits stayed unknown after power-up,
       and after a reset in mid-timestep up to 14 stale results left when the
       next run opened the gate.
     - high
     - The tile's gate is open while its reset is asserted, and the top
       closes it only after ``f_out_valid`` has returned to 0.
     - tile ``reset`` and ``gate``, top ``reset_core``, and the four-state
       check of control outputs after reset (the verification document)
   * - 4
     - Load and unload used the same buffer. A load beat and an unload beat
       whose positions differ by 0, 9 or 10 modulo 19 need one single-port
       bank in the same cycle, and a load running ahead of a stalled unload
       overwrote results not yet read.
     - high
     - A load writes the buffer that is not current. That buffer becomes
       current after its last beat, or at the end of an unload then in
       progress.
     - top ``overlap``
   * - 5
     - Back-pressure on the unload had a round trip of at least four beats
       between the registered ``m_axis_tready`` and the read issued 500 um
       away. A one-entry skid buffer lost or repeated three beats.
     - medium
     - Reads are issued on credit from an output FIFO in the port strip, as
       deep as the round trip.
     - top ``overlap``
   * - 6
     - The q equilibrium, -2/3 j, has no exact fixed-point value. For ``jx``
       of one LSB it is -0.667 LSB, so a second rounding would be needed.
     - medium
     - The q deviation is formed exactly as 3q + 2j, and its coefficient
       absorbs the factor 3.
     - tile ``vectors``
   * - 7
     - No fixed shift maps every rate in (0, 2) onto coefficients from 0.5
       to 2. With a norm of 252 a shift of 8 overflows the format for rates
       of 1.969 and more, and a shift of 7 gives coefficients below 0.5 for
       rates below about 0.98.
     - low
     - The shift is ``floor(log2 N'_k)`` for each moment, and no lower bound
       is kept on the coefficient.
     - tile ``vectors``, with coefficients of 0, 1 and 65535, and the
       reference model's check of its encoder
   * - 8
     - The read pipeline had no cycle for the SRAM to sample its registered
       address, so the select register took the previous address's word.
     - low
     - Cycle S was added, and the timestep estimate became 277 cycles.
     - every top run, and the timestep figure of top ``workload``
   * - 9
     - With four tiles, which the sizing rule picks for a tile over about
       45,000 cells, a timestep of about 533 cycles would fail a fixed limit
       of 284 although half the throughput is accepted.
     - medium
     - The limit is a fill of at most 28 cycles beyond ``2048 / N_TILES``,
       and the ID register reports ``N_TILES`` for the testbench to print.
     - top ``workload``, which prints the tile count and the timestep figure
   * - 10
     - The first floorplan could not be routed. Over a tile only M7 is free,
       and it runs north to south, so about 2,300 nets from the southeast
       banks crossed a 51 um strip face with about 1,860 tracks. Channels of
       8 um offered 513 tracks for 610 nets, and one tile had its 305 results
       on a notch edge.
     - high
     - Banks in two rows in the north band, tiles in one row along the south
       edge, a transport strip between them sized from its net count, no tile
       on a notch edge, and a larger outline of about 780 by 390 um.
     - the global route of the top's first placement, with no overflow,
       before the outline is fixed (not yet run)
   * - 11
     - The tile needs about 9,000 flip-flops (3,280 um2), so 5,000 um2 for
       34,000 cells was short, and eight chains would hold 1,150 flip-flops
       each, over the limit of 1,000.
     - medium
     - The tile is budgeted at 6,000 um2 (about 68 by 136 um) with 11
       chains.
     - the first synthesis of the tile (9,395 flip-flops, 854 or 855 a
       chain), and the chain length check of the floorplan check
   * - 12
     - A stream output has 388 ps after its budget and the setup
       uncertainty. Registers far from the west edge sit late on the clock
       tree, so a stream path to the far banks cannot close in one cycle.
     - medium
     - Port registers in the port strip near the mean arrival of the clock
       tree, with further register stages to the transport strip counted in
       the FIFO depth.
     - sign-off timing of the stream ports in the functional mode, and the
       sign-off check of skew at port registers (not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Nothing started an unload. An unload offered whenever the core was
       idle either blocked every start or broke AXI4-Stream, with
       ``m_axis_tvalid`` falling before a handshake and stale beats sent
       after a run.
     - high
     - An unload command (CONTROL bit 1) passes the same handshake as start
       and sends one sub-block. ``m_axis_tvalid`` is low otherwise, and a
       start is refused while the unload runs.
     - every top run, which checks that ``m_axis_tvalid`` stays low
       without an unload command, top ``overlap`` and ``registers``
   * - R2-2
     - Rounding the relaxation products after the scaling by 2^-p_k stopped
       the energy moment from relaxing at ordinary flow speeds. In a uniform
       flow with ``jx`` of 0.05 and ``s_e`` of 1.19 the scaled product is
       0.39 LSB and rounds to 0, and so does every ``s_e`` below 1.53.
     - high
     - Each product is rounded once, at 14 fraction bits, before the exact
       scaling. The inverse transform keeps 11 more bits, 15 directions are
       rounded at the update, and directions 0, 1, 3 and 5 follow from
       conservation of mass and momentum.
     - tile ``vectors``, whose cases include that uniform flow, and top
       ``workload``
   * - R2-3
     - A second load overwrote a loaded sub-block that was waiting for an
       unload to end.
     - high
     - ``s_axis_tready`` is low from a load's last beat until its buffer has
       become current.
     - top ``overlap`` and ``reset_core``
   * - R2-4
     - The start acknowledge had two meanings. A run of count 0 could finish
       without setting ``done``, and a status read right after a start showed
       ``busy`` at 0 and the previous ``done``.
     - medium
     - The acknowledge is raised only when a command has completed or been
       refused, with the count and flags stable. ``done`` is set from it, and
       ``busy`` is shown from the command write until then.
     - top ``registers`` and ``commands``, and every command of the top
       runs, each followed by STATUS reads
   * - R2-5
     - The top's IR-drop analysis had no load figure for the tiles, which are
       hard macros, so it could pass 2% with almost none of the logic
       current.
     - medium
     - None in the design. The top's sign-off configuration takes each
       tile's power from the tile's own sign-off run, which is the default
       for a hardened block.
     - the top's sign-off power check, whose report notes that each
       ``lbm_tile`` counts with the 58.48 mW of its own run (runs
       ``top_signoff_1`` and ``top_signoff_2``)

Result transport stage
----------------------

The WT stage (Baskunchak-LBM specification, section Top pipeline) was
reviewed against the specification alone, with the change to the feeder,
the timestep controller and the scan ports. The review walked the cycles
of the last address of a timestep with four tiles: the data reach W1 one
cycle later, and the write request, the write address, the keep-low flag,
the drain, the next launch, the buffer swap and the run's end follow tile
0's valid bit through its own WT register by the same cycle. The last write
still lands one edge before the next timestep samples address 255.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - A write request one cycle ahead of its data, or a launch, drain and
       swap taken from tile 0's valid bit before WT, writes the wrong words
       and, in the second case, writes address 255 into the buffer that the
       next timestep reads. Both were made on copies of the RTL: each failed
       ``workload``, ``overlap``, ``reset_core``, ``reset_apb`` and
       ``tile_vectors`` with unload beats that differ from the expected file
       (address 255 at beat 2422 in ``tile_vectors``).
     - high if made
     - The controller counts tile 0's results from a register beside WT,
       so every action that follows a result moves with it.
     - top ``workload``, ``overlap``, ``reset_core``, ``reset_apb`` and
       ``tile_vectors``, which compare every unload beat
   * - T-2
     - The scan budget said 16,713 flip-flops would put 967 on each of 16
       chains. They put 1,045, over the limit of 1,000.
     - low
     - The figure is corrected. The top has 19 ``clk`` chains of about 880.
     - the scan shift check, which shifts through every chain of the final
       netlist
   * - T-3
     - No run resets the core in the last three cycles of a timestep, where
       the delayed valid bit and the last write are in flight. The
       ``reset_core`` run resets within the first timestep only.
     - low
     - None in the design: the register is reset with the core, and the core
       reset lasts about 59 cycles, longer than the tile reset's one-cycle
       lag. The locked testbench does not run the case. The directed run
       ``reset-late-lbm_top`` resets the core at each of the last 13 edges
       of a timestep and in its middle, and passes (Verification of the
       layout, section Directed top runs).
     - covered outside sign-off
   * - T-4
     - The signed-off configuration has four tiles, so no sign-off run
       builds the eight-tile write timing.
     - low
     - None. The directed run ``eight-tiles-lbm_top`` runs every top
       testbench run and the late-reset run on the RTL with ``N_TILES`` = 8
       set by ``defparam``, and passes (timestep 277 cycles), outside
       sign-off.
     - covered outside sign-off

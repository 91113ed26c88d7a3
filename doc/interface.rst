Baskunchak-LBM interface
========================

The subsystem is seen through two clocks, two resets, a 256-bit AXI4-Stream
port in each direction, an APB3 slave and the scan ports. This document
specifies what is seen at those ports and in the registers, and at the ports
of the tile macro. The arithmetic and the pipelines are in the specification.

Top ports
---------

All top ports are on the west edge. ``W`` is ``N_TILES * 11 + 20``, which is
64 with four tiles.

====================== ===== ===== ==============================================
Port                   Dir   Clock Description
====================== ===== ===== ==============================================
clk                    in          core clock, 680 ps
rst_n                  in          core reset, asynchronous, active low
s_axis_tdata[255:0]    in    clk   load data, two bank words a beat
s_axis_tvalid          in    clk
s_axis_tlast           in    clk   marks beat 2431
s_axis_tready          out   clk
m_axis_tdata[255:0]    out   clk   unload data, two bank words a beat
m_axis_tvalid          out   clk
m_axis_tlast           out   clk   marks beat 2431
m_axis_tready          in    clk
pclk                   in          APB clock, 10 ns, asynchronous to clk
presetn                in          APB reset, asynchronous, active low
apb_paddr[11:0]        in    pclk  byte address, bits 1:0 ignored
apb_psel               in    pclk
apb_penable            in    pclk
apb_pwrite             in    pclk
apb_pwdata[31:0]       in    pclk
apb_prdata[31:0]       out   pclk
apb_pready             out   pclk  low while the APB domain is in reset
apb_pslverr            out   pclk  a refused access
scan_en                in          scan shift enable
scan_in[W-1:0]         in          scan chain inputs
scan_out[W-1:0]        out         scan chain outputs
====================== ===== ===== ==============================================

The periods in the table are the rated ones. In the functional mode either
clock may run slower, as long as the ``clk`` period stays at most half the
``pclk`` period (Baskunchak-LBM specification, section Resets).

Scan chain ``t*11 + n`` (``t`` below ``N_TILES``, ``n`` below 11) is chain
``n`` of tile ``t``. Chains ``N_TILES*11`` to ``N_TILES*11 + 18`` are the
top's own ``clk`` chains, and the last chain holds the ``pclk`` registers. The
RTL ties ``scan_out`` of the top's own chains low. The chains are stitched in
the layout.

Sub-block order
---------------

Site (x, y, z) has bank address ``a = 16 z + y`` and lane ``x``. A bank word
holds one direction of the eight sites of an address, site ``x`` in bits
``16x+15`` to ``16x``. A sub-block is the sequence of 4,864 words
``w = 19 a + d`` (address-major, direction-minor). Beat ``b`` (0 to 2431)
carries word ``2b`` in bits 127 to 0 and word ``2b+1`` in bits 255 to 128, and
``tlast`` is set on beat 2431 alone. Load and unload use the same order.

Buffers
-------

The two buffers, A (0) and B (1), each hold one sub-block. The current buffer
is the one that the next timestep and an unload read. After the core reset the
current buffer is A. SRAM contents are not reset.

Stream load
-----------

``s_axis_tready`` is high while the core is out of reset, no run is active,
and no loaded sub-block is waiting to become current. A load writes the buffer
that is not current, one beat a cycle. After its last beat is written, that
buffer becomes current, or at the end of an unload then in progress. From the
last beat until the buffer has become current, ``s_axis_tready`` is low, so
that a second load cannot overwrite the first.

A load is in progress from its first beat until its buffer has become current.
The load always takes exactly 2,432 beats. If ``tlast`` is set on another beat,
or is clear on beat 2431, the beats are still written and the ``load_error``
flag is set.

Stream unload
-------------

``m_axis_tvalid`` is low except during an unload. An unload starts only on an
unload command (see CONTROL). It sends the current buffer as 2,432 beats, with
``tlast`` on the last, and the command completes when the last beat has been
taken. ``m_axis_tvalid`` never falls before its beat is taken, and back-pressure
on ``m_axis_tready`` loses or repeats no beat. A load may run during an unload,
since it writes the other buffer.

Runs
----

A start command runs ``TIMESTEPS`` timesteps with the coefficients in
``COEF0`` to ``COEF14``, as they stand when its CONTROL write is accepted.
Each timestep reads the current buffer and writes the other, and then the
other becomes current. A count of 0 completes at once without a swap, and
``s_axis_tready`` does not fall. During a run both stream ports hold
``tready`` and ``tvalid`` low; ``s_axis_tready`` is low from the cycle after
the core accepts the start until the last write of the last timestep has
landed. The core refuses a start that arrives while a load is in progress, a
count of 0 included, and the command then completes with ``refused`` set and
nothing run. This includes a start that the core decides in the cycle in
which the first beat of a load is taken.

Registers
---------

Registers are 32 bits wide at word addresses. ``pready`` is high (no wait
states) except while the APB domain is in reset. Reads have no side effects.
Unused bits read 0 and are ignored on writes.

======= ============ ==== ====================================================
Address Name         Type Contents
======= ============ ==== ====================================================
0x000   ID           RO   [31:16] 0x4C42, [15:8] version 1, [7:0] ``N_TILES``
0x004   CONTROL      WO   [0] start, [1] unload; reads 0
0x008   STATUS       RO   see below
0x00C   TIMESTEPS    RW   [15:0] timesteps of the next run, reset 0
0x010   COMPLETED    RO   [15:0] timesteps completed by the last run
0x040   COEF0        RW   [15:0] coefficient slot 0, reset 0
...     ...          ...  ...
0x078   COEF14       RW   [15:0] coefficient slot 14, at 0x040 + 4k
======= ============ ==== ====================================================

======= =============== =======================================================
Bit     Name            Meaning
======= =============== =======================================================
0       busy            a command is pending, from its CONTROL write until it
                        completes
1       done            the last command has completed; cleared by the next
                        command write
2       core_ready      the core domain is out of reset and can take a
                        command
3       current         the current buffer (0 for A)
4       load_active     a load is in progress
5       unload_active   an unload is in progress, until its last beat is
                        taken
8       load_error      a load's ``tlast`` was misplaced. Sticky in the core,
                        and cleared when the core takes a start that it does
                        not refuse, a count of 0 included
9       refused         the core refused the last start; cleared by the next
                        command write
10      dropped         a pending command was dropped because the core domain
                        went into reset; cleared by the next command write
======= =============== =======================================================

Bits 2 to 5 and 8 are synchronized from the core domain and lag it by up to
three ``pclk`` cycles.

A write with ``pslverr`` changes nothing. An access is refused with
``pslverr`` when:

- it writes TIMESTEPS or any COEF while busy;
- it writes CONTROL with start or unload set while busy, with both bits set,
  or with either bit set while ``core_ready`` is 0;
- it writes CONTROL with start set while ``load_active`` or ``unload_active``
  is 1;
- it writes a read-only register, or reads or writes an unused address (a read
  then returns 0).

A CONTROL write of 0 does nothing and is not refused.

A command completes as follows. When it completes, ``done`` is set, ``busy``
falls, and ``COMPLETED`` holds the run's count (0 for an unload or a refused
start). If the core domain goes into reset while a command is pending, the
command is dropped: ``busy`` falls, ``dropped`` is set, ``done`` stays 0 and
``COMPLETED`` keeps its value.

Resets
------

Each reset is asynchronous at its port, passes a two-flip-flop synchronizer in
its own domain, and is applied synchronously. Every register of a domain takes
its reset value while the synchronized reset is low. ``s_axis_tready``,
``m_axis_tvalid`` and ``apb_pready`` are low whenever the synchronized reset
of their domain is low. They therefore fall one edge before the registers take
the reset, and no transfer completes at an edge that resets the logic behind
its port.

========= ======================= =============================================
Reset     Minimum low time        Effect of this reset alone
========= ======================= =============================================
rst_n     40 ns or 4 ``pclk``     Stops any run, load or unload. Both stream
          periods, whichever is   ports hold ``tready`` and ``tvalid`` low
          longer                  until the reset has ended, and the output
                                  FIFO is emptied. The current buffer returns
                                  to A and ``load_error`` clears. The tiles'
                                  valid bits clear. The register file sees
                                  ``core_ready`` fall and drops a pending
                                  command. Register values in the ``pclk``
                                  domain are kept.
presetn   40 ns or 4 ``pclk``     Clears the register file and holds
          periods, whichever is   ``pready`` low until the reset has ended. A
          longer                  run or unload in the core goes on to its
                                  end. A pending command is either lost or
                                  runs as written to its end. No completion
                                  is reported. The core never starts a run or
                                  an unload because of this reset.
========= ======================= =============================================

The core accepts a command only after it has seen the request low since its
own reset ended, so neither reset alone starts a run. A stream port may accept
a beat in the first cycle after its reset has ended, and an APB access may
complete in the first ``pclk`` cycle after ``presetn`` has been synchronized.
When both resets are low together, each domain behaves as above.

Tile ports
----------

======================= ===== ==========================================
Port                    Dir   Description
======================= ===== ==========================================
clk                     in    core clock, gated inside the tile
clk_en                  in    opens the tile's clock gate
rst_n                   in    synchronous reset from the top, active low
coef[239:0]             in    15 coefficients, slot k in bits 16k+15:16k
scan_en                 in    scan shift enable, opens the clock gate
scan_in[10:0]           in    scan chain inputs
scan_out[10:0]          out   scan chain outputs, tied low in the RTL
f_in[303:0]             in    19 distributions, direction d in 16d+15:16d
f_in_valid              in    f_in holds a site
f_out[303:0]            out   19 post-collision distributions
f_out_valid             out   f_out holds a result
======================= ===== ==========================================

Every input goes straight to an input register and every output comes from an
output register. The clock gate is open while ``clk_en``, ``scan_en`` or the
reset is asserted, and takes its enable one cycle ahead, so ``clk_en`` must be
high in the cycle before each cycle that carries ``f_in_valid`` and stay high
until ``f_out_valid`` has returned to 0. A site sampled with ``f_in_valid`` at
a clock edge leaves on ``f_out`` with ``f_out_valid`` exactly ``L`` enabled
edges later, where ``L`` is the tile latency (at most 14). ``coef`` must be
stable from the cycle before the first site of a run until its last result has
left. ``f_out`` is undefined while ``f_out_valid`` is 0. A reset clears the
valid bits, so no result leaves after it until a new site enters.

While the gate is closed every register of the tile holds its value. Sites in
flight stay where they are, ``f_out_valid`` keeps its value (and ``f_out``
with it while it is 1), and each site leaves after the gate has opened again,
still ``L`` enabled edges after it entered. A reset with ``clk_en`` low still
clears the valid bits, because the reset opens the gate, and the sites in
flight then never leave.

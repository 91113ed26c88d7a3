Top: first whole sign-off run
=============================

The top routed at 0ecb367 (before the ECO stage), streamed to GDS with the
tiles' layouts, was taken through every check of the sign-off command after
the tile's second run. Both modes were timed at SS and FF.

::

  FAIL  structure    4 of 6 items passed, 67 s
          fail constant_output: 11 constant outputs not listed under [[allow]] ...: apb_prdata[16], apb_prdata[18], ...
          fail unread_input: 18 unread inputs not listed under [[allow]] ...: apb_paddr[0], apb_paddr[1], apb_pwdata[16], ...
  FAIL  crossings    1 of 2 items passed, 458 s
          fail unlisted/func: 327 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset_sync.first (pclk), ...
  PASS  power        4 of 4 items passed, 622 s
          note: each lbm_tile counts with the 58.48 mW of its own run
  FAIL  electrical   12 of 13 items passed, 835 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_paddr[5], m_axis_tready
  FAIL  slack        35 of 36 items passed, 837 s
          fail setup/func/SS: -0.015964 ns (at least 0), u_feeder.result[691]$_DFF_P_/QN to u_feeder.write_data[739]$_DFF_P_/D; 38 of 39052 endpoints miss, by 0.1399 ns in all
  FAIL  ir           0 of 2 items passed, 1148 s
          fail drop/VDD: 9.0173 % (at most 2), 63.1 mV at rebuffer23782 (408.402, 352.35)
          fail drop/VSS: 12.259 % (at most 2), 85.8 mV at _062062_ (396.981, 368.28)
  PASS  clocks       16 of 16 items passed, 1437 s
  PASS  mutants      2 of 2 items passed, 3075 s

The DRC check was stopped unfinished after 85 minutes, when the ECO
stage's layout superseded this one, so the drc, goals, levels, faults and
record checks have no verdict in this run. Every other check passed: lock, size, design, placement, grid,
rtl, equiv, bench, coverage, macros, parasitics, corners, lvs, exceptions,
constrained, sdc, gatesim and routing. The power check shows that each tile
counts with its own run's power (58.48 mW), as the second design review's
case 5 asks. The LVS check took the SRAMs as black boxes with their LEF
pins, since the platform's SRAM has no layout.

Diagnosis and fixes
-------------------

Structure. The APB registers are word-aligned and at most 16 bits wide
except the identification register, so the byte address bits and the upper
write data bits are not read, and the read data bits that are 0 in the
identification value are constant. Both are listed with their reasons.

Crossings. The configuration listed no crossing. The entries follow the
specification's table: the handshake and status synchronizers, the two
reset synchronizers, the held command data and results qualified by the
synchronized request and acknowledge, and the scan data into the tiles,
which the functional mode never samples. The crossings check passes 8 of 8
with them.

Port buffers. Repair had taken out the buffers of two ports where they did
not pay for themselves. The layout stages now keep every port's buffer at
the top.

Slack. The routed layout missed by 16 ps at sign-off against 10.4 ps in the
flow check, on 38 endpoints of the transport. The ECO stage on the routed
database repairs them with a setup margin of 10 ps, which covers the
difference between the two timers.

IR drop. The top drew 0.58 W, about 2.1 W/mm2, and dropped up to 86 mV over
the bank band. The grid below M8 had half the strap density of the tile's
and the mesh a 16 um pitch, with the bumps in columns of one supply. The
straps below M8 are now twice as dense, the mesh pitch is 8 um, and the
bumps form a checkerboard with a pin on every strap of their supply that
they cover (doc/floorplan.rst, Power grid).

Flat timing across the hierarchy
================================

The top is signed off with each tile as a macro whose timing comes from the
tile's Liberty views. Flat timing checks those views. The top's netlist is
timed with every tile's own netlist and parasitics in place, so that each path
runs from a register of the top through the tile's port logic to the tile's
register, over the tile's own clock gate and tree, and the result is compared
with the same top timed on the views.

Inputs
------

=================== ===========================================================
Input               Source
=================== ===========================================================
Top netlist         written from ``build/lbm_top/final.def``, without fill and
                    taps
Top parasitics      extracted from the top's wires with the platform's RC rules
                    (``rcx_patterns.rules``), or estimated from the placement
                    when the top is not routed
Tile netlist        written from ``build/lbm_tile/final.def`` in the same way
Tile parasitics     extracted from the tile's wires, read once for each tile
                    instance under its path (``g_tile[t].u_tile``)
Tile views          ``build/lbm_tile/abstract/lbm_tile_SS.lib`` and
                    ``lbm_tile_FF.lib``
Constraints         ``constraints/lbm_top.sdc``, with the mode from
                    ``SIGNOFF_MODE``
=================== ===========================================================

The netlists and parasitics are written by OpenROAD from the DEF, so that the
extraction is the same as the one that sign-off makes. The timing runs in
OpenSTA, one session for each mode (``func``, ``shift``) and corner (SS, FF),
as in sign-off. Clocks are propagated, and the SDC is read after the
parasitics, so that the port budgets count from the mean arrival of the built
tree. The router's own timer is not used, because it reads the conditional
arcs of the full adder otherwise once the SDC sets case analysis, which both
modes do.

Each session is run twice, flat and with the tiles as macros. The sessions
with the tiles as macros run first. The port budgets count from the register
nearest the mean clock arrival over the top's own registers, which is the one
that those sessions and sign-off take, since the tiles' registers are inside
macros there. Flat, the same mean would take in the tiles' registers as well
and move the port budgets by the tiles' insertion delay, so each flat session
reads a copy of the SDC whose port delays name that register of the session
of the same mode and corner as their reference pin. It reports the
worst setup slack, the total negative slack and the worst hold slack, and for
the paths that cross a tile's boundary the worst setup and hold slack into the
tiles and out of them. Flat, those are the paths through a tile's input or
output pins. With the tiles as macros, they are the paths that end at a tile
input's setup or hold check and those that start at a tile output's arc. The
summary gives the difference, flat minus macro, for each figure. A negative
difference means that the views are optimistic.

Rules
-----

The check fails when:

- a session does not finish, or reports no figure;
- a flat session gets no port reference from its macro session, or the SDC
  has a port reference that it did not get;
- a net that has a load has no parasitics, which points at a wrong instance
  path or a stale SPEF (a driver with no load has no wire and is allowed);
- a flat setup or hold slack is negative.

The differences against the views are reported and are not judged. The top
must have its clock tree (stage ``cts`` or later). Before the tree the top's
clock nets have no parasitics, and the views already hold the tile's clock
latency, so that the two timings could not be compared. The check then fails
with the stage named.

Targets
-------

============================== ===============================================
Target                         Result
============================== ===============================================
``make flat-timing``           the top with its tiles, in
                               ``build/vt/flat/lbm_top``
``make flat-timing-<level>``   one level with its blocks, in
                               ``build/vt/flat/<level>``
============================== ===============================================

``build/vt/flat/<level>/<level>_summary.txt`` holds the table, and each
session leaves ``<view>_<mode>_<corner>.log`` with its worst paths.

Status
------

The recovered top, as ``make`` builds it at commit 2e9f139 (the layout of
run ``top_signoff_3``), with the recovered tile, gives the figures below in
ps (``make flat-timing-lbm_top``). Into-block and out-of-block columns are
the slack of paths that end at or start from a tile pin, timed flat through
the tile's own registers.

====== ====== ===== ======== ======== ====== ========== ========== =========== ===========
Mode   Corner View  WNS      TNS      Hold   Into,      Into,      Out of,     Out of,
                                             setup      hold       setup       hold
====== ====== ===== ======== ======== ====== ========== ========== =========== ===========
func   SS     flat  +4.44    0        +20.17 +6.67      +39.12     +13.82      +43.80
func   SS     macro +4.44    0        +30.98 +6.76      +40.88     +13.94      +43.03
func   FF     flat  +141.85  0        +3.94  +271.71    +21.44     +285.24     +16.82
func   FF     macro +141.85  0        +3.94  +269.07    +22.86     +286.17     +16.52
shift  SS     flat  +261.97  0        +30.98 +4,330.69  +317.08    none        none
shift  SS     macro +261.97  0        +30.98 +1,944.68  +40.88     +2,016.02   +43.03
shift  FF     flat  +484.22  0        +3.94  +4,600.43  +169.84    none        none
shift  FF     macro +484.22  0        +3.94  +2,448.89  +22.86     +2,465.48   +16.52
====== ====== ===== ======== ======== ====== ========== ========== =========== ===========

The check passes. The worst setup path lies in the top's own logic, so flat
and view-based timing agree on it (+4.44 ps), as does the sign-off run
(``top_signoff_3``). Flat hold at SS (+20.17 ps) also counts the tiles'
internal paths, which the views leave out. At the tile's pins the views
agree with flat timing within 1.8 ps for hold and 0.1 ps for setup at SS;
at FF the views read hold into the tiles 1.4 ps better than flat timing,
which the top's +21.4 ps there covers. In the shift mode flat timing finds
no path out of a tile, because OpenSTA passes only the falling edge
through the tile's clock gate with ``scan_en`` held at 1.

Before the flat sessions took their port reference from the macro
sessions, the same layout missed by 5.0 ps in the flat session, on the
stream input paths (``s_axis_tvalid`` to ``u_stream_load.position[3]``):
its port budgets counted from the mean clock arrival over the tiles'
registers too, 475.6 ps, where sign-off counts the top's own registers. A
flat session given no reference fails (``flat: fail, no port reference from
the macro session``).

The routed tile alone (``make flat-timing-lbm_tile``) gives the figures below
in ps, in 75 seconds at four threads. They agree with the sign-off run of the
same layout (+10.3 ps setup, +5.9 ps hold).

====== ====== ========== ====== =========
Mode   Corner WNS        TNS    Hold
====== ====== ========== ====== =========
func   SS     +10.27     0      +16.54
func   FF     +135.03    0      +5.94
shift  SS     +2,845.66  0      +65.85
shift  FF     +2,914.40  0      +29.58
====== ====== ========== ====== =========

A tile SPEF cut short at a net boundary was seen to fail the check, with
50,290 pins on loaded nets without parasitics.

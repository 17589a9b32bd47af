Runs r23 to r26: a held-wire patch on round 2's routed database
================================================================

Every ECO round that routed again moved wires that it had not been asked to route: each
full route of rounds 2 and 3 ended 0.20 to 0.25 ns below its sized figure, and a route
of the changed nets alone left 483 clock nets partly open (``r17_eco_round3.rst``). The
patch stage (``make patch``, ``flow/patch.tcl`` with ``flow/patch_route.py``) changes a
few cells on r15C's round-2 database (``5_4_eco2.odb``, the layout of release 1.2, setup
-0.109 ns) and routes only their nets, with every other routed net held in place:

- it extracts the input in a session of its own and times it on those parasitics,
- it moves the buffer of a memory output over its capacitance limit to the pin (the
  rule of ``r17_eco_round3.rst``),
- it sizes up cells on the failing setup paths with ``repair_timing -sequence sizeup``,
  margin 0.05 ns, registers and memory loads held,
- it legalizes the changed cells alone and writes the layout as DEF with their nets
  unwired,
- ``flow/patch_route.py`` reads that DEF in a session of its own, turns every other
  routed net into a special net whose wires are fixed special shapes, routes the
  unwired nets globally and in detail, and copies their DEF entries into the DEF,
- a further session reads the spliced DEF into ``5_5_patch.odb``, and a last one
  extracts it; the stage stops on a driver left partly open or on an antenna net.

Figures are the flow's own extraction with sign-off's rules unless a line names
sign-off. Thread counts: 8 for round 1 (``PATCH_CORES``), 6 for round 2.

Getting the held route right
----------------------------

A first trial on r16's DEF took the wire off ``scheduler.coef_memory.dout[34]`` alone and
routed it again with the other 92,557 nets held (1,380,425 shapes, 10 s to convert):
the router reported one Metal2 spacing miss against a held jog of ``net4362`` that the
layout does not have. The router reads a special shape as a path along its longer side,
and with shape type ``NONE`` extends it by half a width at each end (``io::Parser``'s
special-net reader); any other type is read as drawn. With ``COREWIRE`` the same net
routed clean in 38 s and the DEF round trip kept r16's timing exactly (-0.109 ns, hold
0.092 ns, no driver open). The router's patches (``RECT``) are not among the path shapes
that odb iterates, so they are read from the DEF text.

The full stage then stopped three times before r23:

1. ``repair_timing`` stopped the session with signal 11 in
   ``grt::GlobalRouter::addDirtyNet`` on its first swap. The global router is now set up
   from the database's guides (``global_route -start_incremental``) before sizing.
2. The incremental router takes the wires off every net of a cell that the sizing
   tries, also where it takes the move back: 22 nets of unchanged cells had no wire.
   They are routed with the changed nets.
3. With the other wires held, ``_137929_`` (sized from ``sg13g2_nand2_1`` to ``_2``) had
   its new input pin under a held Metal2 wire of ``_064524_``, and the router, which
   could not move it, left a short (3 violations). Signal nets whose Metal1 or Metal2
   shapes or vias cross a changed cell (its outline widened by 1 um) are now routed
   again too; clock nets stay held.

r23: round 1 on r15C
--------------------

Changed cells: ``wire36653`` moved 243.4 um to ``A_DOUT[34]``; ``place29760``
``buf_8`` to ``buf_16``, ``_137929_`` ``nand2_1`` to ``nand2_2``, ``fanout31823``
``buf_4`` to ``buf_8``, ``rebuffer34238`` ``buf_2`` to ``buf_8`` (max displacement
36.1 um). The resizer's own estimate after its four swaps read -0.189 ns. 61 nets were
routed (11 of the changed cells, 22 left unwired by the trials, 28 crossing a changed
cell), 92,497 held, in 3.3 min with 0 violations; the whole stage took about 11 min.

=================  ========  ========  =====  ==========  ========
r23 (extracted)    WNS (ns)  TNS (ns)  Hold   Cap misses  Antennas
=================  ========  ========  =====  ==========  ========
input (r15C, r16)  -0.109    -0.3      0.092  1           0
patched            -0.078    -0.2      0.092  0           0
=================  ========  ========  =====  ==========  ========

Taken to the GDS and views (``make final views``, 8 threads) and through ``signoff run
--record``, r23 showed two faults of the patch route that the flow had not seen:

- ``grid``: 240,944 supply pins of fill cells on no net. DEF carries no
  supply-connection rules, so the ``global_connect`` of ``make final`` did nothing on
  the database read from it. The rules are now ``add_supply_connections`` in
  ``flow/common.tcl``, set again after the DEF is read.
- ``routing``: one Metal2 spacing miss between ``clknet_leaf_124_evaluator.gate.gclk``
  and the rerouted ``net24334`` at (1113.120, 783.905) um. The clock net's patch sits on
  a line with a non-default rule, ``NEW Metal2 TAPER ( 1113120 784560 ) RECT ( -100 -570
  100 0 )``, which the pattern missed, so the router did not see it. The pattern takes
  ``TAPER`` lines now, and the route stops unless it reads every ``RECT`` of a held net
  (r26 holds 10,645 more shapes than r23). On r26's patched DEF with that one patch
  written as ``( 1113120 * ) RECT``, valid DEF that the pattern does not take, the route
  stopped: ``net clknet_leaf_124_evaluator.gate.gclk: 6 RECT patches, 5 read``.
  The stage's stop on a driver left partly open (``stop_on_open_drivers``) was run on
  r26's final database with one register moved 10 um off its wires (``make
  test-patch-guard``): ``the patch left 6 drivers partly unconnected``.

The same run passed ``electrical`` but for the pending row that it no longer needed, gave
setup -0.078177 ns (3 endpoints, TNS -0.1651 ns) and passed LVS (12 of 12) and the other
items up to it; it was stopped during DRC, before ``drc`` and ``faults``, to free the
machine for r26. ``rebuilt`` failed as expected, since that clone's ``views/`` were
r16's. The own checks passed on r23 (clock insertion 2.132 ns, skew 0.497 ns, port
registers 0.194 ns; abutted timing, models, netsim). r23 is not released.

r24 and r25: round 2 (trials)
-----------------------------

On r23 the worst path ends at ``identifier.lanes[2].lane.tap_sum[21]``, where
``_128324_`` (``sg13g2_nand3_1``, which has no stronger twin in the library) takes
0.581 ns to drive 46 fF of wire to ``place21933`` at the register, and in the divider,
whose 37-bit remainder compare runs through about 35 stages of ``nand3_1`` and
``nor3_2``. Round 2 (``make patch2``, ``ANCD_PATCH_ROUND=2``) reads ``5_5_patch.odb``:

- it moves a buffer on a path under the margin to its driver where it is the driver's
  only load, more than 50 um away, and the driver's stage takes over 0.3 ns
  (``ANCD_PATCH_RELOCATE=0`` leaves this out),
- it swaps cells on the failing paths to their next stronger twin one at a time, timed
  on the extracted parasitics of the unchanged wires, keeping a swap only if the worst
  and total slack do not get worse, the path's own end gains and hold stays above 0.05
  ns. The first trial stopped on an STA assertion, because the path objects were read
  after a swap had retimed the design; every path is now read before the first swap.

====  =============  ======  ===========  ===========  ======  ==========  ========
Run   Moves          Swaps   Est. (ns)    Extracted    Hold    Routed      Antennas
====  =============  ======  ===========  ===========  ======  ==========  ========
r24   2 buffers      12      -0.051       -0.065       0.092   96 nets     3
r25   none           12      -0.051       -0.074       0.092   83 nets     3
====  =============  ======  ===========  ===========  ======  ==========  ========

r24 moved ``place21933`` 206.7 um and ``place21934`` 233.0 um to their drivers; its
worst end is then the divider (``remainder[35]``, -0.065 ns). Both routes ended with 0
router violations and three nets over the antenna ratio, all among the rerouted ones
(``net23211`` to ``scheduler.mem_addr[2]``, ``net30785``, ``net31879``): the patch route
has no antenna repair, so the stage now stops on any antenna net and keeps the database
aside. Round 2 is not in the chain. What remains is the divider's compare chain, which
no swap shortens further; a faster compare is an RTL change.

r26: round 1 with the fixes
---------------------------

Round 1 again on r15C with commit eb9a1cf (8 threads): the same five cells, 61 nets
routed, 92,497 held as 1,389,638 shapes, 0 router violations in 3.3 min; setup -0.078
ns (TNS -0.2 ns), hold 0.092 ns, 0 capacitance misses, 0 antenna nets, no driver open.
Its GDS, views and sign-off are in ``r26_release.rst``.

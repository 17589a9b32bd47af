Run r09e: the ECO stage on the routed r09c
===========================================

Run r09e is r09c's routed database (``build/flow/5_2_route.odb``, flow of commit 8e59f2a)
taken through ``flow/eco.tcl`` (commit 7e8cb13 less the later fixes named at the end),
then ``flow/final.tcl``. It ran at 8 threads and took 2 h 19 min, 7.2 GB at its peak.
Its route left 501 nets partly open (below), so it is not the release database.

What the routed r09c showed
---------------------------

Read on r09c's extracted parasitics at the slow corner (``read09c.tcl`` probe, the
same figures as sign-off's ``slack`` check):

- The worst setup path, ``bus_if.stored[3]`` to ``bus_if.store[9][5]`` (-2.442 ns), lost
  most of its time in four undersized cells on long routed nets: the register itself
  (``sdfrbpq_1``, 178 fF, 1.078 ns), an ``inv_1`` (184 fF, slew 1.094 ns, 1.489 ns), a
  ``nor3_2`` (0.882 ns) and a ``nand4_1`` driving a buffer 416 um away (123 fF, slew
  2.205 ns, 2.024 ns). The result queue's 525 registers spread over 780 x 185 um at the
  east end of the centre band, and its decode fans out across all of them.
- Recovery (-0.869 ns) ends on a reset tree whose last levels are ``buf_1`` cells driving
  0.22 to 0.26 pF with slews of 1.41 and 1.61 ns; the tree leaves the synchronizer at
  2.417 ns and reaches ``band_stats.coh_sum[8]`` at 8.336 ns.
- Both kinds of stage lie under the library's slew limit (2.507 ns at the slow corner),
  so ``repair_design`` passed them over, and the global route's setup repair had been
  taken out. The evaluator's own worst path (``coef_memory.rdata[36]`` to
  ``morph_diff[23]``, -0.839 ns) starts with a read register driving 258 fF at 1.399 ns.

The ECO stage on r09c
---------------------

``flow/eco.tcl`` extracts the routed input in a session of its own, reads the SPEF at
both corners, loads the routed design's guides into the global router, repairs slew and
capacitance, buffers the drivers of nets still over their limit, repairs setup, then
hold in both modes, legalizes only new and resized cells, routes the changed nets
incrementally and repairs antennas before and after that route.

=========================================  ===========  ===========  ===========  ============
r09c to r09e, func                         Setup slow   TNS (ns)     Hold fast    Slew / cap
=========================================  ===========  ===========  ===========  ============
routed input, extracted                    -2.442       -890.5       -0.045       2 / 15
slew and capacitance repaired, estimated   --           --           --           0 / 0
setup repaired, estimated                  -0.994       -34.9        -0.045       --
hold repaired, estimated                   -0.994       -34.9        +0.049       --
ECO routed, extracted                      -0.941       -40.7        -0.056       0 / 0
=========================================  ===========  ===========  ===========  ============

- Setup repair found 1,353 violating endpoints and ended at the evaluator's partial
  products (``evaluator.partial_a_high``); it removed 16 buffers, inserted 182, resized
  140 cells and swapped pins on 96. The estimate on the global routes of the changed
  nets came within 53 ps of the extracted setup.
- Hold repair stopped at +0.049 ns on estimates (RSZ-0064, short of its 0.1 ns margin),
  and two bus output registers (``bus_if.smp_out[71]`` and ``[10]``) read -0.056 ns once
  extracted, so the hold estimate was 0.105 ns optimistic there.
- Recovery stayed at -0.86 ns: setup repair ended at the evaluator before it reached the
  reset tree, whose slews were inside the library's limit.
- Cells: 452 added (187 ``buf_1``, 184 ``dlygate4sd3_1``, 39 antenna diodes, 24
  ``buf_8``, 11 ``buf_2``, 5 ``buf_4``, 2 ``buf_16``), 14 removed, 102 resized.
- Routing: the ECO route took 1,495 nets in 69.7 min with 0 violations; then two
  antenna rounds (118 nets in 26.9 min, 2 nets in 26.1 min), 0 violations, 0 antenna
  nets. The first antenna repair iterated three times at a 30% margin (against one at
  20% on r08) and still left 10 nets for the first round. Each round costs the whole
  die's pin access and first passes, about 26 minutes here.

The ECO left nets open
----------------------

Sign-off's ``parasitics`` check failed on r09e: 501 of 92,091 loaded nets have no or
partial parasitics (``clknet_leaf_54_scheduler.gate.gclk``,
``clknet_2_3_0_band_stats.divider.clk`` and 499 more). Read into OpenSTA with
``report_parasitic_annotation``, r09e's extracted SPEF has 501 partially annotated
drivers, nearly all clock tree buffers with some of their loads unreached, and r09c's
has none (the 551 unannotated drivers, unused memory outputs and the tree's dummy loads,
are the same in both). The extraction finds no wire to some pins of these nets, so the
ECO's incremental route left nets that it was not asked to route partly unconnected; the
router reported 0 violations, since an open is not one of them. LVS was not reached:
the sign-off run was stopped there, and r09e is not a
release candidate: the stage is taken out of the chain to the GDS again
(``make eco`` stays), and release 1.0 rests on r09c. Its timing figures below are read
on those partial parasitics and are kept only as a record of the repair.

The ECO moved the clock
-----------------------

``make check-clock`` on r09e fails where r09c passed (``scripts/check_clock.tcl``,
slow corner, each database with its own extracted SPEF):

=====================================  ==================  ==================
Clock, routed, slow corner             r09c                r09e
=====================================  ==================  ==================
insertion delay (at most 2.7 ns)       1.991 ns            1.862 ns
skew (at most 0.6 ns)                  0.290 ns            0.417 ns
west and east port registers (0.3 ns)  0.225 ns            **0.345 ns (FAIL)**
memory clocks in their window          8 of 8              8 of 8
=====================================  ==================  ==================

No clock cell changed (same instances and masters), but the clock nets whose pins the
ECO had not touched came out with less wire, which is the opens above seen from the
clock: ``clock_north_head_net`` went from
1,646.6 um to 1,138.3 um of wire (0.198 to 0.141 pF at the slow corner),
``clock_hub_net`` from 1,425.6 to 1,309.2 um and ``clock_centre_east_head_net`` from
730.4 to 636.6 um. The west port branch (``clock_port_west_route_1_net``, 386.2 um)
kept its wires, so the trunk's gain reached the east and centre branches more than the
west one. Four clock nets also received antenna diodes (two leaf nets went from 6 to 10
loads). The ECO stage has to keep every untouched net's wires whole, and the flow has to check
the database's connectivity after each route; neither is done yet.

A second round on r09e (r09f)
-----------------------------

A second ECO round on r09e's database, with the 1.0 ns slew limit, stopped twice in
setup repair: first with signal 11 in ``rsz::Resizer::stitchTrees`` from the buffer
removal move, then, with that move left out, with RSZ-0074 ("found route to 7 pins,
expected 8") on ``net22225``, a net of eight loads without a diode, whose guide in the
database no longer covers all its pins. The slew repair before it had found 1,465 pins
over 1.0 ns and mended them with 437 resized cells and 274 buffers (estimates). The
round was not pursued in this session.

Own checks on r09e
------------------

``make check-floorplan``, ``check-clock`` (fails, above), ``netsim-final`` (scan shift
through 8 internal and 116 bus chains, latency, four-state reset: pass),
``abut-timing`` (flat joint setup 3.567 ns at slow, hold 0.221 ns at fast: pass),
``check-models`` and each check's self-test, run one after another on ``build/flow``.

Changes that this run justified
-------------------------------

- ``flow/common.tcl``: the flow's stages hold every net to 1.0 ns of slew
  (``set_max_transition`` in ``load_stage``; sign-off and the views keep the library's
  limit). Judged on run r10 at the global route (``r10_slew_limit.rst``).
- ``flow/eco.tcl``: a delay cell ahead of each register input that the hold repair leaves
  under its margin, where the pin's setup slack is at least 1.5 ns (``mend_hold``, not
  yet run to the end); setup repair without the buffer removal move; the nets of the
  drivers' buffers get names of their own (``eco_drive39245`` was a cell's and a net's
  name in r09e, which stopped Yosys reading the netlist; the two nets were renamed in
  r09e's database before its final stage).
- ``flow/clock_tree.tcl``: the builder's buffers over a fanout of 8 are split (r09c had
  five root buffers driving 16).

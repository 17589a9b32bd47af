Run r14: the frozen outline, and the ECO stage in the chain
===========================================================

Run r14 is ``make views`` and then ``make signoff`` at 8 threads in a clean clone of
commit d2edc3b, with the ECO stage of commit 3055eb3 (only ``flow/eco.tcl`` differs, and
it was in place before the stage started). It is the first layout on the frozen outline
and the first whose GDS is written from the ECO stage's database.

Outline
-------

Up to r12c the floorplan sized the die for 53% of the synthesized area. Module-by-module
synthesis raised that area by 1.4%, so r12c's die came out at 3,512,840 um2, over the
locked goal of 3,477,300 um2. The floorplan now takes the frozen outline (2,358.72 x
1,474.20 um, core 20.16 um and 22.68 um inside it), and the floorplan check holds the
synthesized area to 53% +-0.5 points of that core. The same netlist would have started
at 53.505%.

Part of the added area was registers that synthesis module by module could no longer see
as constant. ``bus_if`` loads each source's payload into a holding register with a reset
to 0, and several sources never drive some payload bits. With the modules mapped apart,
those bits arrive as module ports, so the registers stayed. ``SYNTH_OPT_HIER = 1`` runs
``opt -hier`` in the coarse pass, which carries the constants across the ports:

==========================================  ==============  ==============
Synthesis (``synth_stat_flat.txt``)         r12c            r14
==========================================  ==============  ==============
flip-flops (``sg13g2_dfrbpq_1``)            8,785           8,717
chip area with memories                     1,789,248 um2   1,775,549 um2
cells after the floorplan's buffer removal  1,057,333 um2   1,044,773 um2
starting utilization on the frozen core     53.505%         53.126%
==========================================  ==============  ==============

The netlist timed alone (``scripts/time_netlist.tcl``) came out slightly slower in the
evaluator's partial products (4.92 against 4.70 ns) and lane 0's accumulator (7.45
against 7.25 ns). ABC maps each module afresh, so the paths moved, and the placement
repair ended at -0.196 ns where r12's had ended at -0.035 ns.

The ECO stage
-------------

Trials on r12c's routed database (commit 1f0040a, -0.946 ns extracted) found why the
ECO's repairs read far better than the extraction afterwards (0.9 ns on r11e):

- ``repair_design`` with the placement source estimated every net again from its Steiner
  tree and dropped the SPEF. The setup repair after it started from -0.364 ns, not
  -0.946 ns.
- Run before ``repair_design``, ``repair_timing`` starts from the SPEF, but it estimates
  each net that it touches again. With the router's guides loaded, one pass of sizing
  (30 cells) read -0.260 ns. The same design, extracted again on its unchanged wires,
  read +0.066 ns.
- Buffering in the same repair inserted two buffers and took the estimate down to
  -0.391 ns, since a split net keeps the whole of its extracted wire on one side. More
  passes of sizing and pin swaps read -0.421 ns.
- The hold step's ``mend_hold`` crashed (signal 11 in ``sta::Path::vertex``) inserting
  delay cells while it walked the path list.

The stage now sizes for setup in one pass ahead of ``repair_design``, extracts the sized
design again (its wires are all routed again later, so nothing is lost), repairs hold on
that extraction, lists the hold endpoints before inserting delay cells, and only then
repairs slew and capacitance. ``make final`` takes the ECO stage's database.

Figures
-------

Each stage at 8 threads: synthesis 2 min, placement and its repair 20 min, tree and hold
25 min, global route 15 min, detailed route with two antenna rounds 47 min, the ECO stage
1 h 25 min (repairs 12 min, full route 48 min, antenna rounds of 143 and 2 nets 23 and
13 min), final, GDS and views 10 min.

==============================================  ==================  ==================
Slow corner, func, extracted                    r12c                r14
==============================================  ==================  ==================
global route, after its repair                  -0.712 (-167) ns    -0.833 (-188) ns
detailed route (the ECO's input)                -0.946 (-76) ns     -0.877 (-144) ns
after the ECO's sizing, on the old wires        --                  -0.042 (-0.1) ns
final, after the ECO's full route               --                  -0.508 (-9.7) ns
recovery, final                                 -0.190 ns           -0.021 ns
hold, worst mode and corner (sign-off)          -0.003 ns           +0.085 ns
slew / capacitance misses (sign-off)            3 / 0               0 / 0
antenna nets (sign-off)                         1                   0
router violations, drivers partly unconnected   0, 0                0, 0
==============================================  ==================  ==================

The ECO sized 57 cells for setup (RSZ-0051), then added 171 cells (93
``sg13g2_dlygate4sd3_1``, 60 antenna diodes, 18 buffers) and resized 73 in all. Sign-off
reads the same setup, recovery and hold as the flow's final stage (setup -0.50764 ns,
recovery -0.021159 ns, hold 0.0847 ns in mode ``shift`` at the fast corner against the
flow's 0.085 ns).

The worst paths after the full route::

    82 endpoints miss, worst by group:
    16 identifier.f_old18       -0.508 ns
    20 scheduler.set_payload    -0.178 ns
    13 scheduler.factor         -0.216 ns
     9 identifier.u_old18       -0.139 ns
     9 band_stats.coh_payload   -0.021 ns (recovery)

    identifier.position[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.364   2.347
    hold36856/X (sg13g2_dlygate4sd3_1)                        0.683   3.030
    fanout31935/X (sg13g2_buf_1)                              0.365   3.395
    ...
    identifier.f_old18[1]$_DFFE_PN0P_/D                               8.502
    slack                                                            -0.508

``hold36856`` is not in the routed input (``5_2_route.odb``): the ECO's hold repair put it
at the output of ``identifier.position[8]``, where it delays the whole fanout tree of
that register to reach one short hold path. On the sized design's extraction the paths to
``f_old18`` had slack to spare, so the cell is what took them to -0.508 ns. The next ECO
round must keep the hold repair from driver-side insertion on setup-critical nets, for
example by a setup margin on the hold repair or by mending hold at the load pins only.
That round was not run.

The clock check fails on r14: the 232 port registers span 0.341 ns (1.646 to 1.987 ns,
at most 0.3 ns). The routed input read 0.346 ns, so the spread comes from the tree on
this placement and not from the ECO. One register makes the miss: ``bus_if.smp_west[57]``
is clocked at 1.646 ns, and the other 231 lie within 1.819 to 1.987 ns (0.167 ns).
Insertion delay (2.137 ns), skew (0.497 ns) and
the eight memory clocks (0.102 to 0.181 ns ahead of their read registers) pass.

Sign-off (``signoff run signoff/ancd.toml -D layout=build/flow --record``) and the own
checks of ``make signoff`` ran side by side in the clone after ``make views``.
Its verdict was ``SIGNOFF FAIL``:

- ``slack`` open: setup -0.50764 ns (82 of 17,630 endpoints, TNS -9.53 ns), recovery
  -0.021159 ns (9 endpoints); hold met, worst 0.0847 ns (``shift``, fast corner).
- ``faults``: 6 of 7 catch their fault; ``late_memory_clock`` errs because the clock
  check already fails on r14 itself (port registers).
- ``antenna`` and ``electrical``: nothing fails under their ``pending`` rows, which were
  r12c's and are now removed; ``rebuilt``: the committed views were r09c's and are now
  r14's (``--only rebuilt`` passes on them).
- Everything else passes, DRC with the kit's extra rules (47 min) and LVS (12 of 12)
  included; power 104.2 mW, static drop 0.17% on VDD and 0.16% on VSS. ``runs/signoff.csv``
  holds the recorded figures (cell area 1,366,540 um2, wire length 4,628,690 um).

With the ``pending``, views and ``runs/signoff.csv`` of commit 774f257 pulled into the
clone, ``signoff run signoff/ancd.toml --release`` (15 min) gave ``SIGNOFF FAIL`` on
``slack`` and ``faults`` alone; the other 29 items pass, ``rebuilt``, ``antenna``,
``electrical`` and ``record`` included.

The own checks: floorplan, netlist simulations (8 chains of 1,046 registers, 116 bus
chains, latency 3, no unknown bus output after reset), flat abutted timing (joint 3.236
ns setup at slow, 0.269 ns hold at fast), the model checks (clock to output within 1.4
ps) and the abutted models (joint 3.400 and 0.335 ns) pass with their self-tests; the
clock check fails as described above.

Strict antenna deck
-------------------

A copy of the kit's ``antenna.drc`` in which no diode and no driver that only a higher
metal joins counts as protection, so that each cumulative metal ratio counts against the
gate alone, was run once on r14's GDS with KLayout (4 threads, 20 min) and once on
r12c's (15 threads, 15 min). Ratios up to 220 against the limit of 200 were taken as
acceptable beforehand.

=================================  ==========  ==========
Gates over the ratio of 200        r12c        r14
=================================  ==========  ==========
all                                10          4
above 220                          5           2
worst cumulative ratio             254.9       256.5
=================================  ==========  ==========

r14's two gates at 200.2 and 200.5 are inputs of ``_087176_`` and ``_111273_``
(``sg13g2_o21ai_1``). The two above 220, near (1,988, 1,364) and (370, 106) um, lie
inside the TAP memories of lanes 1 and 2, about 15 um from the nearest memory pin, so
they look like the memory's own layout. The deck was not run on a memory alone to
confirm it.

Not checked here: a second ECO round, the tree's port-register spread at placement
(``ANCD_SPEF=placement``), and timing of the ECO's figures at the typical corner.

r30: release 1.5 rebuilt, and the ECO of release 1.6 (r30E)
============================================================

Release 1.6 changes two things in a shift, as an ECO on release 1.5's final database:
every memory's macro enable (MEN) is held at 0 while ``scan_en`` is 1, and the two
registers of ``bus_if.own_tag`` leave their chains, so that they hold the ``inst_tag``
strap. ``rtl/``, ``tb/``, ``tests/``, ``scripts/`` and ``flow/`` stay as release 1.5 has
them. The RTL, bench and check changes are patches in ``eco/`` that ``make eco-sources``
applies to a copy in ``build/eco/src``, and the layout change is the stage ``eco/eco.tcl``
(``make eco-layout``).

The start: release 1.5 rebuilt (r30)
------------------------------------

r30 is ``make NUM_CORES=8 final`` in this checkout at 5ae809c's flow files, with an empty
build folder and every stage at the thread count that built r29 (commit 49265a1 then
pinned synthesis to global route, the final stage and the views to 8 threads,
``LAYOUT_CORES``, so that the defaults give the same). Its stage figures equal r29's,
and ECO round 1's database has r29's size to the byte (192,976,632 bytes); r29's
databases are not on this machine, so no byte comparison was made.

=====================  ==========  ============  ========  ==========
Stage                  Setup (ns)  TNS (ns)      Hold      r29
=====================  ==========  ============  ========  ==========
clock tree, repaired   -0.330      -4.2          (-0.302)  -0.330
global route, repair   -0.891      -183.6        0.009     -0.891
detailed route         -1.030      -63.2         -0.022    -1.030
ECO round 1, routed    -0.761      -23.3         0.097     -0.761
ECO round 2, routed    -0.161      -0.3          0.098     -0.161
patch round 1          -0.161      -0.2          0.098     -0.161
patch round 2          +0.008      0.0           0.077     +0.008
=====================  ==========  ============  ========  ==========

Round 2 of the patch stopped on one antenna net and its antenna pass put one diode at
``scheduler.mem_addr[2]/D``, as in r29. ``make views`` on r30 gave ``ancd.lef`` and the
three Liberty files equal byte for byte to the committed ``views/`` (r29's), so the
pinned stages rebuild release 1.5's views with make's defaults.

The ECO stage
-------------

``eco/eco.tcl`` reads the start, annotates sign-off's extracted parasitics, and reports
setup and hold at each memory enable pin. It then:

- puts a ``sg13g2_nor2b_1`` (Y = B_N and not A) in front of each of the 12 MEN pins in
  use, A from the nearest net of the ``scan_en`` buffer tree, B_N on the old enable net,
  in the run of fill cells nearest to the pin that is wide enough; REN and WEN keep the
  old net, since a port with MEN low neither reads nor writes;
- takes each ``own_tag`` register off its chain: the next chain element takes the net
  that fed the register's SCD, and SCD and SCE go to the nearest tie-low net (since
  e225ee2, to a tie cell of their own placed beside each; ``runs/r31_release.rst``);
- fills the rest of the freed sites, checks the placement and stops if any start cell
  moved or changed its master;
- routes the changed nets with every other wire held (``flow/patch_route.py``, as the
  patch rounds do), reads the routed DEF into ``7_eco.odb``, extracts it, stops on an
  open driver, and runs up to three antenna passes on nets that the start did not have
  over the ratio;
- times the result in ``func`` and, in a session of its own, in ``shift``, and writes the
  chain lengths (``7_eco_chains.log``) that the netlist simulations read.

The ECO on release 1.5's final database (r30E)
----------------------------------------------

``make eco-layout`` (8 threads) then ``make eco-final`` and ``make eco-views`` on r30's
``6_final.odb``. The gates went 15.6 to 48.1 um from their pins (19 fill cells taken
out), each A input on a ``scan_en`` tree net 7.0 to 147.1 um away; both ``own_tag``
registers took ``net784``, the tie-low of a BIST input beside TAP1, 432.7 um from
``own_tag[0]``; chain 4 was joined from ``net31435`` to lane 1's ``tap_delay[0][67]``
and chain 3 from ``tap_delay[0][90]`` to ``tap_delay[0][40]``::

    [patch route   105.6 s] detailed route done: 0 violations
    [patch route   110.1 s] wrote build/eco/flow/7_eco.def: 69 nets routed, 0 new vias, 92498 held
    Every routed driver reaches all of its loads (build/eco/flow/7_eco_check.annotation.rpt)
    Antenna nets over the ratio after the ECO route: 0, of which 0 not over it in the start
    ECO, extracted: setup WNS 0.008 ns, TNS 0.0 ns (slow), 2.100 ns (fast); hold WNS 0.082 ns, TNS 0.00 ns (fast), 0.265 ns (slow)
    ECO, extracted, mode shift: setup WNS 27.977 ns, TNS 0.0 ns (slow), 29.019 ns (fast); hold WNS 0.098 ns, TNS 0.00 ns (fast), 0.286 ns (slow)
    Scan chains after the ECO: 1046 1046 1046 1045 1045 1046 1046 1046, 8366 registers

``runs/r30_eco_route.png`` is r30E's routed layout (the gates are too small to show at
that scale). No repair was needed: setup stays at release 1.5's 0.008 ns and hold rises from 0.077 to
0.082 ns. The whole stage took 7 minutes, the final database and GDS 3, the views 3.
Setup at the slow corner and hold at the fast corner at each memory enable, extracted,
before (release 1.5) and after:

==============  ============  ===========  ===========  ==========
Enable          Setup before  Setup after  Hold before  Hold after
==============  ============  ===========  ===========  ==========
SPEC A_MEN      4.567         4.414        0.317        0.323
HIST_FF A_MEN   1.459         1.366        0.926        0.898
HIST_SPK A_MEN  2.961         2.758        0.450        0.456
TAP0 A_MEN      1.886         1.626        0.320        0.353
TAP0 B_MEN      4.288         4.088        0.317        0.333
TAP1 A_MEN      2.252         1.999        0.293        0.317
TAP1 B_MEN      4.773         4.462        0.153        0.209
TAP2 A_MEN      1.896         1.623        0.378        0.415
TAP2 B_MEN      3.670         3.378        0.560        0.600
TAP3 A_MEN      1.766         1.460        0.377        0.428
TAP3 B_MEN      3.795         3.528        0.528        0.554
COEF A_MEN      4.907         4.600        0.170        0.208
==============  ============  ===========  ===========  ==========

Checks on r30E:

- ``make eco-netsim`` (r30E's final netlist, its own lengths)::

      chains: 351 registers off the chains (bus stages, first synchronizer stage, bus_if.own_tag)
      scan: MEN of all 12 memory ports low in each of the 1110 shift cycles
      scan: bus_if.own_tag followed inst_tag in each of the 1109 shift cycles after the first, through a change from 1 to 2
      netsim: PASS

- ``make test-eco-ungated`` (TAP2's B_MEN put back on ``net31857``)::

      scan: MEN of identifier.lanes[2].lane.memory.macro/B_MEN high in 496 of 1110 shift cycles, unknown in 116
      the shift simulation rejected the ungated enable

- ``make test-eco-netsim-release`` (r30's final netlist, release 1.5)::

      scan: MEN of identifier.lanes[0].lane.memory.macro/A_MEN high in 507 of 1110 shift cycles, unknown in 96
      scan: bus_if.own_tag[0] differs from inst_tag[0] in 553 of 1109 shift cycles
      scan: bus_if.own_tag[1] differs from inst_tag[1] in 574 of 1109 shift cycles
      the patched shift simulation rejected release 1.5's netlist

- ``signoff run signoff/ancd_eco.toml`` in parts (``--only``, 4 and 6 parallel jobs)::

      PASS  antenna      1 of 1 items passed, 65 s
      PASS  frozen       6 of 6 items passed, 100 s
      PASS  electrical   19 of 19 items passed, 160 s
      PASS  slack        39 of 39 items passed, 160 s
      PASS  rebuilt      4 of 4 items passed, 0 s
      PASS  design       14 of 14 items passed, 1 s
      PASS  bench        15 of 15 items passed, 11 s
      PASS  structure    6 of 6 items passed, 49 s
      PASS  crossings    4 of 4 items passed, 136 s
      PASS  power        3 of 3 items passed, 377 s
      PASS  routing      6 of 6 items passed, 474 s
      PASS  ir           2 of 2 items passed, 529 s
      PASS  equiv        6 of 6 items passed, 560 s
      PASS  gatesim      24 of 24 items passed, 592 s
      PASS  lvs          12 of 12 items passed, 679 s
      PASS  rtl          7 of 7 items passed, 718 s
      ERROR goals        4 of 9 items passed, 0 s

  ``goals`` erred on the five bounds on ``frozen``'s figures, which that part did not
  measure (``frozen`` ran in the first part, whose figures lie within them). Power 104.2
  mW, static drop 0.19% (2.31 mV), cell area 1,368,023 um2 (release 1.5: 1,367,914 um2);
  and ``size``, ``placement``, ``grid``, ``macros``, ``parasitics``, ``corners``,
  ``exceptions``, ``constrained`` and ``sdc`` passed. ``frozen`` gave cells_added 12,
  cells_removed 0, cells_moved 0, cells_resized 0 and nets_rerouted 62 (the goals'
  bounds are 16 added and 120 rerouted); ``slack`` gave setup 0.007775 ns and hold
  0.08168 ns (release 1.5: 0.007775 and 0.077358 ns).

- ``make check-clock``, ``make abut-timing`` and ``make check-models`` with r30E's build
  folder passed: insertion 2.133 ns, skew 0.484 ns, port registers within 0.191 ns,
  every memory clock 0.099 to 0.180 ns ahead of its read registers; across the joint
  setup 3.105 ns and hold 0.701 ns (slow), 5.126 ns and 0.272 ns (fast); the models of
  every corner passed against the routed netlist.

Rehearsal on the detailed-route database
----------------------------------------

While r30 ran its ECO rounds, the stage ran (as r30R) on r30's detailed-route database
(``5_2_route.odb``) as a rehearsal, at 4 threads, and sign-off judged the result against
that start (``-D start=``), not against the release. Its first two runs stopped:

- signal 11 in ``sta::Properties::getProperty``: the enable report read a setup path's
  slack after a hold search had freed it. Each slack is now read at once.
- the antenna check after the route found 6 nets over the ratio, all of them the start's
  own (``7_eco_input.antennas.count`` 6; the ECO rounds of the release flow mend them),
  and the pass stopped on a held clock net. The stage now acts only on nets that the
  start did not have over the ratio.

The third run placed the gates 14 to 48 um from their pins (14 fill cells taken out),
joined chains 3 and 4 round ``own_tag``, and tied their SCD and SCE to ``net784``, the
tie-low of a BIST input beside TAP1 (432.7 um from ``own_tag[0]``). It routed 73 nets
(40 changed, 33 whose low wires crossed a new gate) with 92,366 held::

    [patch route   195.0 s] detailed route done: 0 violations
    Every routed driver reaches all of its loads (build/eco/rehearsal/7_eco_check.annotation.rpt)
    Antenna nets over the ratio after the ECO route: 6, of which 0 not over it in the start
    Scan chains after the ECO: 1046 1046 1046 1045 1045 1046 1046 1046, 8366 registers

Setup and hold at the memory enables, before and after (slow corner setup, fast corner
hold, extracted, on that unrepaired start):

==============  ============  ===========  ===========  ==========
Enable          Setup before  Setup after  Hold before  Hold after
==============  ============  ===========  ===========  ==========
SPEC A_MEN      5.212         5.071        0.063        0.069
HIST_FF A_MEN   0.888         0.855        1.021        0.972
HIST_SPK A_MEN  2.854         2.701        0.454        0.436
TAP0 A_MEN      1.859         1.578        0.313        0.355
TAP0 B_MEN      4.325         4.145        0.306        0.320
TAP1 A_MEN      2.194         1.876        0.298        0.343
TAP1 B_MEN      4.803         4.566        0.146        0.190
TAP2 A_MEN      1.869         1.543        0.370        0.425
TAP2 B_MEN      3.641         3.337        0.568        0.612
TAP3 A_MEN      1.846         1.558        0.346        0.394
TAP3 B_MEN      3.896         3.714        0.487        0.500
COEF A_MEN      4.915         4.599        0.165        0.206
==============  ============  ===========  ===========  ==========

The design's worst setup and hold did not move (-1.030 ns and -0.022 ns, the start's), and
in mode ``shift`` setup was 26.6 ns. Sign-off on the rehearsal (``--only`` without the
bench, DRC, power and the faults, 4 parallel jobs, 18 minutes)::

    PASS  frozen       6 of 6 items passed      (cells_added 12, cells_removed 0,
                                                 cells_moved 0, cells_resized 0,
                                                 nets_rerouted 66)
    PASS  equiv        6 of 6 items passed, 700 s   (note: compared only with scan_en = 0)
    PASS  gatesim      24 of 24 items passed, 896 s
    PASS  lvs          12 of 12 items passed, 999 s
    PASS  rtl          7 of 7 items passed, 1064 s
    FAIL  slack        36 of 39 items passed        (setup -1.0297 ns, the start's)
    FAIL  antenna      0 of 1 items passed          (the start's 6 nets)

``routing``, ``structure``, ``crossings``, ``placement``, ``grid``, ``macros``,
``parasitics``, ``corners``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
passed; ``electrical`` failed on the start's port-register loads and ``goals`` only on
the bench figures, which that run left out. The fill cells that the gates took are not
counted as removed cells.

The patched checks
------------------

- ``make eco-netsim``'s simulations on the rehearsal's ``7_eco.odb`` and its lengths::

      scan: MEN of all 12 memory ports low in each of the 1110 shift cycles
      scan: bus_if.own_tag followed inst_tag in each of the 1109 shift cycles after the first, through a change from 1 to 2
      netsim: PASS

- the same with TAP2's B_MEN moved back to its ungated net
  (``tests/cases/ungated_memory.tcl`` in the copy)::

      ungated_memory: identifier.lanes[2].lane.memory.macro/B_MEN moved from eco_enable_gate_8 (sg13g2_nor2b_1) to its input net net31857
      scan: MEN of identifier.lanes[2].lane.memory.macro/B_MEN high in 496 of 1110 shift cycles, unknown in 116
      netsim: FAIL, 1 of 4 checks failed

- on release 1.5's placed database (``3_place.odb`` with ``3_place.log``, whose chains
  the final netlist keeps)::

      chains: bus_if.own_tag[0]$_DFF_P_ is on chain 4
      chains: bus_if.own_tag[1]$_DFF_P_ is on chain 3
      scan: MEN of identifier.lanes[2].lane.memory.macro/B_MEN high in 496 of 1110 shift cycles, unknown in 116
      scan: MEN of 12 of 12 memory ports not held low in shift
      scan: bus_if.own_tag[0] differs from inst_tag[0] in 553 of 1109 shift cycles
      scan: bus_if.own_tag[1] differs from inst_tag[1] in 574 of 1109 shift cycles
      netsim: FAIL, 2 of 4 checks failed

- the patched bench on the patched RTL: ``design``, ``bench`` (15 of 15), ``coverage``
  and ``mutants`` pass (survivors 11 and 97, as in release 1.5). In sign-off's
  ``gatesim`` with release 1.5's placed netlist as the final one, every run passes on the
  resynthesized netlist and ``final/test=modes`` fails from all four starts::

      ERROR cycle 2501: empty slot 1ad8f5b58f of tag 3 filled with 3fffffffff at the first edge after a shift

  On the rehearsal's final netlist ``gatesim`` passed 24 of 24.

What this run does not show
---------------------------

- Sign-off's ``drc`` did not run on r30E's GDS, nor its three faults (release 1.5's
  database in the ECO's place, twice, and TAP2's ungated enable), nor ``--record``:
  ``runs/signoff.csv`` has no rows for ``ancd_eco`` yet, so its ``record`` check cannot
  pass. ``coverage`` and ``mutants`` ran on the patched sources at c7d364b (equal to
  this commit's), not in the same run.
- ``make signoff`` did not run through the ECO; the stages and checks above were run one
  by one. ``make abut-models``, the self-tests of the release checks and the stricter
  antenna deck were not run on r30E.
- The ECO stage ran once on the final database; its repeat at the same thread count was
  not checked.
- r29's databases are not on this machine, so r30's equality with r29 rests on the
  stages' figures, ECO round 1's database size and the views.

Since then, r30E went through the whole sign-off (``--record``, then ``--release``:
``SIGNOFF PASS ancd_eco: 33 passed; not applicable: levels``), ``make abut-models``, the
stage's repeat at 8 threads (byte for byte) and the stricter antenna deck, and the
release's layout became r31E, which ties the ``own_tag`` registers by tie cells of their
own; ``runs/r31_release.rst`` gives those runs.

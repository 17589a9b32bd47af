r30: release 1.5 rebuilt, and the ECO stage of release 1.6 rehearsed
=====================================================================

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
=====================  ==========  ============  ========  ==========

At the time of writing r30 was in round 2 of the ECO (``5_4_eco2``), whose extracted
input and sizing read as r29's (-0.761 ns, then -0.010 ns after sizing).

The ECO stage
-------------

``eco/eco.tcl`` reads the start, annotates sign-off's extracted parasitics, and reports
setup and hold at each memory enable pin. It then:

- puts a ``sg13g2_nor2b_1`` (Y = B_N and not A) in front of each of the 12 MEN pins in
  use, A from the nearest net of the ``scan_en`` buffer tree, B_N on the old enable net,
  in the run of fill cells nearest to the pin that is wide enough; REN and WEN keep the
  old net, since a port with MEN low neither reads nor writes;
- takes each ``own_tag`` register off its chain: the next chain element takes the net
  that fed the register's SCD, and SCD and SCE go to the nearest tie-low net;
- fills the rest of the freed sites, checks the placement and stops if any start cell
  moved or changed its master;
- routes the changed nets with every other wire held (``flow/patch_route.py``, as the
  patch rounds do), reads the routed DEF into ``7_eco.odb``, extracts it, stops on an
  open driver, and runs up to three antenna passes on nets that the start did not have
  over the ratio;
- times the result in ``func`` and, in a session of its own, in ``shift``, and writes the
  chain lengths (``7_eco_chains.log``) that the netlist simulations read.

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

=========================  ===========  ==========  ==========  =========
Enable                     Setup before Setup after Hold before Hold after
=========================  ===========  ==========  ==========  =========
SPEC A_MEN                 5.212        5.071       0.063       0.069
HIST_FF A_MEN              0.888        0.855       1.021       0.972
HIST_SPK A_MEN             2.854        2.701       0.454       0.436
TAP0 A_MEN                 1.859        1.578       0.313       0.355
TAP0 B_MEN                 4.325        4.145       0.306       0.320
TAP1 A_MEN                 2.194        1.876       0.298       0.343
TAP1 B_MEN                 4.803        4.566       0.146       0.190
TAP2 A_MEN                 1.869        1.543       0.370       0.425
TAP2 B_MEN                 3.641        3.337       0.568       0.612
TAP3 A_MEN                 1.846        1.558       0.346       0.394
TAP3 B_MEN                 3.896        3.714       0.487       0.500
COEF A_MEN                 4.915        4.599       0.165       0.206
=========================  ===========  ==========  ==========  =========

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

- The ECO stage has not run on release 1.5's final database, so there is no release 1.6
  layout yet: no enable slacks against the released start, no final database, GDS or
  views of release 1.6, none of the ECO's own checks or faults on that layout, and no
  whole ``signoff run signoff/ancd_eco.toml``.
- The rehearsal's start lacks the later repairs of the release flow, so its setup, hold,
  antenna and electrical figures are not release 1.6's. Where the gates land, which nets
  the route releases and which tie-low the ``own_tag`` registers take can differ on the
  final database, whose fill and wires differ.

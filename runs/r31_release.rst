r31E: release 1.6, the ECO with tie cells of its own
=====================================================

Release 1.6's layout is r31E: the ECO stage (``eco/eco.tcl``, ``make eco-layout
eco-final eco-views``, 8 threads) on r30's final database, which is release 1.5 rebuilt
in this checkout (``runs/r30_eco.rst``). It differs from r30E, the first ECO on the same
start, in one step: the two ``bus_if.own_tag`` registers have their SCD and SCE tied low
by a tie cell of their own beside each, where r30E joined them to an existing tie-low net
433 um away. The change was made for a finding of the stricter antenna deck on r30E that
it turned out not to explain (below); it stands because it keeps ``net784`` as release
1.5 has it and adds no long wire.

r30E judged whole
-----------------

Before the change, r30E went through the whole sign-off and the project's checks:

- ``make eco-signoff SIGNOFF_ARGS="--record -j 6"`` at 6f5e0d4: ``signoff run
  signoff/ancd_eco.toml --record`` passed 31 checks (``drc`` 3 of 3 with the kit's extra
  rules in 2,893 s, ``goals`` 9 of 9, ``frozen`` 6 of 6, ``faults`` aside) and wrote the
  16 ``ancd_eco`` figures to ``runs/signoff.csv``. ``faults`` erred on
  ``release_layout_shift``, whose ``says`` text, ``scan: MEN of``, the passing run prints
  as well (``scan: MEN of all 12 memory ports low ...``). It now names the failing run's
  summary line, ``memory ports not held low in shift`` (8ba8fc7), and ``--only faults``
  then passed 3 of 3. The project's checks in the same target passed: ``eco-netsim``,
  its self-test, ``test-eco-netsim-release``, ``test-eco-ungated``, and on r30E's
  layout ``check-clock``, ``abut-timing``, ``check-models`` and ``abut-models``
  (joint setup 3.269 ns slow, hold 0.339 ns fast; the row's east end hold 0.201 ns slow
  and 0.059 ns fast, as release 1.5).
- ``signoff run signoff/ancd_eco.toml --release`` at 8ba8fc7 on r30E: ``SIGNOFF PASS
  ancd_eco: 33 passed; not applicable: levels`` (``drc`` 3 of 3 in release mode, 1,088
  s; ``record`` 18 of 18; ``faults`` 3 of 3).
- The ECO stage ran again at 8 threads into a folder of its own (``make eco-layout
  ECO_BUILD=build/eco/repeat``): ``7_eco.odb``, ``7_eco.def``, the chain lengths and the
  lists of cells and nets equal r30E's byte for byte, and its SPEF differs only in its
  date.
- The kit's antenna deck made stricter as the closing guide gives it (KLayout, 1 thread,
  23 minutes) on r30E's GDS found 4 gates over the ratio of 200. Three are release 1.5's
  (``_087176_`` 200.7, ``output31590`` 200.6, ``place31042`` 200.5, as on r29). The
  fourth is new: a gate inside TAP1 (lane 1's memory) at (2004.6, 1325.4) um, at 216.0
  from Metal3 (183.4 of it on Metal3, 31.7 on Metal2). That is within the 220 that may
  stand, but it is a memory input that the LEF gives no gate area, so neither the flow
  nor sign-off counts it. It was taken for ``net784``, the tie-low net of TAP1's
  ``A_BM[0]``, to which r30E's stage had joined the ``own_tag`` registers' SCD and SCE
  with 432.7 um of new wire. That was wrong (see r31E's deck below).

Release 1.5's half of ``make signoff``
--------------------------------------

``make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 5 --out ..."`` ran in this checkout with
every stage up to date (started at fcc26f1 with the Makefile and checks of bf88cae).
``signoff run signoff/ancd.toml`` on r30 gave ``SIGNOFF PASS ancd: 32 passed; not
applicable: frozen, levels``, and every own check that follows it passed
(``check-floorplan``, ``check-clock``, ``netsim-final``, ``abut-timing``,
``check-models``, ``abut-models``, ``test-pin-order`` and each self-test). Its ECO half,
on r30E, had passed every check up to ``goals`` when it was stopped, since r31E
replaces r30E; the ECO half on r31E is below.

The change and r31E
-------------------

``eco/eco.tcl`` now puts an ``sg13g2_tielo`` in the run of fill cells nearest to each
``own_tag`` register's SCE pin, after the gates, and moves SCD and SCE to its output
net. ``net784`` keeps release 1.5's wire. In r31E::

    eco_own_tag_tie_0 (sg13g2_tielo) at (1294.56, 1425.06) ties bus_if.own_tag\[0\]$_DFF_P_/SCD and SCE low, 2.7 um from SCE
    eco_own_tag_tie_1 (sg13g2_tielo) at (1231.20, 1402.38) ties bus_if.own_tag\[1\]$_DFF_P_/SCD and SCE low, 5.4 um from SCE
    Fill cells taken out for the new cells: 21
    [patch route    26.3 s] held 92498 nets as 1389465 fixed shapes
    [patch route   114.2 s] detailed route done: 0 violations
    [patch route   120.9 s] wrote build/eco/r31/7_eco.def: 71 nets routed, 0 new vias, 92498 held
    Every routed driver reaches all of its loads (build/eco/r31/7_eco_check.annotation.rpt)
    Antenna nets over the ratio after the ECO route: 0, of which 0 not over it in the start
    ECO, extracted: setup WNS 0.008 ns, TNS 0.0 ns (slow), 2.100 ns (fast); hold WNS 0.082 ns, TNS 0.00 ns (fast), 0.265 ns (slow)
    ECO: 12 memory enables, worst setup 1.366 ns, worst hold 0.208 ns
    ECO, extracted, mode shift: setup WNS 27.977 ns, TNS 0.0 ns (slow), 29.019 ns (fast); hold WNS 0.098 ns, TNS 0.00 ns (fast), 0.286 ns (slow)
    Scan chains after the ECO: 1046 1046 1046 1045 1045 1046 1046 1046, 8366 registers

The gates, their places and their ``scan_en`` nets are r30E's. 71 nets were routed (40
changed: the two tie nets in place of ``net784``; 31 released where their low wires
crossed a new cell). The flow's timing and the enable slacks equal r30E's. The stage
ran in ``build/eco/r31`` and the folder then became ``build/eco/flow`` (r30E's kept as
``build/eco/r30E``). The new views differ from r30E's in the Liberty files by under
1 ps (the LEF is equal) and are committed in ``eco/views/``.
``runs/r31_eco_route.png`` is r31E's routed layout. The stage ran a second time at 8
threads in a folder of its own (``make eco-layout ECO_BUILD=build/eco/repeat31``):
``7_eco.odb``, ``7_eco.def``, ``7_eco_open.def``, the chain lengths and the lists of
cells and nets equal r31E's byte for byte.

The stricter antenna deck on r31E
---------------------------------

The same deck on r31E's GDS (4 threads, 23 minutes) finds the same 4 gates at the same
ratios: release 1.5's three and the gate inside TAP1 at (2004.6, 1325.4) um, 216.0. The
new gate is therefore not on ``net784``. TAP1's pins nearest to it are ``A_ADDR[0]``
(x 2003.0 um), ``A_MEN`` (2002.0), ``A_WEN`` (2004.5, tied low) and ``A_REN`` (2005.0).
The wire of each net by layer, from the final DEF of release 1.5 (r30) and of r31E:

========================================  ========================================  ========================================
Net (TAP1 pin)                            Release 1.5                               r31E
========================================  ========================================  ========================================
``net23660`` (``A_REN``; fed ``A_MEN``)   Metal5 443.8, Metal4 12.2, Metal3 3.4 um  Metal3 446.6, Metal2 26.3, Metal4 1.0 um
``net25909`` (``A_ADDR[0]``, a diode)     Metal2 135.7 um                           Metal2 131.4 um
``eco_enable_gate_5_out`` (``A_MEN``)     (none)                                    Metal2 16.7 um
``net848`` (``A_WEN``, tie-low)           Metal2 13.8 um                            Metal2 13.8 um
========================================  ========================================  ========================================

``net23660`` fed TAP1's ``A_MEN`` and ``A_REN`` in release 1.5; the ECO moved ``A_MEN``
to its gate and put the gate's B_N on the net, so the stage routed it again, and the
route laid its 446 um on Metal3 where release 1.5 had it on Metal5. A ratio of 183.4 on
Metal3 fits that wire on a gate of about half a square micron. By position and by layer
the gate is TAP1's ``A_REN`` input; it was not probed by netlist extraction. The deck
finds no other gate over 200 at a pin whose net the ECO routed. A diode beside the pin,
as the patch stage put at the TAP memories' address inputs (r28), or a route that keeps
the changed enable nets on their old layers, would take it back under 200. Release 1.6
keeps it, since 216.0 lies within the 220 that may stand.

Sign-off and the project's checks on r31E
-----------------------------------------

``signoff run signoff/ancd_eco.toml -D layout=build/eco/flow --record -j 8`` at e225ee2
(55 minutes) gave ``SIGNOFF PASS ancd_eco: 32 passed; not applicable: levels, record``
and wrote r31E's figures to ``runs/signoff.csv`` (8c07a22)::

    PASS  frozen       6 of 6 items passed      (cells_added 14, cells_removed 0,
                                                 cells_moved 0, cells_resized 0,
                                                 nets_rerouted 64)
    PASS  slack        39 of 39 items passed    (setup 0.007774 ns, hold 0.08168 ns)
    PASS  equiv        6 of 6 items passed      (note: compared only with scan_en = 0)
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 3026 s
    PASS  goals        9 of 9 items passed
    PASS  faults       3 of 3 items passed

and ``lock``, ``rebuilt`` (4 of 4, the new ``eco/views/``), ``design``, ``bench``,
``size``, ``placement``, ``structure``, ``antenna``, ``grid``, ``parasitics``,
``electrical``, ``corners``, ``crossings``, ``macros``, ``exceptions``, ``clocks``,
``constrained``, ``sdc``, ``coverage``, ``power``, ``routing``, ``mutants``, ``ir`` and
``rtl`` passed. Power 104.2 mW, static drop 0.19% (2.31 mV), cell area 1,368,037.6 um2
(r30E 1,368,020; release 1.5 1,367,914), wire 4,630,833 um (r30E 4,631,350); in mode
``shift`` hold 0.0986 ns and setup 27.96 ns at the slow corner.

``signoff run signoff/ancd_eco.toml -D layout=build/eco/flow --release -j 6`` (47
minutes; started at e225ee2, its ``record`` check read r31E's figures, committed at 8c07a22
before that check ran) gave::

    PASS  drc          3 of 3 items passed, 1210 s
    PASS  faults       3 of 3 items passed, 1234 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ancd_eco: 33 passed; not applicable: levels

with every other check as in the ``--record`` run. ``levels`` has nothing to judge (no
hardened block among the macros).

``make eco-signoff SIGNOFF_ARGS="--release --record -j 8"`` on r31E stopped its sign-off
step at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``) and ran every project check that follows it; all passed:

- ``eco-netsim``: ``chains: PASS`` (8 chains, 1,045 registers on chains 3 and 4 and
  1,046 on the others, 351 registers off the chains, both ``own_tag`` registers with
  their scan enable tied low), all 12 MEN pins low in each of the 1,110 shift cycles,
  ``own_tag`` following the strap; ``netsim: PASS``. Its self-test failed every check on
  a faulted copy.
- ``test-eco-netsim-release`` and ``test-eco-ungated``: the patched shift simulation
  rejected release 1.5's final netlist and r31E with TAP2's port-B enable ungated.
- ``eco-check-scan-enable``: 12 enables, setup at least 2.019 ns (slow corner), hold at
  least 0.531 ns (fast corner), as on r30E; ``test-eco-check-scan-enable`` rejected
  release 1.5's layout and a ``scan_en`` 6.0 ns late.
- On r31E's layout: ``check-clock`` (insertion 2.133 ns, skew 0.484 ns, port registers
  within 0.191 ns), ``abut-timing`` (joint setup 3.104 ns and hold 0.701 ns slow, 5.126
  ns and 0.272 ns fast), ``check-models`` (setup and hold exact, clock to output within
  1.3 ps at every corner) and ``abut-models`` (joint setup 3.269 ns slow, hold 0.339 ns
  fast).

What these runs do not show
---------------------------

- ``make signoff`` did not run as one command through the ECO: release 1.5's half ran
  whole on r30, and the ECO's half ran as ``make eco-signoff`` (its checks) and as two
  ``signoff run`` commands (``--record``, then ``--release``) on r31E. No run started
  from an empty build folder in this checkout after r30.
- The stricter antenna deck's new gate inside TAP1 stays at 216.0 (above).
- The floorplan check is not patched for release 1.6 (as in r30E).

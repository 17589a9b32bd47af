r35 to r37: five function faults mended, laid out from clean checkouts
======================================================================

Three layout runs of the folded sources, each ``make`` in a clean checkout with an empty
build folder and every database stage at 8 threads:

- r35, commit 629df1c: the sources before the mends, ``make NUM_CORES=8 final``. It gave
  the netlists on which the reset check and the longer reset simulation were first seen
  failing and passing, and was stopped in its detailed route to free the cores.
- r36, commit feecf89: the mended sources, ``make NUM_CORES=8 signoff
  SIGNOFF_ARGS=--record``. It was judged at global route and stopped at the start of the
  detailed route.
- r37, commit d770712: the same with the band statistics' fix in place of the
  reciprocal's, ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record``.

The mends
---------

- A coherence or wind report dropped with the queue empty: the band statistics end every
  division 16 cycles after its start (run ``pair_spacing``).
- Release and send in one write, the set showing the state before the release: the
  release is shown from the write on in STATUS, GUARD_STATE, the set's flags and the
  settle count (run ``release_send``).
- K after a wait for K formed at the waiting sample's own factor: the factor is taken at
  the sample's start, and K is formed again when a pass starts during FORM (runs
  ``factor_wait`` and ``form_restart``).
- A remembered set sent half loaded after a COEF write: the write cancels a remembered
  set as well as the one it cuts short (run ``cut_set``).
- The fill sampling an asynchronous reset assertion as data: the synchronizer samples
  both edges of ``rst_n`` and has no asynchronous clear (``make check-reset``).

Each run failed on the sources before its mend. ``signoff run --only
design,bench,coverage,mutants`` on 9f994ef (the runs, no mend) stopped in coverage and
mutants with ``run test=pair_spacing of ancd_tb does not pass``, and each of the four
runs failed alone on the locked bench, for example::

    pair_spacing: ERROR cycle 2569: result kind 7 entry 79: got 000ca286, expected 002affff
    release_send: ERROR cycle 51145 ... kind 0 entry 197: got 00080000, expected 00000000
    cut_set:      ERROR cycle 2961: result kind 4 entry 190: got 2ae400eb, expected 2a2a7c55
    factor_wait:  ERROR cycle 78513: result kind 1 entry 4200: got 0015fd75, expected 000cfdd4

``form_restart`` tests the second half of the mend of fault 3. It fails on all four of
its margin reports with the FORM restart taken out of the evaluator (a throwaway copy of
the RTL), and was not run on the sources before that mend.

The reset check on r35's synthesized and placed netlists::

    FAIL register bus_if.fill_en$_DFF_P_/D samples reset_sync.stage2, which rst_n clears asynchronously
    check_reset: FAIL, 1145 cells sample rst_n or a register that it clears asynchronously

The 1,145 cells are ``bus_if.fill_en``, the queue head, its pointers and the store's
read address (53 registers that sample the synchronized reset), the 525 bits of the
queue store, 560 operand and pipeline registers without reset, three clock gates and
four memories, which sample registers that ``rst_n`` cleared between edges.

The fixed division length, first in the reciprocal
--------------------------------------------------

r36 had the fixed length in ``ancd_reciprocal`` itself: every load started the 15 steps,
and a settled flag held the quotient. The identifier uses the same module for its
inverse and reads neither ``busy`` nor ``done``, yet its load path grew. At global route
(``estimate_parasitics -global_routing`` on the stage's guides, slow corner) the worst
ends were::

    band_stats.divider.remainder[34]   -0.72 ns   (r35: -0.51 ns)
    identifier.reciprocal.q[4]         -0.69 ns   (r35: -0.13 ns)
    band_stats.divider.q[0]            -0.68 ns   (r35: -0.70 ns)
    identifier.reciprocal.q[2]         -0.66 ns

and a dozen of the identifier's quotient bits lay within 0.1 ns of the worst. The same
change had moved the identifier's quotient arrival from 5.60 to 6.18 ns in synthesis
alone. The flow's own figure after the global route's repair was -1.187 ns, against
-0.775 ns on r35 and -0.891 ns on release 1.5 (r29). r36 was stopped before its detailed
route. In d770712 the reciprocal is as it was, and the band statistics count 16 cycles
from each start themselves, so a settled division waits for its count.

Figures by stage
----------------

The flow's figures: setup at the slow corner, hold at the fast corner, TNS in ns.

=========================  ======================  ==================  ==================
Stage                      r35 (before the mends)  r36                 r37
=========================  ======================  ==================  ==================
placed, before repair      --                      --                  -1.672, TNS -36.5
clock tree, repaired       -0.275, TNS -4.7        -0.549, TNS -9.1    -0.384, TNS -6.1
global route, repaired     -0.775, TNS -236.4      -1.187, TNS -220.3  -0.836, TNS -231.1
global route hold          0.031                   0.033               0.030
global route overflow      0                       0                   0
wirelength                 6,131,908 um            6,126,400 um        6,165,475 um
detailed route, extracted  (stopped)               (not started)       -1.143, TNS -77.8
detailed route hold        --                      --                  -0.038
router violations          --                      --                  0
antenna nets left          --                      --                  1
ECO round 1, routed        --                      --                  -0.483, TNS -4.2
ECO round 1 hold           --                      --                  0.023
ECO round 2, routed        --                      --                  -0.149, TNS -1.5
ECO round 2 hold           --                      --                  0.073
patch round 1              --                      --                  -0.145, TNS -1.3
patch round 2              --                      --                  -0.027, TNS -0.1
patch round 2 hold         --                      --                  0.082
=========================  ======================  ==================  ==================

The detailed route of r37 ended with 0 violations and one net over the antenna rule,
which the ECO stage takes up (release 1.5's route: -1.030 ns, TNS -63.2, hold -0.022
ns).

ECO and patch rounds
--------------------

Resumed in the same build folder with the same command, from the detailed route's
database; make rebuilt no earlier stage.

- ECO round 1 (8 threads) sized 44 cells for setup on the extracted route (-1.143 to
  -0.074 ns extracted after sizing), put in 51 hold buffers, repaired slew and
  capacitance (19 buffers, 18 resized; -0.525 ns on the resizer's estimate) and routed
  every net again: 0 violations after two antenna rounds (24 nets in the second).
  Cells added: 268 (171 delay cells, 74 antenna diodes, 23 buffers), 59 resized.
  Extracted: setup -0.483 ns, TNS -4.2, hold 0.023 ns (release 1.5, r29: -0.761 ns,
  TNS -23.3). The round took about 125 minutes, most of it in the route and its
  antenna rounds; round 2 took about 125 minutes too.
- ECO round 2 (7 threads) sized 152 cells (margin 0.3 ns; -0.085 ns extracted after
  sizing), mended hold with delay cells at 13 register and memory inputs, and routed
  again: 0 violations after two antenna rounds (145 and 44 nets). Cells added: 78 (65
  diodes, 13 delay cells), 150 resized. Extracted: setup -0.149 ns, TNS -1.5, hold 0.073
  ns (r29: -0.161 ns, TNS -0.3). The worst ends were ``band_stats.coh_partial_high[21]``
  to ``[23]``, ``identifier.lanes[2].lane.tap_sum[20]`` and ``identifier.mul_low[23]``.
- Patch round 1 resized or moved 4 cells and routed their 10 nets with every other wire
  held: setup -0.145 ns, TNS -1.3, 0 antenna nets.
- Patch round 2 gave 18 registers a later clock (estimated -0.033 ns with the new clock
  nets unrouted) and put 64 diodes at the TAP memories' address inputs. Its route of 94
  nets left 2 Metal2 spacing violations and the stage stopped::

      patch route: ERROR: the patch route left 2 violations (build/flow/5_6_patch2_route/drc.rpt, ...)
      violation type: Metal Spacing
          srcs: net:clknet_0_clock_identifier_lanes_3_lane_memory_tap_net net:net30053
          bbox = (1975.7800, 176.2550) - (1975.9600, 176.5450) on Layer Metal2

  ``net30053`` is TAP3's ``B_ADDR[1]`` with ``patch_diode_51``, legalized at (1975.20,
  173.88) um with its pin's Metal2 landing 0.1 um from a held Metal2 wire of TAP3's clock
  net, which the router cannot move. The stage now finds a free place for a diode that the route's
  violations name, at least 4 sites from where it was, towards the side of the cell's
  centre that the violation is not on, places it there with every other cell locked and routes again, at most twice. A first
  form of that mend (9648a32) moved the diode 4 sites and let the legalizer place it; the
  legalizer put it back at (1975.20, 173.88) um beside TAP3's tie cell, so that trial
  was stopped in its second route; the stage now stops if the legalizer moves the diode
  from the place it found (f8d32d2). Round 1 of the patch never reaches that code, so its
  database was kept.
- Round 2 at f8d32d2, from round 1's database: the same 18 later clocks and 64 diodes,
  the same 2 violations in the first route; ``patch_diode_51`` went from (1975.20,
  173.88) to (1977.12, 173.88) um (the legalizer left it there) and the second route
  of 232 nets, 92,709 held, ended with 0 violations, 0 antenna nets. Extracted: setup
  -0.027 ns, TNS -0.1 ns, hold 0.082 ns (fast corner), 0.261 ns (slow). Two ends
  fail, ``identifier.reciprocal.q[8]`` and ``q[5]`` (-0.03 ns each): the stage tried a
  later clock on both and kept neither (its log marks both cells "not kept"); the next
  ends are ``lanes[2].lane.tap_sum[23]`` (+0.02 ns) and ``reciprocal.q[15]`` (+0.03 ns).
  Release 1.5 (r29) ended this round at +0.008 ns. On round 2's database and its
  extraction (slow corner), ``q[8]``'s path runs from ``identifier.regularized[0]``
  through a 36-stage compare and four ``sg13g2_buf_16`` on a fan-out net
  (``place22133``, ``rebuffer34179``, ``place22132``, ``place22131``); its capture clock
  arrives at 1.697 ns against 2.085 ns at the launch, the paths from ``q[8]`` have 4.9
  ns of slack and its hold is 0.256 ns.
- Why the rule refused them: ``q[8]`` and ``q[5]`` share the leaf clock net
  ``clknet_leaf_37_clock_south_west_tap_net`` (nine loads). On round 2's database with
  its extraction, a ``sg13g2_buf_1`` on ``q[8]``'s clock took its end from -0.027 to
  +0.057 ns and ``q[5]``'s from -0.027 to -0.028 ns, so the worst slack got worse by
  1 ps and the cell was not kept; the same held the other way round. From 44e999a the
  stage tries the registers that the first pass refuses again, in groups of those on
  one leaf net, with one cell driving all their clock pins and the same rules for each.
  On round 2's database that group took both ends to +0.07 ns (estimated worst setup
  +0.023 ns), with the inputs' hold at 0.14 ns and the clock at 1.98 ns against the
  latest register clock of 2.137 ns.
- Round 2 again at 44e999a, from round 1's database (its code path unchanged, so the
  database was kept, and ``flow/patch.tcl`` was given a date before it in the run's
  clone so that make did not rebuild it): the first pass gave the same 18 registers the
  same cells as before, then one ``sg13g2_buf_1`` on the clocks of ``q[8]`` and
  ``q[5]`` together (20 registers; estimated +0.021 ns with the new clock nets
  unrouted). The first route left the same 2 violations at ``patch_diode_51``, which
  went to (1977.12, 173.88) um as before, and the second route ended with 0
  violations and 0 antenna nets. Extracted: setup +0.023 ns, TNS 0, hold 0.082 ns
  (fast corner), 0.261 ns (slow); 22 slew misses against the flow's 1.0 ns limit
  (sign-off keeps the library's), 0 capacitance misses. ``make final`` read the same:
  setup +0.023 ns, hold 0.082 ns.

``r37_patch2_route.png`` is round 2's routed database at f8d32d2 (``5_6_patch2.odb``),
drawn by ``flow/picture.tcl`` (``ANCD_PICTURE_STAGE=5_6_patch2``), and
``r37_final.png`` the final database after patch round 3 (``make picture`` at 53dcd6c).

First final database and sign-off (44e999a)
-------------------------------------------

``make NUM_CORES=8 signoff SIGNOFF_ARGS="--record -j 8"`` in the same clone at f35290e
(the commits after 44e999a add a test target only), from round 2's database: ``make
final`` (setup +0.023 ns, hold 0.082 ns extracted), the GDS, ``make views``, then the
recording run of ``signoff run signoff/ancd.toml`` and every own check in
``SIGNOFF_CHECKS``. The recording run ended::

    SIGNOFF FAIL ancd (not signed off): 26 passed; failed: crossings, rebuilt, faults; open: goals; not applicable: lock, frozen, levels, record

- ``rebuilt``: the committed ``views/`` were still release 1.6's; r37's views are
  committed at eb29ef4.
- ``crossings`` (3 of 4): the reset entry named ``reset_sync.stage2``, which since the
  reset mend takes no ``rst_n``. With ``to = ["reset_sync.stage1"]`` (ef758c4), ``signoff
  run --only crossings`` on r37 passes 4 of 4.
- ``faults`` (9 of 10, an error): the command of ``strap_on_chain`` named the faulted
  chain log, which only the fault's build writes, so it failed on the clean copy
  (``netsim: missing file build/flow/strap_chains.log``). The build now moves the faulted
  chains over the placement log (2fc9b7c). By hand in two copies of the sources with
  r37's final database and placement log, the command passed on the clean copy and
  failed on the faulted one with ``scan: bus_if.own_tag[0] differs from inst_tag[0]``.
  The other nine faults were caught as their entries say.
- ``goals``: ``power_mw`` 105.27 mW against 80, on the pending list.

Every other check passed. Its figures, all from this run:

- setup 0.02324 ns (``identifier.clip[1]`` to ``lanes[2].lane.tap_sum[23]``, slow
  corner), hold 0.082094 ns (``identifier.read_addr[6]`` to lane 1's ``A_ADDR[6]``, fast
  corner), recovery 0.491 ns; mode ``shift``: hold 0.0876 ns (an output, fast corner);
- clock: mean register arrival 1.851 ns at the slow corner, port skew 0.181 ns, clock
  slew 61 ps at the typical corner;
- power 105.27 mW on the workload at the typical corner (clock 40.0 mW, registers
  41.7 mW, memories 14.9 mW, combinational 8.7 mW); static IR drop 0.201% on VDD
  (2.41 mV), 0.177% on VSS (2.12 mV);
- electrical: no pin over the libraries' limits; closest capacitance lane 2's TAP
  ``A_DOUT[10]`` 62.39 fF against 64 (slow corner);
- routing 0 violations, 0 opens, 0 shorts; antenna 0 nets; DRC 3 of 3 (862 KLayout rules
  with the kit's extra rules, density not checked, memories as black boxes); LVS 12 of 12
  (213,775 instances, 93,505 nets, 256 ports);
- synthesized cells 78,245 (73,362 logic cells, 8,720 registers), cell area 1,372,873
  um2, utilization 63.0%, wire length 4,690,805 um;
- bench 15 of 15 (busy 544 cycles, latency 3), lines 96.8%, branches 94.6%, mutants 29 of
  30 and 19 of 20, gatesim 24 of 24, equivalence and ``rtl`` passed.

The own checks that followed all passed but one: ``make check-scan-enable`` failed at the
slow corner, 6 of the 12 memory enables (worst -0.227 ns, ``scheduler.coef_memory``'s
``A_MEN``; hold and the fast corner met), and ``make test-check-scan-enable`` failed as it
must. The path from ``scan_en`` to that enable, in the flow's mode at the slow corner::

    scan_en (in)                         1.944
    input31669/X  (sg13g2_buf_2)  0.424  2.369
    fanout33815/X (sg13g2_buf_4)  0.430  2.798
    fanout33684/X (sg13g2_buf_1)  0.598  3.396
    fanout33639/X (sg13g2_buf_1)  0.595  3.991
    fanout33632/X (sg13g2_buf_1)  0.538  4.530
    fanout33631/X (sg13g2_buf_1)  0.427  4.957
    fanout33630/X (sg13g2_buf_1)  0.438  5.395
    fanout11156/X (sg13g2_buf_4)  0.447  5.842
    place31623/X  (sg13g2_buf_2)  0.412  6.254
    place31622/X  (sg13g2_buf_4)  0.240  6.494
    eco_drive37235/X (sg13g2_buf_8) 0.192 6.687
    place31621/X  (sg13g2_buf_4)  0.990  7.677   (0.224 pF)
    _138504_/Y    (sg13g2_nor2_2) 0.281  7.957   required 7.730

The enable gates hang deep in ``scan_en``'s fan-out tree to the 8,369 scan enables. The
ECO and patch rounds time mode ``func``, where ``scan_en`` is held at 0, so none of them
saw these paths, and ECO round 1's ``eco_drive37235`` left ``place31621`` driving
0.224 pF. Release 1.6 (r31E) met them by 2.019 ns, with its gates placed by hand beside
the memories.

Patch round 3 (3a7fee4)
-----------------------

A third round of the patch stage, in the chain between round 2 and ``make final``
(``5_6_patch2`` to ``5_7_patch3``): with the test pins free it swaps the cells on the
paths from ``scan_en`` to the MEN pins to stronger twins until each has 0.2 ns
(``swap_sizing`` on those ends alone), keeping a swap only where its end gains and no
setup or hold figure gets worse; registers and memory loads, the enable gates among
them, keep their cells. ``scan_en`` also reaches the bus slot fill, whose paths the
specification does not time in this mode and which this round leaves. It ran in a copy
of r37's build folder (``make NUM_CORES=8 patch3``, clone at 3a7fee4, ``flow/patch.tcl``
dated before round 1's database, whose code path the round does not change):

- six swaps (``place31621`` buf_4 to buf_8, ``fanout33684``, ``fanout33639``,
  ``fanout33632`` and ``fanout33630`` buf_1 to buf_2, ``fanout11156`` buf_4 to buf_8)
  took the worst of the 12 paths from -0.227 to +0.745 ns on the routed parasitics;
- the route of their nets, every other wire held, ended with 0 violations and 0 antenna
  nets; extracted: setup +0.024 ns, TNS 0, hold 0.082 ns (fast), 0.256 ns (slow), the 12
  paths at +0.782 ns or more (slow corner, test pins free).

With the test pins free, the flow's mode has other failing paths: a trial of the round
without the MEN filter, on round 2's database, listed paths from ``scan_en`` to the bus
queue store (``bus_if.store``) and swapped 60 cells for them, and the worst slack of that
mode read -3.1 ns before the swaps, on a path that was not read. Sign-off's modes hold
both test pins, the specification times only the MEN paths in this mode, and the round
leaves the rest as they are.

Final database after round 3 and sign-off (70e9cde)
---------------------------------------------------

In the copy of the build folder: ``make NUM_CORES=8 final views`` at 53dcd6c (setup
+0.024 ns, hold 0.082 ns extracted; about 10 minutes with the GDS and views), the views
committed (70e9cde), then ``signoff run signoff/ancd.toml -D layout=build/flow --record
-j 8`` and ``make NUM_CORES=4 own-checks`` side by side at 70e9cde::

    SIGNOFF OPEN ancd (not signed off): 29 passed; open: goals; not applicable: lock, frozen, levels, record

- ``goals``: ``power_mw`` 105.27 mW against 80, on the pending list; the other four
  goals pass (busy 544 cycles, 0 overruns, latency 3, die 3,477,225 um2).
- setup 0.023995 ns (``identifier.clip[1]`` to ``lanes[2].lane.tap_sum[23]``), hold
  0.0821 ns (fast corner), recovery 0.493 ns, mode ``shift`` hold 0.0876 ns; power,
  IR drop and electrical as on the first final database; cell area 1,372,898 um2, wire
  length 4,690,724 um; routing 0 violations; DRC 3 of 3 (3,490 s); LVS 12 of 12
  (213,772 instances); faults 10 of 10, ``strap_on_chain`` among them; crossings 4 of 4;
  ``rebuilt`` 4 of 4. The run took 98 minutes beside the own checks.
- ``make own-checks``: every own check passed (23 minutes). ``check-scan-enable``: setup
  at least 0.782 ns (slow), hold at least 0.698 ns (fast); clock check as on the first
  final database; ``abut-timing``: joint 3.316 ns setup (slow), 0.161 ns hold (fast),
  whole row 0.024 ns and 0.006 ns (the west input port ``smp_in[72]`` at the fast
  corner); models exact on setup and hold, clock to output within 0.9 ps; on the models
  the joint 3.432 ns and 0.363 ns, the east end's hold 0.047 ns (fast).

Checks on the placed databases
------------------------------

On r36 and r37 alike (the same checks ran on r35 where named):

- ``make check-floorplan``: passed, 351 unscanned registers. r36: utilization 53.13%, 8
  chains of 1,046 (8,368 scan registers). r37: utilization 53.15%, densities at synthesis
  39.8%, 41.2%, 38.9% and 48.6%, 7 chains of 1,047 and one of 1,040 (8,369).
- ``make check-reset`` passed (``rst_n`` reaches the first stage alone), and ``make
  test-check-reset`` failed as it must, naming 1,145 cells.
- ``make netsim``: chains, scan, latency and reset passed. The reset run printed ``all
  116 bits of smp_out and res_out known in each of the 1000 cycles after the release``
  and ``slots of tag 1 filled with 1 read data, 1 residual, 1 band coherence``. On r35
  the same.
- ``make netsim-self-test``: every check failed on the faulted netlist; the new fault
  (``bus_if.hold_valid[1]`` with its reset tied off) left ``res_out[37]`` unknown in 85 of
  1,000 cycles from edge 264 (r35).
- ``make test-netsim-strap`` failed as it must; ``signoff run --early`` gave 3 passed
  (lock not applicable in a clone with no locked copy beside it).

Not run
-------

The detailed routes of r35 and r36. A clean run of the committed flow from an empty
build folder to r37's figures: r37's stages ran in one build folder across several
commits (above), each stage from its input's database, and its rounds 1 and 2 of the
patch were not run again after the later changes to ``flow/patch.tcl`` (round 3's
path filter, which rounds 1 and 2 do not set, and a report line after the database is
written), which by a reading of the code leave their databases as they were. ``make signoff`` as
one command on the final database after round 3: its two halves, the sign-off run and
``make own-checks``, ran side by side. A ``--release`` run, which fails on the open
``power_mw``.

The stricter antenna deck
-------------------------

The kit's antenna deck made stricter as the closing guide gives it ran on the GDS of the
first final database (44e999a) and on the final GDS after round 3 (KLayout, 1 thread,
about 30 minutes each), with the same result: 2 gate shapes over the ratio of 200, at
(2253.2, 371.0) and (2253.2, 372.6) um, both 201.8 from Metal4 up (184.3 on Metal3),
inside ``bus_if.smp_middle[23]`` (``sg13g2_dfrbpq_1``), within the 220 that may stand,
and none inside a memory.

r37 at global route, judged before its detailed route: the flow's -0.836 ns lies between
r35's -0.775 ns and release 1.5's -0.891 ns (r29), which the ECO and patch rounds took to
+0.008 ns. The estimate on the stage's guides spreads the worst ends over the band
statistics' ``difference`` (-0.61 ns), ``identifier.count_reached`` (-0.58 ns) and the
evaluator's ``x_im`` (-0.52 ns); the identifier's quotient bits are back at -0.24 ns and
``band_stats.divider.remainder[34]`` at -0.33 ns. On the hold database with placement
wires, the clock check passes (``scripts/check_clock.tcl``, ``ANCD_SPEF=placement``):
insertion delay 2.399 ns, skew 0.401 ns, the 232 port registers within 0.297 ns, and
every memory clock 0.093 to 0.182 ns ahead of its read registers.

r37's placed timing before repair (``make report-place``, slow corner, ideal clocks) ends
at the evaluator's partial products (``evaluator.partial_b_high[26]``), as r32's did at
-1.390 ns. The picture is ``r37_place.png``.

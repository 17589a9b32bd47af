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
  ns of slack and its hold is 0.256 ns. Why the later-clock rule refused it was not
  found.

``r37_patch2_route.png`` is round 2's routed database (``5_6_patch2.odb``), drawn by
``flow/picture.tcl`` (``ANCD_PICTURE_STAGE=5_6_patch2``).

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

The closing of r37's last two setup ends, its final database, views and sign-off; the
detailed routes of r35 and r36. The new stops of the patch stage's diode move (a
violation that names no diode of the stage, a diode that the legalizer moves from the
place found for it) have not been seen to fail on a bad input. The
faults that ``signoff/ancd.toml`` plants in a final database, the own checks on a final
database and sign-off's layout, timing and decks checks have not run on these sources.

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

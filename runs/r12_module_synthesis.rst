Run r12: modules mapped one by one, and a reciprocal without restoring
=======================================================================

Runs r10 and r11 left the arithmetic as the limit: ripple carries in the evaluator's
partial products, the identifier's lanes, both reciprocals and the logarithm. The cause
lies in synthesis. The platform's ABC script (``abc_area.script``) maps for delay and
then recovers area on every cone up to the depth of the deepest one, and with the whole
design in one mapping that depth is about twice the clock period in ABC's own units
(11,467 against a period of 6,781 ps; ``map -D`` below that changes nothing, since ABC
reports that it cannot meet the target and keeps its own). Every adder whose cone is
shallower than the deepest one becomes a ripple chain.

Two changes went in (commit 9ed1b0b):

- ``flow/synth.tcl`` keeps the module hierarchy through ABC (``SYNTH_HIERARCHICAL = 1``)
  and flattens the mapped netlist. Each module's cones are recovered only up to that
  module's own depth, and the instance names stay flat, so that the floorplan, the
  constraints and the tests need no change. A second synthesis from a clean folder gave
  the same netlist.
- ``rtl/ancd_reciprocal.sv`` adds or subtracts the divisor by the sign of the remainder
  (non-restoring), so that no select of the whole remainder follows the carry chain,
  and forms the sum in four carry-select blocks. band_stats instantiates it 36 bits
  wide: module by module, synthesis no longer sees that the top 12 bits of its operands
  are zero. The quotient equals the restoring divider's on 200,000 random cycles at both
  widths, and the bench and mutant runs pass (mutant 8, a block carry of the first
  step, needed a new test in the ``power`` run).

Synthesis trials, timed on the netlist alone (``scripts/time_netlist.tcl``, slow corner, no
wires; the worst ends still carry unbuffered fanout, so only the arithmetic ends compare):

=====================================  ==========  ==============  ============  ===========  ==========
Synthesis                              Cell area   partial_a_high  band divider  logarithm    scheduler
                                       (um2)       slack (ns)      slack         slack        factor
=====================================  ==========  ==============  ============  ===========  ==========
flat (r11)                             1,009,663   +1.18           -4.27         +0.46        +0.90
flat, ``ABC_AREA = 0``                 1,029,676   +0.12           -1.45         -2.32        -0.49
modules one by one (h1)                1,032,172   +1.92           -3.87         +0.85        +1.90
modules, ``ABC_AREA = 0``              1,074,009   -0.46           -1.61         -2.55        +1.09
=====================================  ==========  ==============  ============  ===========  ==========

Placement and repair (4 threads), timed again with placement parasitics:

============================  =============  ===========  ==========================================
Run                           WNS (ns)       TNS (ns)     worst groups
============================  =============  ===========  ==========================================
r11 (flat)                    -0.561         -7.9         band divider (39), partial products (14)
h1 (modules)                  -0.452         -19.5        both dividers (93), 48 bits wide
r12 (modules, new divider)    -0.035         -0.0         band divider (2)
============================  =============  ===========  ==========================================

Run r12 then took the committed flow on from its repaired placement (4 threads):

======================================  ==============  ==============
Slow corner, func                       r11             r12
======================================  ==============  ==============
tree built, before repair               -1.454 ns       -0.171 ns
tree, setup repaired                    -0.625 ns       -0.016 ns
hold repaired (test pins free)          +0.050 ns       +0.050 ns
global route, end of stage (TNS)        -1.277 (-349)   -0.853 (-184)
======================================  ==============  ==============

At the global route the violating endpoints spread over many units: identifier lanes
(161, -0.60 ns), band_stats.scaled (62), the identifier's reciprocal (18), evaluator
operand registers (``s_im``, ``k_im``, 17 each), the logarithm's mantissa, band power
sums. Two causes recur. The lanes' accumulate enable (``acc_en``) is decoded in the
identifier and reaches the four lanes through 1.2 ns of buffer tree before a 24-bit
ripple adder. And the gated branches of the tree arrive up to 0.2 ns apart on paths
inside one unit (``band_stats.divider.remainder[36]`` at 1.923 ns, ``[33]`` at 1.739 ns).

Setup repair at the global route
--------------------------------

A trial repair on r12's global route (``repair_timing -setup``, margin 0.05 ns, four
threads) took WNS from -0.853 to -0.726 ns and TNS from -184 to -75 ns in 25 minutes,
with the worst endpoint (``band_stats.divider.remainder[6]``) unchanged for the last
1,400 iterations; it was stopped there. It is not in the flow.

Trial r13: accumulate controls registered in the lanes
------------------------------------------------------

Trial r13 (not committed) registered ``acc_en`` and ``acc_clear`` inside each lane from
values that the identifier sends one cycle ahead, and wrote the lanes' accumulators and
the reciprocal's block selects as carry-select AND-ORs (a plain mux of two sums is shared
by synthesis as one adder behind a mux). The bench and mutants pass, and on the netlist
alone the lanes' ``acc_high`` went from -0.73 to +1.95 ns. But the placement moved the
identifier's own multiplier apart (``identifier.mul_low``, buffer trees of 0.24 pF on its
operand ``mul_b``), and the repaired placement read -1.726 ns against r12's -0.035 ns.
The cause was not found in this run; the change waits for it.

Run r12c: the route of r12 with the fitted capacitance
------------------------------------------------------

Run r12c repeats r12's global-route stage with the layers' capacitance fitted to r11's
extraction (commit 1f0040a, ``runs/r11_clean_signoff.rst``), then routes and extracts it
(6 threads for the route). Every stage before the global route is r12's; the flow scripts
of those stages are the same at both commits, so r12c is what ``make final`` builds at
commit 1f0040a.

==============================================  =======================  ====================
Slow corner, func                               r11 (flat, platform RC)  r12c
==============================================  =======================  ====================
global route, before repair                     -1.277 ns                -0.942 ns
global route, end of stage (TNS)                -1.277 (-349) ns         -0.712 (-167) ns
routed, extracted (TNS)                         -2.855 (-1,492) ns       -0.946 (-76) ns
recovery, extracted                             -1.545 ns                -0.190 ns
hold, fast corner, extracted                    -0.030 ns                -0.003 ns
antenna nets after the route                    3                        1
router violations                               0                        0
cell area (sign-off)                            1,384,510 um2            1,368,520 um2
die area                                        3,477,230 um2            3,512,840 um2
==============================================  =======================  ====================

The step from the global route to the extraction is now 0.23 ns on the worst path and
the extracted TNS is half the estimate's, where r11 lost 1.6 ns. The worst path
runs from ``bus_if.head_valid`` to ``scheduler.set_payload[24]`` (-0.946 ns), and 339
endpoints miss.

Sign-off (``signoff run signoff/ancd.toml -D layout=build/flow --record``, r12c's views
copied in for the ``rebuilt`` check): ``SIGNOFF FAIL ancd (not signed off): 26 passed;
failed: goals; open: antenna, slack, electrical``. LVS, DRC with the kit's extra rules,
equivalence of the module-by-module netlist with the RTL, the gate-level runs, power
(104.5 mW), IR drop and all seven ``[[fault]]`` entries pass. The ``goals`` failure is the
die: 3,512,840 um2 against the frozen outline's 3,477,300. The floorplan sizes the die for
53% of the synthesized area, and module-by-module synthesis gives 1.4% more of it, so the
die grew with it (2,373.6 x 1,483.5 um). r12c therefore cannot be released; the floorplan
must hold the frozen outline whatever the netlist, which puts the starting utilization of
this netlist at about 53.5%. A ``--release`` run failed as well (the pending items are
failures there).

The own checks all pass on r12c: insertion 2.164 ns, skew 0.482 ns, port registers
within 0.216 ns, every memory clock in its window; chains of 1,055 (seven) and 1,051
registers and the 116 bus chains shift; no output unknown after reset; flat joint of two
instances 3.889 ns setup (slow) and 0.210 ns hold (fast); the models within their limits
at every corner and the abutted models met; every self-test fails on its bad input,
``test-eco-guard`` included.

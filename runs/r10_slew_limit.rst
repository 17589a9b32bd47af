Run r10: a flow slew limit and split clock buffers, judged at the global route
==============================================================================

Run r10 starts from r09's floorplan and power grid (same netlist, RTL of commit 92e8a00)
and runs placement, repair, the clock structure, hold repair and the global route with
two changes that r09c's routed paths justified (``r09e_eco.rst``):

- every flow stage holds nets to 1.0 ns of slew (``set_max_transition`` in
  ``load_stage``, ``flow/common.tcl``), so ``repair_design`` sizes and buffers the long
  nets that the library's 2.507 ns limit let through;
- ``flow/clock_tree.tcl`` splits any buffer of the leaf trees that drives more than 8
  loads.

It ran at 4 threads, 1 h 31 min from placement to the end of the global route. It was
not routed in detail: its setup is over a nanosecond short, and detailed routing waits
for timing within about 100 ps of closure.

==============================================  ==================  ==================
Slow corner, func, sign-off RC scaling          r09 / r09c          r10
==============================================  ==================  ==================
placement repair (r09's placement for r09c)     -0.493 ns           -0.428 ns
tree built, before repair                       -1.615 ns           -1.454 ns
tree, setup repaired                            -0.907 ns           -0.625 ns
global route, before repair                     -1.617 ns           -1.269 ns
global route, end of stage (TNS)                -1.617 (-333)       -1.288 (-382)
hold after the global route, fast / slow        +0.027/+0.068       +0.002/+0.064
overflow                                        0                   0
clock latency after balancing                   1.941-2.365 ns      1.914-2.320 ns
clock buffers over a fanout of 8, global route  5 (16,16,9,9,9)     2 (9, 9)
standard cells, area at the global route (um2)  91,898 / 1,370,614  92,723 / 1,383,620
==============================================  ==================  ==================

Paths at the global route
-------------------------

Timed again from the stage's database and guides (``read_guides``, global-route
parasitics), r10 reads setup -1.112 ns (TNS -207.8 ns). Recovery, which failed by
0.869 ns on the routed r09c, has +0.81 ns, and the bus interface's result queue is no
longer among the worst paths. The violating endpoints are arithmetic: 131 in the
identifier's lanes, 49 in its reciprocal, 49 in the band divider, 27 in the evaluator's
logarithm, and the evaluator's partial products (``partial_a_high[24]``, -1.11 ns) lead.
These paths are long in logic, not in wire (see the synthesis trials below), so no
placement or repair setting closes them.

The two memory-clock tap nets over the fanout limit (9 loads) got their memory clock pin
after the split. The split now runs again after the memory clocks are hung
(``flow/clock_tree.tcl``). Run again on r10's repaired placement (r10c, the tree stage
only), it split ``clkbuf_0_clock_port_west_tap_net`` (16 loads), and then the COEF and
SPEC memory taps' root buffers (9 loads each); the tree came out at 1.961 to 2.329 ns
with 107 delay buffers, -1.454 ns before its setup repair.

Synthesis trials for the evaluator's multipliers
------------------------------------------------

The worst path of r09e and r10 ends at ``evaluator.partial_a_high``: an 18 x 9 product
whose array ends in a ripple-carry adder of about 12 bits (2.9 ns of the routed path at
the slow corner). Synthesis variants of the same RTL were timed on their netlists alone
with ``scripts/time_netlist.tcl`` (slow corner, no wires, 5% OCV, buffers removed, cell
area without the memories):

=====================================  ============  ==============  ==============  ============
Synthesis                              Cell area     partial_a_high  partial_b_high  morph_diff
=====================================  ============  ==============  ==============  ============
committed (flat, ``ABC_AREA = 1``)     1,009,663     5.44 ns         5.18 ns         3.78 ns
``ABC_CLOCK_PERIOD_IN_PS`` 5000, 4200  same netlist  as committed    as committed    as committed
``SYNTH_ARGS = -booth``                972,921       5.96 ns         6.40 ns         4.15 ns
``SYNTH_HIERARCHICAL = 1``             1,038,775     4.73 ns         4.75 ns         3.93 ns
wrapped operators, flattened           1,186,674     4.63 ns         4.65 ns         4.15 ns
=====================================  ============  ==============  ==============  ============

- The ABC period has no effect with ``ABC_AREA = 1``: the platform's area script has no
  ``{D}`` in it, so Yosys passes no delay target, and the netlists at 6,781, 5,000 and
  4,200 ps were the same (same cell count and area).
- Booth encoding by Yosys's ``booth`` pass is smaller and slower. The mapper keeps each
  cone within the longest path of the whole flat design as it sees it, and recovers area
  up to that; band_stats' ``pair_fi`` paths read 7.7 ns on this flat netlist.
- Hierarchical synthesis maps each module by itself, and the multipliers come out
  0.7 ns faster for 2.9% more area. Its instance names carry ``/`` between modules,
  which every constraint, script and test that names a register would have to follow,
  and ``band_stats.pair_fi`` reads 10.5 ns there (its select nets are not buffered
  across the module boundary before placement).
- The wrapped operators (ORFS's ``SYNTH_WRAPPED_OPERATORS``, flattened with Yosys since
  the flow's database needs a flat netlist) give the fastest products at 17.5% more area
  and slow band_stats (``pair_fi`` 9.5 ns).

No variant was taken into the flow. The partial products need a shorter carry chain
in the RTL or a per-module mapping, judged at placement, before the next routed run.

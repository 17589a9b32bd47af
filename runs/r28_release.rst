Runs r27 and r28: later clocks for the failing ends, antenna diodes at the TAP memories
=======================================================================================

Both runs take r26's patched database (``5_5_patch.odb``, round 1 of the patch on r15C's
round 2) through the second patch round, ``make patch2`` (``flow/patch.tcl`` with
``ANCD_PATCH_ROUND=2``, 8 threads), then ``make final`` and ``make views`` at 8 threads,
``signoff run signoff/ancd.toml -D layout=build/flow --record`` and the project's own
checks side by side. The stages up to ``5_5_patch.odb`` were taken from r14, r15C and
r26 and not rebuilt. r27 is the flow of commit 9cc2d87 (later clocks only), r28 that of
commit 9fc0448 (later clocks and antenna diodes), the layout of release 1.4.

Setup: later clocks for registers whose outputs have slack
------------------------------------------------------------

On r26 the three failing ends were registers whose own outputs had 4.4 to 5.3 ns of
setup slack (run on r26's final database and its sign-off parasitics)::

    REG identifier.lanes[2].lane.tap_sum[21]$_DFF_P_   D -0.078 Q 5.268 holdD 0.459
    REG band_stats.divider.remainder[35]$_DFFE_PN0P_   D -0.075 Q 4.734 holdD 0.267
    REG band_stats.divider.remainder[34]$_DFFE_PN0P_   D -0.012 Q 4.444 holdD 0.283

The tap sum's last gate is a ``nand3_1`` with no stronger twin driving 46 fF, and the
divider's end is a compare of about 35 stages where sizing had run out; the launching
register of the tap-sum path (``identifier.clip[1]``) hangs on the west port branch,
0.26 ns later than the capturing one. A later clock at the capturing register moves the
miss to its outputs, which have slack to spare. ``delay_captures`` in ``flow/patch.tcl``
puts ``sg13g2_buf_1`` (about 0.09 ns at the slow corner) or, where that leaves the end
under 0.03 ns, ``sg13g2_dlygate4sd1_1`` (about 0.19 ns) between the register's leaf clock
net and its clock pin, beside the register. A cell is kept only if the end gains, the
worst and total setup slack do not get worse, hold stays above 0.05 ns at both corners,
every input of the register keeps 0.1 ns of hold, and the register's clock comes no later
than the latest register clock before the change (2.132 ns), so that insertion delay and
skew stay where they were. Registers on a port or a memory output are left, since their
clock windows are targets of their own. The leaf nets are routed again, with every other
wire held. The stage's lines on r28::

    Register identifier.lanes\[2\].lane.tap_sum\[21\]$_DFF_P_: sg13g2_dlygate4sd1_1 on its clock, clock 2.111 ns (latest 2.132), end -0.078 -> 0.108 ns, out 5.062 ns, inputs' hold 0.182 ns
    Register band_stats.divider.remainder\[35\]$_DFFE_PN0P_: sg13g2_dlygate4sd1_1 on its clock, clock 2.027 ns (latest 2.132), end -0.075 -> 0.110 ns, out 4.529 ns, inputs' hold 0.104 ns
    Register band_stats.divider.remainder\[34\]$_DFFE_PN0P_: sg13g2_buf_1 on its clock, clock 1.913 ns (latest 2.132), end -0.013 -> 0.070 ns, out 4.355 ns, inputs' hold 0.148 ns
    Register band_stats.divider.remainder\[33\]$_DFFE_PN0P_: sg13g2_buf_1 on its clock, clock 1.913 ns (latest 2.132), end 0.004 -> 0.089 ns, out 4.128 ns, inputs' hold 0.144 ns
    Register scheduler.factor\[3\]$_DFFE_PN0P_: sg13g2_buf_1 on its clock, clock 1.992 ns (latest 2.132), end 0.012 -> 0.097 ns, out 0.191 ns, inputs' hold 0.208 ns
    Register band_stats.divider.remainder\[36\]$_DFFE_PN0P_: sg13g2_buf_1 on its clock, clock 1.919 ns (latest 2.132), end 0.015 -> 0.021 ns, out -0.073 ns, inputs' hold 0.167 ns, not kept
    Register identifier.lanes\[2\].lane.tap_sum\[22\]$_DFF_P_: sg13g2_buf_1 on its clock, clock 1.998 ns (latest 2.132), end 0.018 -> 0.103 ns, out 5.365 ns, inputs' hold 0.161 ns
    Register band_stats.divider.remainder\[32\]$_DFFE_PN0P_: sg13g2_buf_1 on its clock, clock 1.912 ns (latest 2.132), end 0.022 -> 0.107 ns, out 3.873 ns, inputs' hold 0.151 ns
    Registers given a later clock: 7

``remainder[36]`` launches the compare, so a later clock there is refused. Its own end
(0.015 ns before, 0.02 ns after the others moved) is the worst setup end of r28.

Antennas: the TAP memories' address inputs
------------------------------------------

The kit's antenna deck made stricter as the closing guide gives it found one gate inside
each TAP memory over the ratio of 200 on r16 and r26. In that copy a diffusion larger than
0.16 um2 (a driver's or a diode's) protects a gate only at the layers at and above the
one through which it joins the gate, and the ratio without a diode (200) applies
throughout. Run on the memory's own GDS, from the kit and as merged into r26's GDS (the
37 shared subcells of the three memory GDS files are identical, so the merge stacks equal
copies), the deck finds nothing, so the four gates come from the top's wiring. KLayout's
netlist extraction through Metal2 on r27's GDS, probed at each flagged gate, gives a gate
area of 0.201 um2 and 0.182 um2 of Metal1 on each, and the Metal2 of the net:

=============  =============  ========  ========================================
TAP memory     Pin            Metal2    Deck's ratio on r26
=============  =============  ========  ========================================
lane 1 (TAP1)  ``A_ADDR[4]``  51.3 um2  256.5 from Metal2 (a 182 um Metal2 wire)
lane 0 (TAP0)  ``B_ADDR[6]``  50.6 um2  252.8 from Metal2
lane 3 (TAP3)  ``A_ADDR[1]``  41.5 um2  207.7 from Metal2
lane 2 (TAP2)  ``B_ADDR[4]``  16.1 um2  254.9 from Metal4 (80.0 up to Metal2)
=============  =============  ========  ========================================

The memories' LEF gives their input pins no gate area, so neither the flow's antenna
repair nor sign-off's antenna check counts these gates. ``protect_memory_inputs`` in
``flow/patch.tcl`` puts an ``sg13g2_antennanp`` (2.0 um2 of diffusion) beside each
``A_ADDR`` and ``B_ADDR`` pin of the four TAP memories, 64 in all, legalized with the
clock cells (the farthest 22.1 um from its pin), and their nets are routed again.

The patch round
---------------

=============================================  ===================  ========================
Figure                                         r27                  r28
=============================================  ===================  ========================
Cells added                                    7 clock cells        7 clock cells, 64 diodes
Nets routed (changed, then crossing)           11 + 29              75 + 93
Nets held as fixed shapes                      92,525               92,397
Router violations, antenna nets, open drivers  0, 0, 0              0, 0, 0
Setup, slow, flow's extraction                 -0.078 -> +0.023 ns  -0.078 -> +0.024 ns
Hold, fast, flow's extraction                  0.092 ns             0.082 ns
Stage time, 8 threads                          9 min                10 min
Cell area, standard cells without fill         1,367,891 um2        1,368,239 um2
=============================================  ===================  ========================

r28's worst hold end is ``identifier.lanes[1].lane.memory.macro/A_ADDR[4]`` (0.082 ns at
the fast corner), one of the address nets routed again: its wire is shorter now.

Sign-off
--------

r27's recording run passed every check up to LVS (slack 39 of 39, electrical 19 of 19,
rebuilt, gatesim 24 of 24, LVS 12 of 12); it was stopped in DRC once r28 was judged, and
its own checks (the twelve that ``make signoff`` lists) all passed.

r28's recording run (views, ``runs/signoff.csv`` and ``signoff/pending`` of the clone
brought to r28 first: the pending file removed, since nothing is left to fail) gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 157 s
    PASS  slack        39 of 39 items passed, 164 s
    PASS  gatesim      24 of 24 items passed, 399 s
    PASS  power        3 of 3 items passed, 441 s
    PASS  ir           2 of 2 items passed, 566 s
    PASS  lvs          12 of 12 items passed, 836 s
    PASS  drc          3 of 3 items passed, 2740 s
    PASS  faults       7 of 7 items passed, 146 s
    figures: ... setup_slack_ns=0.023592 hold_slack_ns=0.081782 ...
    SIGNOFF PASS ancd: 30 passed; not applicable: lock, frozen, levels, record

Setup is met by 0.023592 ns at the slow corner in mode ``func`` (the flow's last figure
+0.024 ns); the worst hold is 0.081782 ns at the fast corner in mode ``func``
(``identifier.cfg_addr[4]`` to ``identifier.lanes[1].lane.memory.macro/A_ADDR[4]``; the
flow's 0.082 ns), 0.081808 ns in mode ``shift``. DRC ran with the kit's extra rules
(density not checked), with the memories as black boxes. Power 104.2 mW (typical corner,
workload run), static drop 0.166% on VDD (1.99 mV) and 0.161% on VSS (1.93 mV).

With r28's views and ``runs/signoff.csv`` committed and ``signoff/pending`` removed
(commit 2c7060b), the release run on the same layout gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 223 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ancd: 31 passed; not applicable: lock, frozen, levels

the verdict of release 1.4. In release mode DRC ran without the kit's extra rules; the
recording run had run them, and they passed. Neither run checked density.


=================================  ==========================  ==========================
Figure                             r26 (release 1.3)           r28 (release 1.4)
=================================  ==========================  ==========================
Setup, func, slow                  -0.078 ns, 3 endpoints      +0.024 ns, none missed
Hold, worst mode and corner        0.092 ns                    0.082 ns
Cell area                          1,367,830 um2               1,368,239 um2
Power, workload, typical           104.2 mW                    104.2 mW
Insertion, skew, port registers    2.132, 0.497, 0.194 ns      2.132, 0.497, 0.194 ns
Stricter antenna deck, over 200    6 gates, up to 256.5        3 gates, up to 203.6
=================================  ==========================  ==========================

Own checks
----------

Every own check that ``make signoff`` lists passed on r28 (and on r27): floorplan
(53.13%, aspect 1.6000), clock (insertion 2.132 ns, skew 0.497 ns, 232 port registers
within 0.194 ns, eight memory clocks 0.102 to 0.181 ns ahead of their read registers;
the later clocks stay under the latest register clock, so these equal r26's), the netlist
runs (8 chains of 1,046 registers and 116 bus chains shift, no unknown output after a
four-state reset, latency 3 in every mode), abutted timing (joint setup 3.303 ns slow,
hold 0.686 ns slow and 0.267 ns fast), the models at three corners (setup and hold
exact, clock to output within 1.1 ps of the netlist) and on abutment (joint 3.466 ns
slow, 0.332 ns fast; east end 0.827 ns setup, 0.212 ns hold at slow), pin order, and
each one's self-test on its bad input. ``views/ancd.lef`` is unchanged from r26.

The stricter antenna deck on r28's ``6_final.gds`` (4 threads) finds 3 gates over 200, all
within the 220 that the closing guide lets stand: the two standard-cell inputs of r26
(``_111273_`` 200.5, ``_087915_`` 200.1, Metal4) and lane 2's ``B_ADDR[4]`` gate at 203.6
from Metal2, whose net the patch routed with more Metal2 (40.7 um2) and whose diode joins
it above Metal2. The gates behind lanes 0, 1 and 3 are no longer over the ratio.

A clean rebuild
---------------

Commit 9fc0448 was also built from an empty build folder (``make signoff NUM_CORES=8``,
started while r28 was judged). Floorplan, placement and its repair gave r14's figures
line for line. The clock tree stage did not::

    clean:  setup repaired: setup WNS -0.330 ns, TNS -4.2 ns (slow), 2.094 ns (fast); hold WNS -0.302 ns, TNS -48.81 ns (fast), -0.710 ns (slow)
    r14:    setup repaired: setup WNS -0.330 ns, TNS -4.2 ns (slow), 2.094 ns (fast); hold WNS -0.302 ns, TNS -48.92 ns (fast), -0.710 ns (slow)

and global routing, after its repair, read -0.793 ns (TNS -183.5 ns) against r14's
-0.833 ns (-188.2 ns). The scripts of those stages are unchanged since r14. The tree
builder took the clock nets in another order (``clock_identifier_hist_spk_tap_net``
came eighth of 23 in r14, last in the rebuild): ``flow/clock_tree.tcl`` ordered
the memories, their read registers and the port registers with ``lsort -unique`` on
odb handles, whose text carries memory addresses that change from run to run. The same
pattern stood in ``flow/floorplan.tcl`` (bus stages, whose order did not matter there)
and ``flow/eco2.tcl`` (port registers). They now order by name (``unique_by_name`` in
``flow/common.tcl``): the floorplan stage with it gave the rebuild's log line for line,
and two runs of the clock tree stage on the rebuild's placement at 4 threads gave equal
figures (tree built: hold TNS -48.79 ns at the fast corner in both, against -48.71 and
-48.82 ns in the two runs of the old script), and after repair the same figures (setup
-0.330 ns, hold TNS -48.90 ns), logs equal line for line and databases equal byte for
byte.

The detailed route and the first ECO round now also run at a fixed thread count
(``ROUTE_CORES``, ``ECO_CORES``, 8, the count of r14), as rounds 2 and the patch did
already, since the router's result depends on it. No committed script reproduces r14's
tree, so r28 stands on the stored databases of r14, r15C and r26, and a clean rebuild
lays out a design of its own.

A clean rebuild of commit 4cedade (``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` in
an empty build folder) was started after the fix and had not finished when this was
written. Its clock tree stage gave the figures of the two trial runs once more (setup
-0.330 ns, hold TNS -48.90 ns at the fast corner). Its layout is its own from there:
global route after repair -0.891 ns (r14 -0.833 ns), detailed route -1.030 ns extracted
(TNS -63.2 ns; r14 -0.877 ns, TNS -143.9 ns), and the first ECO round's sizing
-0.019 ns on the extracted routes (r14 -0.042 ns) before its full route. Its later
stages and its sign-off are still to run.

Run r08: first routed design and the first whole sign-off run
=============================================================

The placed and clock-tree design of r06 and r07 (RTL of commit 92e8a00, flow of commit
4d58dd1) was routed to GDS at 8 threads and judged by a whole
``signoff run signoff/ancd.toml``. This is the first full pass. It is not clean, and every
miss below is listed in ``signoff/pending``.

Global route
------------

The first attempt stopped with ``[ERROR GRT-0116] Global routing finished with
congestion`` and 14 overflows, every one in a GCell at a memory corner whose capacity the
stage's own ``set_macro_extension 2`` had set to zero (``capacity:0 usage:1``). Without
the extension the route had no overflow (34.3% of the derated resources, 6.67 m of wire).

Setup on the global route read far worse than on placement parasitics::

    global route: setup WNS -8.200 ns (slow); hold WNS -0.875 ns (fast)
    bus_if.stored[2]/Q  cap 0.354 pF  slew 2.236 ns
    _171222_/Y (sg13g2_inv_1)  cap 0.329 pF  slew 2.231 ns

Nets of a few hundred um carried 0.3 to 0.4 pF, because the 50 extra iterations had sent
them up to 2 mm round the spine to clear overflow. The layer adjustments of 0.65 on
Metal2 and 0.5 on Metal3 left the router a third to a half of those layers. A trial on
the same database with 0.3, 0.3 and 0.1 read -2.555 ns before repair (against -8.634 ns in
a trial with the old settings), and ``flow/global_route.tcl`` now uses those. Repair on
the global route took this run to -1.544 ns (1,690 endpoints to 772). Antenna repair on
the global route ran five rounds, from 232 nets to none.

Detailed route
--------------

``detailed_route`` reached 0 violations in its fifth pass, in 34.5 minutes at 8 threads
with a peak of 5.2 GB: 4.89 m of wire and 609,685 vias. ``check_antennas`` then found 28
nets over the ratio, which the global route's repair had not seen. The detailed route
stage now repairs them after routing and routes the diodes in (not yet run).

Extracted with the kit's nominal rules in the flow, the design read setup +0.403 ns at
the slow corner and hold -0.461 ns at the fast corner in ``func``. An ECO stage that
repaired hold on the extracted parasitics stopped in ``repair_timing`` with
``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_182231_/Y'``, with
and without an incremental global route around it, and is not in the flow. The global
route stage repairs hold in ``func`` instead (not yet routed).

Sign-off
--------

``signoff run signoff/ancd.toml -D layout=build/flowR`` (whole run, ``-j 6``, 93 minutes,
most of it in the DRC deck). Its verdict was ``SIGNOFF FAIL``, because the pending list of
r05 still held rows for checks that now pass. The list is brought up to date, and every
failure below but the crossing, which passes with the corrected entry, is a pending row:

=============  =========  ===============================================================
Check          Verdict    Figure or first failure
=============  =========  ===============================================================
lock, design   pass
bench          pass       12 runs, busy 544 cycles, no overrun, latency 3
coverage       pass       96.2% of lines, 94.0% of branches (CI run of the same RTL)
mutants        pass       3 survivors (11, 15, 97), as listed in the README
gatesim        open       run ``modes`` fails on the final netlist from every start
size           pass
equiv, rtl     pass       compared with scan_en = 0; 6 of 29,172 points by 20,000 random
                          cycles
structure      pass
crossings      open       the reset crossing was listed as a synchronizer; listed with the
                          reset scheme afterwards, it passes (``--only crossings``)
placement      pass
macros, grid   pass
routing        pass       no router violation, no open or short
antenna        open       28 nets, worst ratio 318 on Metal4 (at most 200)
power          pass       110.97 mW on the workload run, 46.95 mW of it in the clock
ir             pass       static drop 0.30% on VDD, 0.21% on VSS
drc            pass       0 violations, density not checked, memories as black boxes
lvs            pass       memories as black boxes
corners        pass       the kit's nominal RC rules with capacitance x 1.12 and x 0.88
parasitics     pass
slack          open       setup -1.600 ns (slow, func, 711 endpoints), hold -0.921 ns
                          (fast) and -1.222 ns (slow), recovery -0.125 ns, output setup
                          -0.289 ns
clocks         open       port-register skew 0.791 ns (at most 0.5), clock slew 855 ps
                          at two COEF read registers (at most 150)
electrical     open       92 slew and 67 capacitance misses at the slow corner, 70 ports
                          without a buffer
sdc            pass
constrained    pass
exceptions     pass
record         open       the run was made without ``--record``
=============  =========  ===============================================================

The worst setup path runs from a COEF read register in the east half of the band to the
evaluator's morph difference in the west half (``scheduler.coef_memory.rdata[40]`` to
``evaluator.morph_diff[23]``). The worst hold misses are on scan data pins between
registers of different clock-gate branches (``band_stats.divider.remainder[37]`` to
``scheduler.coef_memory.rdata[41]/SCD``), where the routed branches differ by more than a
nanosecond. The flow's own figures, from the kit's nominal rules (+0.403 ns setup,
-0.461 ns hold), are better than sign-off's, which uses the maximum and minimum RC.

The gate-level run ``modes`` queues results before a scan shift and expects them after
it. The RTL keeps them, but in the netlist every register shifts, so the queue comes back
with other contents. The run needs a reset after the shift for the netlist, which has
not been written.

Clock script and abutted timing
-------------------------------

``scripts/check_clock.tcl`` on the routed database with its SPEF, slow corner::

    FAIL insertion delay: 3.573 ns at scheduler.coef_memory.rdata[34]/CLK (at most 2.7 ns)
    FAIL skew: 1.840 ns, from 1.733 ns at identifier.lanes[1].lane.product[29]/CLK
    FAIL port registers: 232 west and east registers within 0.920 ns (at most 0.3 ns)
    PASS memory clock identifier.hist_spk.macro/A_CLK: 38 read registers 0.151 to 0.284 ns later
    PASS memory clock identifier.lanes[2].lane.memory.macro/A_CLK: 24 read registers 0.060 to 0.145 ns later
    FAIL memory clock scheduler.coef_memory.macro/A_CLK: 48 read registers 0.107 to 1.571 ns later

Six of the eight memory clocks miss the 0 to 0.3 ns rule, and the routed tree reaches the
COEF read registers 1.5 ns after the placement estimate, with a clock slew of 855 ps at
the typical corner. The routed tree is the largest open item: its leaf nets round COEF
were routed through the same detours as the signal nets, and the H-tree does not balance
the port registers.

Hold buffers by memory edge (DR-7), from the same script, counting the ``hold*`` cells in
front of each memory input::

    SPEC      ADDR 8, DIN 86      HIST_FF   none      HIST_SPK  none
    TAP0      DIN 22              TAP1      ADDR 5, DIN 54
    TAP2      DIN 25              TAP3      ADDR 5, DIN 32
    COEF      ADDR 7, DIN 70

That is 314 cells, against the review's estimate of 1,000 to 1,700.

``scripts/abut_timing.tcl`` (two routed instances joined east to west, each with its SPEF,
in sta, one corner a session)::

    PASS setup across the joint at the slow corner: worst slack 2.617 ns
    PASS hold across the joint at the slow corner: worst slack 0.439 ns
    PASS setup across the joint at the fast corner: worst slack 4.560 ns
    PASS hold across the joint at the fast corner: worst slack 0.170 ns

Inside each instance the row reads what one instance reads (setup -2.052 ns at the slow
corner, hold -1.081 ns at the fast one, with sta's own parasitics reading).

``r08_route.png`` is the routed layout with the supply stripes hidden.

The netlist simulations (``tests/netlist/run.sh`` on the routed database) pass: the
eight internal chains (7 x 1,048 and 1 x 1,042 registers) and the 116 bus chains shift
their patterns through the clock tree and hold buffers, the bus latency is 3 cycles in
``func``, capture and ``shift``, and no output bit is unknown after a four-state reset.

The hand-off views (``flow/views.tcl``) were written from this database, one corner a
session: Liberty at the slow, typical and fast corners and the LEF abstract. They have
not been compared with flat timing. The strict antenna deck was not run.

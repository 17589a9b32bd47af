Run r26: the held-wire patch taken to the GDS, views and sign-off
=================================================================

r26 is the chain of commit eb9a1cf carried past the patch stage: ``make patch`` (round 1,
8 threads) on run r15C's routed database (``5_4_eco2.odb``), then ``make final`` and
``make views`` at 8 threads, ``signoff run signoff/ancd.toml -D layout=build/flow
--record`` and the project's own checks side by side, and after the views and figures
were committed, ``signoff run signoff/ancd.toml --release``. The stages up to
``5_4_eco2.odb`` were taken from r14 and r15C and not rebuilt in this run; the patch's
own figures are in ``r23_patch.rst``.

Sign-off
--------

The recording run gave::

    FAIL  rebuilt      0 of 4 items passed, 0 s
    FAIL  electrical   19 of 20 items passed, 160 s
            fail pending/*: nothing fails under the pending row ancd:electrical: remove the row
    OPEN  slack        38 of 39 items passed, 165 s
            fail setup/func/slow_1p08V_125C: -0.078177 ns (at least 0), identifier.clip[1]$_DFFE_PN0P_/Q to identifier.lanes[2].lane.tap_sum[21]$_DFF_P_/D; 3 of 17630 endpoints miss, by 0.1651 ns in all
    PASS  drc          3 of 3 items passed, 2967 s
    PASS  faults       7 of 7 items passed, 126 s
    SIGNOFF FAIL ancd (not signed off): 27 passed; failed: electrical, rebuilt; open: slack; not applicable: lock, frozen, levels, record

``rebuilt`` failed only because the clone still held r16's views, and ``electrical``
only on the pending row of release 1.2, which no pin needs any more: no slew,
capacitance or fanout miss is left. grid (7 of 7), routing (6 of 6), antenna, LVS (12 of
12), IR drop, equivalence and the gate-level runs (24 of 24) pass; DRC ran with the kit's
extra rules (density not checked).

With r26's views, ``runs/signoff.csv`` and the one row of ``signoff/pending`` committed
(commit 66e56e8), the release run on the same layout gave ``SIGNOFF FAIL ancd (not signed
off): 30 passed; failed: slack``, the verdict of release 1.3: ``rebuilt``,
``electrical`` and ``record`` pass, and the only miss is the setup slack that the pending
row names (-0.078177 ns). In release mode DRC ran without the kit's extra rules (over
10,000 cells, 935 s); the recording run had run them (2,967 s), and they passed. Neither
run checked density.

================================  ==========================  ==========================
Figure                            r16 (release 1.2)           r26 (release 1.3)
================================  ==========================  ==========================
Setup, func, slow                 -0.109 ns, 4 endpoints      -0.078 ns, 3 endpoints
Setup TNS                         -0.29 ns                    -0.17 ns
Recovery, func, slow              met                         met
Hold, worst mode and corner       0.092 ns                    0.092 ns
Capacitance misses                1 (A_DOUT[34], 71.93 fF)    none
Cell area                         1,367,780 um2               1,367,830 um2
Power, workload, typical          104.2 mW                    104.2 mW
Port registers (own clock check)  0.194 ns apart              0.194 ns apart
================================  ==========================  ==========================

The flow's last figures (``make final``) read setup -0.078 ns and hold 0.092 ns at the
fast corner, the same as sign-off's (-0.078177 ns). Cell area is the standard cells
without fill, from the final database. Power is the sum of sign-off's instance table;
the static drop is 0.17% on VDD (1.99 mV) and 0.16% on VSS (1.93 mV).

Own checks
----------

Every own check that ``make signoff`` lists passed on r26: floorplan (53.13%, aspect
1.6000), clock (insertion 2.132 ns, skew 0.497 ns, port registers within 0.194 ns, eight
memory clocks in their windows), the netlist runs (8 chains of 1,046 registers and 116
bus chains shift, no unknown output after a four-state reset, latency 3 in every mode),
abutted timing (joint setup 3.303 ns slow, hold 0.267 ns fast), the models at three
corners (setup and hold exact, clock to output within 1.1 ps of the netlist) and on
abutment (joint 3.466 ns slow, 0.332 ns fast), pin order, and each one's self-test on
its bad input. The clock figures equal r16's, since the patch touched no clock net.

The views differ from r16's in the order of the LEF's pins (the database was read from
DEF) and by under 0.1 ps in some model values.

The kit's antenna deck made stricter, run on r26's ``6_final.gds`` (21 min at 4
threads), finds the same 6 gates over the ratio of 200 as on r16: two standard-cell
inputs at 200.1 and 200.5 and one inside each TAP memory, at 256.5, 254.9, 252.8 and
207.7.

Run r16: ECO round 2 taken to the GDS, views and sign-off
=========================================================

r16 is the chain of commit f62b7cd carried past ECO round 2: ``make final`` and ``make
views`` at 8 threads on run r15C's routed database (``5_4_eco2.odb``, round 2 at 7
threads on r14's first ECO round), then ``signoff run signoff/ancd.toml -D
layout=build/flow --record`` and the project's own checks side by side, and after the
views and figures were committed, ``signoff run signoff/ancd.toml --release``. The stages
up to ``5_4_eco2.odb`` were taken from r14 and r15C and not rebuilt in this run.

Sign-off
--------

The recording run gave::

    FAIL  electrical   15 of 19 items passed, 225 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst scheduler.coef_memory.macro/A_DOUT[34] 71.93 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst scheduler.coef_memory.macro/A_DOUT[34] 65.65 fF (at most 64)
    OPEN  slack        38 of 39 items passed, 228 s
            fail setup/func/slow_1p08V_125C: -0.10865 ns (at least 0), band_stats.divider.remainder[36]$_DFFE_PN0P_/Q to band_stats.divider.remainder[35]$_DFFE_PN0P_/D; 4 of 17630 endpoints miss, by 0.29 ns in all
    PASS  faults       7 of 7 items passed, 161 s
    SIGNOFF FAIL ancd (not signed off): 27 passed; failed: electrical, rebuilt; open: slack

``rebuilt`` failed only because the clone still held r14's models. With r16's views,
``runs/signoff.csv`` and the two rows of ``signoff/pending`` committed, the release run
gave ``SIGNOFF FAIL ancd (not signed off): 29 passed; failed: slack, electrical``, the
verdict of release 1.2. In release mode DRC ran without the kit's extra rules (over
10,000 cells); the recording run had run them, and they passed.

================================  ==========================  ==========================
Figure                            r14 (release 1.1)           r16 (release 1.2)
================================  ==========================  ==========================
Setup, func, slow                 -0.508 ns, 82 endpoints     -0.109 ns, 4 endpoints
Setup TNS                         -9.53 ns                    -0.29 ns
Recovery, func, slow              -0.021 ns, 9 endpoints      met
Hold, worst mode and corner       0.085 ns                    0.092 ns
Capacitance misses                none                        1 (A_DOUT[34], 71.93 fF)
Cell area                         1,366,540 um2               1,367,780 um2
Power, workload, typical          104.2 mW                    104.2 mW
Port registers (own clock check)  0.341 ns apart (fails)      0.194 ns apart
Sign-off ``faults``               error (clock check fails)   7 of 7 pass
================================  ==========================  ==========================

The flow's last figures (``make final``) read setup -0.109 ns and hold 0.092 ns at the
fast corner, the same as sign-off's to the picosecond. DRC, LVS (12 of 12), routing,
antennas, IR drop (0.17% on VDD, 0.16% on VSS), equivalence and the gate-level runs
(24 of 24) pass.

The capacitance miss
--------------------

``scheduler.coef_memory.macro/A_DOUT[34]`` drives one buffer, ``wire36653``, that the
placement's repair put 220 um east of the pin (its neighbours on ``A_DOUT[33]`` and
``A_DOUT[35]`` sit 24 and 103 um away). Round 2 sized it from ``sg13g2_buf_4`` to
``buf_8``, and the routed net reads 71.93 fF against the memory's 64 fF. Taking the
buffer back to ``buf_4`` (run r15E) routed to 0.07 pF again, so the load is the wire.

Own checks
----------

Every own check that ``make signoff`` lists passed on r16: floorplan, clock (insertion
2.132 ns, skew 0.497 ns, port registers within 0.194 ns, eight memory clocks in their
windows), the netlist runs (8 chains of 1,046 registers and 116 bus chains shift, no
unknown output after a four-state reset, latency 3 in every mode), abutted timing (joint
setup 3.305 ns slow, hold 0.267 ns fast), the models at three corners (clock to output
within 1.0 ps of the netlist) and on abutment, pin order, and each one's self-test on
its bad input.

The kit's antenna deck made stricter, run as on r14 but on r16's ``6_final.gds`` (19 min
at 8 threads), finds 6 gates over the ratio of 200: two standard-cell inputs at 200.1 and
200.5 (``_087915_``, ``_111273_``) and one inside each TAP memory, at 256.5, 254.9, 252.8
and 207.7. r14 had 4 of these gates.

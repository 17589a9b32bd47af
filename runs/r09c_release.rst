Release 1.0: run r09c judged whole
==================================

Release 1.0 rests on run r09c (RTL of commit 92e8a00, flow of commit 8e59f2a; the
layout is described in ``r09_signoff_corners.rst``). Its final stage was run again from
r09c's detailed route (``ANCD_FINAL_INPUT=build/flow/5_2_route.odb``), then the GDS and
``make views``; the LEF abstract and the three Liberty models went into ``views/``.
Two sign-off runs were started side by side on that layout folder, one with ``--record``
(6 cores) and one with ``--release`` (5 cores), together with the project's own checks.
Neither reached its verdict (below).
It is not signed off.

Sign-off
--------

============  ====================  ==========================================================
Check         Result                Figure or reason
============  ====================  ==========================================================
lock, design  pass                  limits equal to the locked ones
rebuilt       pass (4 of 4)         committed LEF and models equal to the ones just built
bench         pass (15 of 15)       latency 3 cycles, 544 busy cycles, no overrun
coverage      pass                  --
mutants       pass (2 of 2)         survivors 11 and 97, argued in the README
rtl, equiv    pass                  RTL against synthesis, synthesis against layout
structure     pass                  --
crossings     pass                  --
placement     pass                  --
grid, macros  pass                  --
parasitics    pass                  every loaded net annotated at three corners
corners       pass                  --
exceptions    pass                  --
constrained   pass                  --
sdc, clocks   pass                  typical clock-pin slew and port skew within limits
slack         open (35 of 39)       setup -2.442 ns (910 endpoints), recovery -0.869 ns
                                    (35 endpoints), hold -0.045 ns at fast in func and shift
electrical    open (1 of 19)        2 memory data pins over their slew limit, 15 pins over
                                    their capacitance limit at slow (9 typical, 1 fast),
                                    5 clock tree buffers driving 9 to 16 loads
antenna       open                  5 nets, worst ratio 245.8 (limit 200)
power         pass                  103.9 mW in all (sum of the instance table: 83.4
                                    internal, 20.5 switching, 0.02 leakage), typical corner
ir            pass                  static drop 0.20% on VDD (2.36 mV), 0.15% on VSS
                                    (1.84 mV), every TopMetal1 pin shape an ideal supply
routing       pass (6 of 6)         0 violations
lvs           pass (12 of 12)       memories black boxes (the kit's)
gatesim       pass (24 of 24)       the bench's runs on the routed netlist
drc           pass (3 of 3)         in the ``--release`` run only; the kit's extra rules were
                                    not run there (over 10,000 cells) and density was not
                                    checked
============  ====================  ==========================================================

"Open" is a failure listed in ``signoff/pending``; under ``--release`` the same items
fail. The ``--release`` run was stopped after the ``mutants`` check, before ``rtl``,
``faults`` and the verdict, because it could not end within the session; up to there its
results equal the other run's. Both runs had been started from one shell command, so
stopping the one by its process group stopped the ``--record`` run too, after its
``rtl`` check and while its DRC with the kit's extra rules was still running. Neither
run reached ``faults``, ``goals``, ``record`` or a verdict, and ``runs/signoff.csv``
still holds the figures of r09c's partial run of the session before (the same layout).

Own checks
----------

Run one after another on the same folder (``make`` targets with the stages' databases
held as built):

======================  ======  ===============================================================
Check                   Result  Figure
======================  ======  ===============================================================
check-floorplan         pass    aspect 1.6000, starting utilization 53.04%
check-clock             pass    insertion 1.991 ns, skew 0.290 ns, port registers 0.225 ns,
                                8 of 8 memory clocks in their window
netsim-final            pass    8 internal chains (7 of 1,048, one of 1,042) and 116 bus
                                chains shift; latency; no unknown output after reset
abut-timing             pass    joint setup 2.872 ns (slow), hold 0.255 ns (fast)
check-models            pass    every arc within 0.9 ps at slow, typical and fast
abut-models             pass    joint on the models setup 2.962 ns (slow), hold 0.321 ns
                                (fast); row of four and single instance met, east-end setup
                                0.127 ns at slow
self-tests              pass    each check fails on its bad input (turned memory, late
                                memory clock, scaled joint parasitics, model from scaled
                                parasitics: 249 pins, model without the arcs of
                                ``res_in[5]``, moved pin)
======================  ======  ===============================================================

Not run: ``make signoff`` from a clean checkout (it rebuilds every stage, about five
hours), the strict antenna deck, and the ``[[fault]]`` entries inside sign-off (the
``faults`` check comes after DRC in the whole run).

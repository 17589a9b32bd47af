Run r09: sign-off's corners in the flow, and the planned clock structure
========================================================================

Run r09 takes the flow to sign-off's view of the design and replaces the stock clock tree
with the planned structure. It has two branches from one placement: ``r09`` kept the tree
builder's H-tree up to the global route, and ``r09c`` has the planned structure of
``flow/clock_tree.tcl`` and was routed. The RTL is that of commit 92e8a00.

The flow saw another design than sign-off
-----------------------------------------

The flow's last figures on r08 read +0.403 ns setup and -0.461 ns hold, and sign-off read
-1.600 ns and -1.222 ns. The same r08 database, timed in the flow's two-corner session
with the kit's rules and sign-off's scaling (``extract_signoff_rc`` in
``flow/common.tcl``: capacitance times 1.12 at the slow corner and 0.88 at the fast one,
20 ohm a via as in the technology), gives sign-off's figures:

================================  ==============  ===================  ==============
r08, func                         Flow, before    Flow, sign-off RC    Sign-off
================================  ==============  ===================  ==============
setup, slow                       +0.403          -1.600               -1.600
setup, fast                       --              +1.385               +1.409
hold, fast                        -0.461          -0.921               -0.921
hold, slow                        --              -1.222               -1.222
================================  ==============  ===================  ==============

The old figure had two faults. The extracted parasitics of the two-corner session did
not reach the slow corner's timing, and the nominal capacitance is 12% short of the
slow corner's. A first try of the new extraction read the fast hold 76 ps high, because
``adjust_rc`` scales the extracted values and not the last adjustment, so the fast
factor was applied as 0.88 / 1.12.

Every stage now estimates wires with the same scaling (``set_signoff_rc``) and the
technology's via resistance, which the platform's estimate put at a tenth of it. Setup
at placement read -1.789 ns before repair, against -0.674 ns with the old estimate on
the same netlist (CI's placement of commit 4c7aeb7), and each repair aims at the right
number, with 0.1 ns of setup margin at placement and after the tree, 0.05 ns at the
global route, hold margins of 0.05 ns and slew and capacitance margins of 20% (10% at
the global route).

Chains of repair buffers
------------------------

After the tree's setup repair the worst path (``evaluator.operand_cos[13]`` to
``partial_a_high[8]``) ran through 30 ``rebuffer`` cells in series, each driving the
next, 3.5 ns in all. The database held 895 such cells in 57 chains of four to 47:

====================================================  ==========  ==========
r09 after the tree, slow corner, placement wires      WNS (ns)    TNS (ns)
====================================================  ==========  ==========
after ``repair_timing``                               -1.919      -55.9
chains of four or more removed                        -1.164      -33.1
second repair, no buffering                           -1.077      -26.6
====================================================  ==========  ==========

``repair_setup`` in ``flow/common.tcl`` now follows every setup repair with the removal
of such chains and a second pass that sizes, swaps, clones and splits but buffers
nothing.

Long nets on the lower metals
-----------------------------

The first global route of r09 read -3.726 ns (TNS -1,945 ns) before repair. Its worst
path started at ``scheduler.coef_memory.rdata[39]``, whose 1.2 mm net to the
evaluator ran on Metal2 and Metal3 with 577 fF and a slew of 3.455 ns at its driver,
while Metal4 and Metal5 were 14.5% and 16.4% used. With ``-resistance_aware`` the router
puts long nets on the upper layers:

=================================  ==============  ===========  ======  ======
r09 global route, before repair    WNS (ns)        TNS (ns)     Metal4  Metal5
=================================  ==============  ===========  ======  ======
layer assignment by congestion     -3.726          -1,945.3     14.5%   16.4%
resistance-aware                   -1.672          -399.7       15.6%   18.0%
=================================  ==============  ===========  ======  ======

The clock nets route on Metal4 and Metal5 only, at double width and spacing, so that no
leaf net takes a signal net's detour as two did round COEF in r08.

The planned clock structure
---------------------------

``flow/clock_tree.tcl`` builds the structure of the specification by query: a trunk of
``sg13g2_buf_16`` down the spine with heads for the north and south lane channels and a
hub in the centre band, mirror-image branches from the hub to the west and east port
registers, each clock gate moved to the centre of its registers as its own tap, a tap for
each memory's read registers, region taps for the rest, leaf trees by
``clock_tree_synthesis -clk_nets`` below every tap, and ``sg13g2_buf_2`` steps ahead of
early taps until the tap means agree (105 of them). Each memory clock pin hangs on the
deepest net above its earliest read register whose driver is at least 0.05 ns earlier.

Judged by ``scripts/check_clock.tcl`` on placement wires (``ANCD_SPEF=placement``) after
the hold stage, on the same placement:

==================================  ===================  ===================  ==========
Slow corner, placement wires        Stock tree (r09)     Planned (r09c)       Target
==================================  ===================  ===================  ==========
insertion delay                     2.828 ns             2.364 ns             2.7 ns
skew                                0.703 ns             0.423 ns             0.6 ns
west and east port registers        0.499 ns             0.192 ns             0.3 ns
memory clocks in their window       1 of 8               8 of 8               8 of 8
setup after the tree's repair       -1.077 ns            -0.907 ns            0
hold before repair, fast / slow     -0.478 / -1.135 ns   -0.283 / -0.676 ns   0
hold buffers                        678                  546                  --
==================================  ===================  ===================  ==========

The read registers of a memory are not at its pins (median 53 to 523 um away, up to
1,001 um at COEF), but each memory has its own tap, so they spread over only 0.013 to
0.125 ns.

What limits setup
-----------------

After the tree the worst paths are the evaluator's 18 x 9 partial products
(``operand_cos`` and ``operand_sin`` to ``partial_a_high`` and ``partial_b_high``,
about 30 cells deep) and the band statistics' divider. Timed without wires on the
synthesized netlist with its buffers removed, the partial product takes 5.4 ns. The
flow's synthesis with wrapped operators (Booth multipliers, Han-Carlson adders) takes
it to 4.6 ns, but adds 17.5% of cell area (1.187 against 1.010 mm2), and was not taken.

The routed run r09c
-------------------

Branch r09c was routed with the flow of commit 8e59f2a, except that its global route
left setup repair out (its ``repair_timing`` ran for over 50 minutes on 981 endpoints
without ending its first report interval, and was stopped), which the committed flow now
does too. It was routed in detail although setup was far from met, because the misses
are logic depth that no routing step mends, and the routed database was needed to judge
the clock structure, the correlation and the hold repair. The global route had no
overflow, and the detailed route ended with 0 violations (about 2 hours at 10 threads,
with the antenna round). The final database is the detailed route; the ECO stage was
not run on it (see below).

===============================================  ===============  ===============
r09c, slow corner unless named                   Flow, extracted  Sign-off
===============================================  ===============  ===============
setup, func                                      -2.442 ns        -2.442 ns (910 endpoints)
hold, fast                                       -0.045 ns        -0.045 ns (1 endpoint)
hold, slow                                       +0.019 ns        --
recovery                                         --               -0.869 ns
insertion delay, skew (``check_clock.tcl``)      1.991, 0.290 ns  --
west and east port registers                     0.225 ns         port skew 0.128 ns
memory clocks in their window                    8 of 8           --
clock-pin slew at typical                        --               95.7 ps, 0 over
antenna nets                                     --               5 (worst 245.8)
slew, capacitance, fanout misses (slow)          --               2, 15, 5
hold buffers by memory edge                      316              --
===============================================  ===============  ===============

The flow's last figures equal sign-off's to the picosecond. The routed clock tree meets
every clock target, and hold is one memory data pin 45 ps short. Setup got worse from
the global route (-1.617 ns) to the extraction (-2.442 ns); the worst path is now in the
bus interface's result queue (``bus_if.stored[3]`` to ``bus_if.store[9][5]``), and the
five fanout misses are tap buffers of ``flow/clock_tree.tcl`` that drive 16 leaf buffers.
Neither was read further in this run.

The picture ``runs/r09c_route.png`` is the routed layout.

Not run or left open
--------------------

- The stock-tree branch was stopped during its global-route repair, once the planned
  structure had passed every clock check.
- Sign-off on r09c ran only the checks slack, clocks, electrical, antenna, corners,
  parasitics, routing, placement and equiv (``--record``, which wrote
  ``runs/signoff.csv``). DRC, LVS, power, IR drop, the bench on the netlists, the faults
  and the rest were not run on it, nor were the views, the model checks or the abutted
  timing.
- The ECO stage (``flow/eco.tcl``) was tried on r08's database. Its cause for RSZ-0074
  was found (the guides were not loaded into the global router), its repairs took setup
  from -1.600 to -1.159 ns and hold to +0.062 ns on estimates, and its first detailed
  route of 2,299 changed nets took 39.8 minutes with 0 violations, but a second attempt
  stopped with DRT-1231 (pins without access point). It is not in the chain to the GDS.

Run r11: make signoff from a clean checkout
===========================================

Run r11 is ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` in a clean clone of commit
f423bea (the flow of r10: the 1.0 ns flow slew limit and the split clock buffers, flat
synthesis), with ``build/`` empty. It rebuilt every stage to the GDS and the views, ran the
whole sign-off with ``--record`` and then every own check. This is the first run of the
target from a clean checkout, and the first sign-off run that reached the ``faults`` check
and a verdict.

Times at 10 threads: synthesis and floorplan 2 min, placement 9, placement repair 9, clock
structure and hold 20, global route 14, detailed route 56 (0 violations), final stage and
GDS 3, views 4, sign-off 46 (DRC with the kit's extra rules 43 of them), own checks 20.

==============================================  ====================
Slow corner, func (flow's figures)              r11
==============================================  ====================
placement repair                                -0.428 ns
tree built / setup repaired                     -1.454 / -0.625 ns
global route, end of stage (TNS)                -1.277 ns (-349 ns)
routed, extracted (TNS)                         -2.855 ns (-1,492 ns)
hold, fast corner, extracted                    -0.030 ns
==============================================  ====================

Sign-off
--------

``SIGNOFF FAIL ancd (not signed off): 25 passed; failed: rebuilt, faults; open: antenna,
slack, electrical; not applicable: lock, frozen, levels, record``

- ``rebuilt`` fails as it must: the committed views are release 1.0's (r09c), and r11 is
  another layout.
- ``faults`` ran all seven ``[[fault]]`` entries. Six fail on their bad input as they
  should. ``late_memory_clock`` is an error because the clock check fails on r11 itself
  (port registers 0.320 ns apart, below), so that the fault cannot be told from it.
- ``slack``: setup -2.855 ns (883 endpoints, ``bus_if.stored[3]`` to
  ``bus_if.store[12][16]``), recovery -1.545 ns (56 endpoints, the synchronized reset to
  ``scheduler.mem_data``), output setup -0.045 ns (``res_out[21]``), hold -0.030 ns at the
  fast corner in func and shift (``identifier.lanes[0].lane.memory.macro/B_DIN[1]``).
- ``electrical``: 7 slew and 12 capacitance pins at the slow corner (worst slew the HIST
  memories' ``A_WEN`` at 0.876 ns, at most 0.595).
- ``antenna``: 3 nets (worst ratio 241.2 on ``coef_data[32]``).
- LVS (12 of 12), DRC (3 of 3), power (105.5 mW), IR drop, routing, gate-level simulation
  (24 of 24), equivalence and the rest pass. ``runs/signoff.csv`` holds its 16 recorded
  figures.

Own checks: floorplan, netlist simulations (8 internal and 116 bus chains, latency,
four-state reset), abutted flat timing, the model checks and every self-test pass.
``check-clock`` fails on the port registers (232 registers within 0.320 ns, at most 0.3;
insertion 2.080 ns, skew 0.429 ns, every memory clock in its window), and ``abut-models``
fails on the single instance's east end at the slow corner (-0.131 ns at ``res_out[21]``,
the output-setup miss above).

Why the route is 1.6 ns worse than its global route
---------------------------------------------------

The worst path is the one of r09c again: cells on long nets at 1.0 to 1.4 ns of slew. At
the global route the same nets had half their extracted capacitance
(``bus_if.stored[3]/Q`` 0.111 against 0.226 pF, ``place29524`` 0.131 against 0.217 pF),
so the 1.0 ns slew limit did not reach them. Their routed lengths equal the global
router's (``report_wire_length``, 1,037 against 1,006 um for ``bus_if.res_west[14]``,
nearly all on Metal5), so the router made no detour: the estimate's capacitance per
micron was wrong. A fit of every routed net over 50 um to its extracted capacitance
(``scripts/fit_layer_rc.py``, 19,670 nets, median error 12%) gives:

==========  =====================  =====================
Layer       platform (fF/um)       fitted to r11 (fF/um)
==========  =====================  =====================
Metal2      0.169                  0.161
Metal3      0.183                  0.163
Metal4      0.166                  0.177
Metal5      0.086                  0.159
==========  =====================  =====================

The flow now uses the fitted figures (commit 1f0040a). Timed again from r11's guides with
them, its global route reads -1.719 ns (TNS -993 ns) against -2.855 ns (-1,492 ns)
extracted: closer, but the nets in the crowded centre band still carry 25 to 35% more
than the fit. Sampled over every tenth net, the short nets (under 5 fF at the global
route) come out at half their estimate, and 99 of 766 nets over 30 fF at 1.5 times or
more.

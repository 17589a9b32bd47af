Runs r17 to r22: a third ECO round on r15C, changed nets only or the whole design
=================================================================================

Each run starts from r15C's routed database (``5_4_eco2.odb``, setup -0.109 ns, the
layout of release 1.2) and runs ``flow/eco2.tcl`` as round 3 (``ANCD_ECO_ROUND=3``) in a
clean clone of f62b7cd (r17 to r19) or 6833559 (r21, r22), whose flow files are the same,
with a working copy of the script. The script of the commit that adds this record
differs from r18's, r19's and r22's copies in comments, messages, a lookup that no longer
warns on unconnected memory outputs and, for r18 and r19, the rebuffer switch, which was
off; r17's copy also lacked the moved buffer and the name lookup (below). The settings
ran from the environment: ``ANCD_ECO_MARGIN=0.3``, ``ANCD_ECO_PASSES=3``,
``ANCD_ECO_SEQUENCE=sizeup,swap`` and ``ANCD_ECO_ROUTE`` as the table gives. They aimed at two things that r16's sign-off left open:
the route noise that takes each round 0.17 to 0.24 ns below its sized figure, and the
memory output ``scheduler.coef_memory.macro/A_DOUT[34]`` at 71.93 fF against 64 fF.
Figures are the flow's own extraction with sign-off's rules; no GDS or sign-off run was
made on any of them.

The memory output
-----------------

r16 showed the load on ``A_DOUT[34]`` to be the wire: its one buffer ``wire36653`` sits
220 um east of the pin, and the buffer's size made no difference (r15E). The round now
moves each buffer of an over-limit memory output that lies more than 20 um from its pin
to the pin, just outside the memory's edge, and legalizes it with the new cells::

    Memory output scheduler.coef_memory.macro/A_DOUT[34] over its limit: wire36653 moved 243.4 um to the pin
    max displacement           36.1 u

On r18 the routed design then has no capacitance miss (r15C: 0.07 pF on that pin).

Routing only the changed nets
-----------------------------

On r15B the first route of a round that keeps the other wires left 470 drivers partly
open, nearly all clock nets that the round had not touched, and the script stopped
because its own count of the nets to clear (397) disagreed with the report's. With
``ANCD_ECO_ROUTE=changed`` the round routes the nets of new, resized and moved cells,
then extracts the written database in a session of its own and routes again the nets
whose drivers reach only some of their loads, at most three times.

- r17 (6 threads, the memory buffer taken one size down as before) routed 889 nets in
  27.8 min and an antenna round of 61 nets in 16.8 min, both with 0 violations. The
  extraction found 483 partly open drivers, every one a clock buffer of the tree
  (``clkbuf_*`` and the planned trunk's ``clock_*`` cells), and the
  script stopped on ``clkbuf_0_identifier.lanes\[0\].lane.gate.gclk/X``, a name whose
  escaped brackets the timer's lookup did not match. The lookup now goes through the
  database with and without the escapes.
- r18 (6 threads, buffer moved to the pin) found the same 483 drivers, removed the wires
  of their 483 nets and routed them in 16.8 min with 0 violations, after which no driver
  was open. The whole round took 75 min.

Rerouting the clock nets moves the clock arrivals, so the signal wires kept their
parasitics but the paths did not keep their slack:

====  =======  =====================================  ==========  ==========  =========  ======
Run   Threads  Variant                                Sized (ns)  Final (ns)  TNS (ns)   Hold
====  =======  =====================================  ==========  ==========  =========  ======
r15C  7        round 2 (input of every run)           +0.068      -0.109      -0.3       +0.092
r17   6        changed nets, buffer one size down     +0.014      stopped     --         --
r18   6        changed nets, buffer moved             +0.014      -0.189      -2.1       +0.073
r19   4        full route, buffer moved               +0.014      -0.237      -2.7       +0.100
r21   8        full route, ``unbuffer`` move          --          stopped     --         --
r22   8        full route, rebuffers taken out        +0.012      -0.226      -3.2       +0.102
====  =======  =====================================  ==========  ==========  =========  ======

Both sized with a 0.3 ns margin in three passes of ``sizeup`` and ``swap`` (141 cells
resized, pins swapped on 201), and mended hold with 3 delay cells. r18's worst ends are
``band_stats.divider.remainder[35]`` (-0.19), ``identifier.lanes[2].lane.tap_sum[21]``
(-0.14), ``remainder[33]`` and ``identifier.reciprocal.q[7]`` (-0.13). Its clock check
passes every item: insertion 2.138 ns, skew 0.466 ns, port registers within 0.165 ns.

Routing the whole design
------------------------

- r19 is r18 with the full route of round 2 (4 threads). The route of 92,561 nets took
  97 min and two antenna rounds 49 min, 158 min in all. It ended at -0.237 ns, with the
  divider's remainder bits 33 to 36 and ``tap_sum[21]`` the five worst ends (-0.24 to
  -0.17 ns), and no capacitance miss.
- r21 added the resizer's ``unbuffer`` move to the sizing, to take out the two
  placement rebuffers on ``remainder[35]``'s path. The resizer stopped at once::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_107519_/Y' and net 'identifier.acc_en' at grid (910800, 1155600): found route to 1 pins, expected 2

- r22 took those buffers out before the sizing instead, as the round takes out delay
  cells, with ``ANCD_ECO_UNBUFFER=1``: every ``rebuffer`` cell whose output lies on a
  failing setup path (8 on r15C, among them ``rebuffer35579`` and ``rebuffer34238``).
  The estimate then read -0.556 ns, and sizing (111 cells) brought the extraction back to
  +0.012 ns. The route (50 min) and two antenna rounds (25 min) ended at -0.226 ns, TNS
  -3.2 ns, with ``identifier.lanes[2].lane.tap_sum[22]`` and the remainder bits 32 to 36
  the worst ends (-0.23 to -0.21 ns), and no capacitance miss.

Every routed run here ended 0.20 to 0.25 ns below its sized figure, as the rounds of
r15 did, and none reached r15C's -0.109 ns. The chain to the GDS therefore stays on
round 2, release 1.2 keeps r16, and ``make eco3`` stays out of the chain.

``r19_route.png`` is r19's routed database (``5_5_eco3.odb``), the latest routed run,
drawn by OpenROAD's ``save_image`` over the whole die. The README's picture stays that
of release 1.2.

Not found: why the first route of a round breaks clock nets that it does not route and
the second does not. 1,659 nets carry the tree's non-default rule, and 483 of them broke
on both r17 and r18.

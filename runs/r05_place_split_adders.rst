Run r05: placement with split adders, and the placement density
===============================================================

Commit 92e8a00 (wide adds split into 24-bit halves) was synthesized and placed by
``make place`` at 8 threads. The die is 2,358.72 x 1,474.20 um, the starting utilization
53.04%, and the floorplan check passed every item, with region densities of 50.0% and
48.6% in the lane channels and 52.4% and 53.6% in the west and east halves of the
centre band.

Timing got worse, not better::

    func slow setup WNS -3.331 ns, TNS -341.2 ns
      -3.331     5 evaluator.operand_sin -> evaluator.partial_b_low
      -2.179    18 band_stats.spec_memory.rdata -> band_stats.difference
      -1.744    17 bus_if.beat_s0 -> band_stats.pair_fi
      -1.208    19 config_regs.sweep -> identifier.sample_u

The worst path has 19 stages but 0.6 to 0.9 ns a gate, so its delay is in the wires.
Several failing groups are paths that the RTL change did not touch. The flip-flops of the
evaluator lie between x = 426 and 2,065 um (10th to 90th percentile), across most of the
die: with a target density of 0.55, equal to the utilization, the placer spreads every
unit over the whole core.

Trials from the same floorplan and grid, changing only the placement target density:

=========================  =========  ========  ===========================================
Target density             WNS (ns)   TNS (ns)  Region densities (check bound 60%)
=========================  =========  ========  ===========================================
0.55 (committed)           -3.331     -341.2    all below 60%
0.62                       -0.666     -19.7     centre band east 60.3%, fails
0.70                       -0.412     -12.2     centre band east 66.3%, fails
=========================  =========  ========  ===========================================

At 0.70 the worst path is a band-statistics partial product (32 stages, -0.412 ns), and
every other group is within -0.27 ns, so the split adders do their part once the units
stay compact. The cost is the crowding of the east half of the centre band that review
finding DR-5 warned of, because nothing holds the evaluator to the west half.

A fence for the evaluator in the west half of the centre band (an exclusive region with
the evaluator's cells) failed twice: with timing-driven placement, repair stopped with
``[CRITICAL RSZ-2008] buffering pin ...: wire step options empty``; without it, detailed
placement failed on one repair buffer that belongs to no group (``DPL-0036``, instance
``wire4450``). The fence needs the repair buffers of the evaluator's nets added to its
group before legalization.

The committed flow keeps the density at 0.55, so that the floorplan check holds. Next:
the evaluator fence with its buffers, then a target density near 0.70, then the
band-statistics and evaluator partial products, which are the worst paths left.

The layout picture ``r05_place.png`` is the committed run.

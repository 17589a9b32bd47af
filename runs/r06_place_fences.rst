Run r06: fences for the centre band, and setup repair after placement
=====================================================================

Run r05 left the placement density at 0.55, where the placer spread each unit over the
whole core, and a fence for the evaluator that did not legalize. This run places the
same netlist (RTL of commit 92e8a00) with two fences in the centre band and a target
density of 0.65, then repairs setup before the clock tree (``make repair-place``).

Fence trials
------------

The trials started from the r05 floorplan and grid at a target density of 0.65.

==========================================  ===============================================
Fence                                       Result
==========================================  ===============================================
inclusive, evaluator registers only         ``[CRITICAL RSZ-2008] buffering pin _214104_/Y:
                                            wire step options empty`` in timing-driven
                                            placement
exclusive, evaluator registers and the      placed, WNS -0.897 ns, east half of the band
logic in front of them, lifted before       64.1% placed
repair
==========================================  ===============================================

In the flat netlist only registers keep their unit's name, so a fence of names holds the
registers alone and the exclusive region then keeps their logic out. The committed fence
takes each unit's registers and walks back from their inputs through every cell that is
not a register, so that the logic in front of them joins the group. The fences guide
global placement only. They are lifted before ``repair_design``, so that legalization
never meets a repair buffer outside a group (the DPL-0036 of r05).

A first committed version fenced the evaluator alone (16,088 cells). It placed with
WNS -0.641 ns, and ``repair_timing`` at placement closed setup (+0.001 ns, 77 buffers,
0.1% of area). Its global route, after the clock tree, read -5.68 ns: the band statistics
and scheduler logic sat on both sides of SPEC and COEF, and 313 nets with pins north and
south of those memories had to route round them. One of them::

    band_stats.smooth_out[15]/Q   cap 0.243 pF  slew 1.537 ns
    _192908_/Y  (sg13g2_nand2_1)  cap 0.180 pF  slew 1.843 ns
    _193476_/Y  (sg13g2_a21oi_1)  cap 0.191 pF  slew 2.520 ns

The committed flow therefore fences the band statistics and the scheduler (19,507
cells) into the east half as well, 1,119 x 477 um between the inner macro rows.

Committed run
-------------

``make final NUM_CORES=8``, placement stages:

=====================================  ==========  ==========
Figure                                 placement   after repair
=====================================  ==========  ==========
setup WNS, func, slow (ns)             -0.637      0.000
setup TNS (ns)                         -148.7      0.0
buffers and resizes                    --          85, 169
=====================================  ==========  ==========

The worst groups before repair were the scheduler factor update (38 stages), the
evaluator's low partial product (34 stages) and the result queue's write enables
(16 stages, ``bus_if.stored -> bus_if.store``). Before repair the worst slack misses
the trial target of -0.34 ns. Repair at placement met every endpoint for 0.1% of area.

The floorplan check now scales the placed cell area to the synthesized one (0.830 for
this run), because the 60% bound holds at synthesis::

    PASS density north lane channel: 40.1% at synthesis, 48.4% placed, of 449379 um2
    PASS density south lane channel: 44.6% at synthesis, 53.7% placed, of 456010 um2
    PASS density centre band west: 38.1% at synthesis, 45.9% placed, of 556779 um2
    PASS density centre band east: 49.0% at synthesis, 59.1% placed, of 556779 um2

Nets with pins on both sides of a memory, more than 50 um inside its ends, fell from 343
to 221: 37 at SPEC (196 before), 115 at COEF, 57 at HIST_FF and 12 at HIST_SPK. Below COEF
sit lane 3 and the identifier's error buffer (``identifier.buffer_e``), whose nets reach
the band above it. They were not fenced in this run.

``r06_place.png`` is the placed design with the metal hidden, the evaluator's fence in
the west half of the band and the statistics fence in the east half.
``r06_place_congestion.png`` is the estimated routing congestion (RUDY) of the same
placement, hottest on the spine where the lane channels meet the centre band.

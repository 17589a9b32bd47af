Runs r15A to r15E: further ECO rounds on r14's routed database
==============================================================

Each run starts from r14's ``5_3_eco.odb`` (the first ECO round of commit 3055eb3 on the
layout of d2edc3b) and runs ``flow/eco2.tcl`` on it, in a clean clone of ba37b03 with the
script copied in. The committed script (commit 275277f and the one after it) differs
from the copies that ran as follows: r15A had a switch for the full route and an
open-driver pass after it that found none; r15C's copy lacked the memory-output rule,
which does nothing on r14's database (no memory output over its limit), and named the
round's cells ``eco2_`` as the committed round 2 does; r15E's copy differs in comments
only. No sign-off run was made on any of them, and the views, ``runs/signoff.csv`` and
release 1.1 stay on r14. Figures are the flow's own extraction with sign-off's rules at
the slow and fast corners (func mode).

What the round does
-------------------

- Extracts the input in a session of its own (extraction drops the router's patches).
- Takes out each delay cell whose output lies on a failing setup path: on r14 only
  ``hold36856`` (0.68 ns at ``identifier.position[8]/Q``, -0.508 ns); setup then read
  -0.216 ns.
- Gives each port register more than 0.25 ns ahead of the latest one a clock buffer
  (``sg13g2_buf_1``) of its own: on r14 only ``bus_if.smp_west[57]`` (1.646 ns, on
  ``clknet_3_1_0_clock_centre_east_tap_net``). A first try that moved such registers to
  the nearest leaf with room picked leaves 240 to 580 um away, and was stopped.
  ``insert_buffer`` stopped the session with signal 8 in ``dpl::Opendp::pointOffMacro``,
  so the cells are made in the database and legalized with the rest.
- Takes a buffer on a memory output over its capacitance limit one size down, and holds
  the memory outputs' buffers from the sizing.
- Sizes for setup in one pass (``sizeup``), mends hold at register and memory inputs
  whose setup slack is at least 1.0 ns (``sg13g2_dlygate4sd3_1``), legalizes the new and
  resized cells, and routes every net again with antenna rounds.

Results
-------

====  =======  ====================================  ===========  ==========  ============  ========
Run   Threads  Variant                               Sized, old   Final       Final TNS     Hold
                                                     wires (ns)   setup (ns)  (ns)          (ns)
====  =======  ====================================  ===========  ==========  ============  ========
r14   8        first round (input of every run)      -0.042       -0.508      -9.7          +0.085
r15A  8        round 2, margin 0.15                  +0.025       -0.210      -0.5          +0.089
r15B  7        round 2, only changed nets routed     +0.025       stopped     --            --
r15C  7        round 2, margin 0.3                   +0.068       -0.109      -0.3          +0.092
r15D  8        round 2, sizing on global routes      (-0.584)     -0.171      -1.1          +0.085
r15E  7        round 3 on r15C, margin 0.3           +0.007       -0.163      -0.2          +0.100
====  =======  ====================================  ===========  ==========  ============  ========

- r15B routed the 255 changed nets in 17.9 min with no violation, but the extraction
  found 470 drivers partly unconnected, nearly all clock nets that the round had not
  touched (as on r09e), and the script stopped on its own count of the nets to clear.
  Every round 2 therefore routes the whole design. Runs r17 and r18
  (``r17_eco_round3.rst``) route such nets again and find none open after that.
- r15D sized on the global-route estimate, which read -0.729 ns (TNS -146) where the
  extraction read -0.216 ns; it resized 1,412 cells and still ended at -0.171 ns.
- The extraction after sizing reads the resized cells' nets without wires (the
  incremental global router takes them off), and the full route then moves the rest:
  each round's final figure lay 0.17 to 0.24 ns below its sized figure. The worst
  endpoints move between rounds: r15A ``scheduler.factor[3]`` (-0.210, a 40-stage
  comparison chain) and ``identifier.lanes[2].lane.tap_sum[21]`` (-0.136); r15C
  ``band_stats.divider.remainder[35]`` (-0.109, through ``rebuffer35579`` and
  ``rebuffer34238``), ``tap_sum[21]`` (-0.078), ``scheduler.factor[3]`` (-0.058) and
  ``remainder[34]`` (-0.045), 4 endpoints in all; recovery is met in r15A, r15C and
  r15E.
- r15C and r15E read ``scheduler.coef_memory.macro/A_DOUT[34]`` at 0.07 pF against the
  library's 0.06 pF, after sizing had taken ``wire36653`` from ``sg13g2_buf_4`` to
  ``buf_8``; r15E took it back to ``buf_4`` and routed to 0.07 pF again (slack -0.00 at
  the report's precision). Every run has 6 slew misses against the flow's own 1.0 ns limit
  (``res_out`` registers and their output buffers; the library's limit is 2.507 ns).
- ``scripts/check_clock.tcl`` on r15C passes every item: insertion 2.132 ns, skew
  0.497 ns, port registers 232 within 0.194 ns (1.789 to 1.983 ns), the eight memory
  clocks in their windows.
- Each run: round 2 edits about 10 min, full route 38 to 72 min (72 with 15 threads
  busy), two antenna rounds 22 to 28 min; 0 router violations, 0 antenna nets, no open
  driver in r15A, r15C, r15D and r15E.

``r15c_route.png`` is r15C's routed database (``5_4_eco2.odb``) drawn by OpenROAD's
``save_image`` over the whole die.

``make final`` takes round 2's database (``make eco2``, as r15C). ``make eco3`` is not
in the chain.

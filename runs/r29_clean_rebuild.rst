r29: the whole layout rebuilt from a clean checkout
====================================================

Run r29 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
4cedade with an empty build folder, so that every stage from synthesis to the GDS comes
from committed scripts. Release 1.4 (r28) stood on stored databases of r14, r15C and
r26 that no committed script reproduced (``r28_release.rst``).

How the run went
----------------

- Synthesis to detailed route ran in one go. The clock tree stage gave the figures of
  the two trial runs of ``r28_release.rst`` (setup -0.330 ns, hold TNS -48.90 ns at the
  fast corner, after repair).
- The first ECO round's process was ended in its full route, when the build machine
  stopped every job that was running, and the round ran again from its input
  (``5_2_route.odb``) with the same command; its sizing,
  its route's violation counts (35,041 after the first iteration) and its figures
  repeat those of the stopped run line for line.
- Round 2 of the patch stopped on the antenna check of its own route::

      Antenna nets over the ratio in the patched layout: 1 (build/flow/5_6_patch2_check.antennas.rpt)
      Error: patch.tcl, 630 the patched layout has 1 antenna nets over the ratio; database kept as build/flow/5_6_patch2_antennas.odb

  The net is ``net23211`` into ``scheduler.mem_addr[2]/D`` (``sg13g2_sdfrbpq_1``), a
  signal net that the patch routed again because its low wires crossed a changed cell:
  cumulative ratio 209.95 on Metal3 and 213.56 on Metal4 against 200. The patch route
  had no antenna repair (an open item since r25). Commit 093598e gives the stage up to
  three antenna passes, each in a session of its own: a ``sg13g2_antennanp`` at each
  gate pin that the antenna report names over the ratio, legalized with every other
  cell locked, its net routed with the rest held, and the check run again. The clone
  was brought to 093598e and ``make signoff`` went on from round 2 of the patch. Round
  1 of the patch (``5_5_patch.odb``, 0 antenna nets) was not run again: its input and
  its behaviour are unchanged by 093598e, which acts only where the check finds antenna
  nets, so its database was marked up to date (``make -t``). One antenna pass put one
  diode beside the register's D pin (5.5 um away after legalization), routed its net,
  and left 0 antenna nets.

Figures by stage (the flow's, slow corner setup and fast corner hold, extracted from
the routed wires from the ECO input on):

=====================  ==========  ============  ========  ==========================
Stage                  Setup (ns)  TNS (ns)      Hold      r14 / r15C / r26 / r28
=====================  ==========  ============  ========  ==========================
clock tree, repaired   -0.330      -4.2          (-0.302)  -0.330 (r14)
global route, repair   -0.891      -183.6        0.009     -0.833 (r14)
detailed route         -1.030      -63.2         -0.022    -0.877 (r14)
ECO round 1, routed    -0.761      -23.3         0.097     -0.508 (r14)
ECO round 2, routed    -0.161      -0.3          0.098     -0.109 (r15C)
patch round 1          -0.161      -0.2          0.098     -0.078 (r26)
patch round 2          +0.008      0.0           0.077     +0.024 (r28)
=====================  ==========  ============  ========  ==========================

- ECO round 1 added 167 cells (94 ``dlygate4sd3_1`` for hold, 50 antenna diodes, 23
  buffers); its route ended with 0 violations after two antenna rounds.
- ECO round 2 resized 163 cells for setup (margin 0.3 ns) and added 52 (45 antenna
  diodes, 6 delay cells, 1 buffer).
- Patch round 1 resized 7 cells and moved the buffer of
  ``scheduler.coef_memory.macro/A_DOUT[34]`` 243.4 um to the pin; setup stayed at
  -0.161 ns (``identifier.lanes[2].lane.tap_sum[21]``).
- Patch round 2 gave four registers a later clock (``tap_sum[21]`` through
  ``dlygate4sd1_1``, end -0.161 -> +0.025 ns; ``tap_sum[22]``,
  ``divider.remainder[35]`` and ``remainder[34]`` through ``buf_1``) and left
  ``scheduler.factor[2]`` as it was (its own output would have failed), and put the 64
  diodes at the TAP memories' address inputs.

Repeatability
-------------

A second clone (commit 8babc43, whose flow files equal 4cedade's) built the same
stages at the same thread counts in its own build folder. Floorplan, grid, placement,
placement repair, clock tree and hold repair gave databases equal byte for byte;
global route gave the same guides and log (its database differs in 8 bytes of one
5 KB record); detailed route and ECO round 1 gave databases equal byte for byte (ECO
round 1: 192,976,632 bytes).

The same held for round 2 of the ECO (``5_4_eco2.odb``, 194,506,196 bytes, equal byte
for byte). The second clone was then brought to 93c96b2, the release commit, and
``make NUM_CORES=8 views`` ran the patch rounds, ``make final`` and the views there:
round 1 of the patch (``5_5_patch.odb``), round 2 before its antenna pass
(``5_6_patch2_antennas.odb``) and after it (``5_6_patch2.odb``), ``6_final.odb``, the
netlist, the DEF, the three Liberty models, the LEF, the SDC files and the pin table
equal r29's byte for byte; the GDS and the SPEF files differ only in their time stamps
(the GDS's 397 library and structure dates, the SPEF's ``*DATE`` line). The committed
views of 58020ca equal the ones this clone built. The second clone's stages ran beside
r29's at a lower priority; their times differ (ECO round 1's route 39.3 against 46.4
min), their results do not.

Sign-off
--------

``make signoff`` in r29's clone ran ``signoff run signoff/ancd.toml -D layout=build/flow
--record`` and then the project's checks::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 119 s
    PASS  drc          3 of 3 items passed, 2331 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ancd (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, record

``rebuilt`` failed on the three timing views only, since the clone still held r28's
(``views/ancd_slow.lib``: 797 entries differ, e.g. ``rst_n`` recovery -0.81742 against
-0.85410 ns); the LEF was equal. Every check of the project that ``make signoff`` lists
passed, and each self-test rejected its bad input. Figures:

- setup 0.007775 ns (``scheduler.factor[1]`` to ``factor[2]``, slow corner), hold
  0.077358 ns (``identifier.cfg_addr[7]`` to lane 1's TAP memory ``A_ADDR[7]``, fast
  corner), recovery 0.229 ns, output setup 1.080 ns;
- no slew, capacitance or fanout miss (closest ``band_stats.spec_memory.macro/A_DOUT[42]``
  63.95 fF against 64 fF at the slow corner); 0 antenna nets, 0 router violations;
  LVS 12 of 12; DRC 3 of 3 with the kit's extra rules;
- 104.2 mW on the workload run at the typical corner; static drop 0.19% on VDD
  (2.31 mV), 0.17% on VSS (2.05 mV); cell area 1,367,914 um2;
- clock: insertion 2.133 ns, skew 0.484 ns, port registers within 0.191 ns, memory
  clocks 0.099 to 0.180 ns ahead of their read registers;
- scan shift through the 8 chains of 1,046 registers and the 116 bus chains, latency 3
  in func, capture and shift, no unknown bus output after a four-state reset;
- abutted, flat: joint setup 3.105 ns (slow), hold 0.272 ns (fast); on the models
  3.269 ns and 0.339 ns; models against the routed netlist within 1.3 ps.

Views and ``runs/signoff.csv`` from r29 were committed (58020ca). In a fresh clone of
58020ca with ``build`` pointing to r29's build folder,
``signoff run signoff/ancd.toml --release`` gave::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ancd: 31 passed; not applicable: lock, frozen, levels

The kit's antenna deck made stricter (``signoff help closing``), run once on r29's GDS
with KLayout, finds 3 gates over the ratio of 200, all standard-cell inputs from Metal4
up: ``_087176_`` (``sg13g2_o21ai_1``) 200.7, ``output31590`` 200.6 and ``place31042``
200.5, all within 220; none is behind a memory pin (r28: 3, up to 203.6 at lane 2's
``B_ADDR[4]``).

What this run does not show
---------------------------

- No single ``make signoff`` of the release commit ran from an empty folder to its
  verdict. r29 is 4cedade's flow up to round 1 of the patch and 093598e's from round 2
  of the patch, and its first ECO round ran twice; the second clone built synthesis to
  ECO round 2 at 8babc43 (flow files equal to 4cedade's) and the rest at 93c96b2, and
  was then judged by ``make NUM_CORES=8 signoff`` at bcf45c0: ``SIGNOFF PASS ancd: 31
  passed; not applicable: lock, frozen, levels`` (record 18 of 18, rebuilt 4 of 4, DRC
  3 of 3 with the kit's extra rules, 2,723 s); the project's own checks that follow in
  that target had not finished when this was written. Both clones gave the same layout
  and views.
- Setup margin is 0.008 ns; r28 on its stored databases had 0.024 ns. The flow's
  figures lay within 1 ps of sign-off's at both corners (setup +0.008 against
  0.007775 ns, hold 0.077 against 0.077358 ns).

Design review
=============

Before design work the plan was given, with the requirements and nothing else, to three
reviewers who had no part in it. One worked concrete cases through ordinary operation,
one through limits, errors and mode changes, and one through the budgets, and each
reported only faults that a failing case shows. Findings R2-1 to R2-5 come from a second
review, S-1 from the first synthesis, P-1 and P-2 from the first layout runs, and V-1 to
V-3 from the netlist simulations and the mutants. EC-1 to EC-5 come from a review of the
plan for release 1.6, the functional ECO of release 1.5, made in the same way against the
requirements, the plan, the specification, this table, the memory wrappers, the bus
interface, the sign-off configuration and the scan stitching. The plan was changed for
each of them. Every fix below is in the specification.

Rows V-1, V-2 and EC-1 to EC-5 record release 1.6, commit 3d771cc. Its patches, stage and
sign-off configuration have since been folded into the sources, so where a row names a
check or target of that commit, it also gives the name that the check has now.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 33 14

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - In mode ``shift``, with every flop on the location-stitched chains, a beat driven
       on ``smp_in`` leaves ``smp_out`` as chain data, so the bus latency differs between
       modes.
     - serious
     - The 348 bus stages stay off the internal chains and form 116 three-flop chains
       from west pin to east pin, with the slot fill forced off while ``scan_en`` is 1.
     - ``modes``, ``tests/netlist`` (scan shift through the 8 internal and 116 bus
       chains, latency in ``func``, capture and ``shift`` on the netlist)
   * - DR-2
     - An instance is reset while a configuration write for a tag further east passes
       through it. Clearing its east stage hands on a beat with valid 1 and zeroed data,
       and the owner writes a wrong coefficient pair.
     - serious
     - The bus stages take no reset. The fill is switched off synchronously during
       reset, the memory sweep and shift, and the minimum reset covers the synchronizer
       and the bus stages.
     - ``reset``
   * - DR-3
     - After reset the factor stays at 0. The host writes sets A and B, no set is ever
       sent, and the evaluator scores set A as if it were running.
     - serious
     - A set is sent when the factor changes, on a commit and on a send command, and K
       is formed from the set last sent in full.
     - ``coefset``
   * - DR-4
     - An upstream sends 64 bands as 128 back-to-back beats, one pair every two cycles
       against eight SPEC accesses a pair. An imaginary beat whose real beat was lost is
       paired with a stale real part.
     - serious
     - An imaginary beat is taken only when its band matches the held real beat. Pairs
       must be 16 cycles apart, one early pair waits in a buffer, and further pairs are
       dropped and counted. One configuration read may be outstanding, and further reads
       are dropped and counted.
     - ``bands``, ``config``
   * - DR-5
     - Band statistics, scheduler and evaluator (about 12,500 cells), with the SPEC and
       COEF read registers and hold cells, fill the east half of the centre band to about
       86% at synthesis, while the west half holds little more than port registers.
     - serious
     - The bus interface, configuration, result queue and evaluator are in the west half,
       and region heights are derived after halos so that every region stays below 60%.
       Global placement fences the evaluator into the west half and the band statistics
       and scheduler into the east half.
     - floorplan check in CI, congestion map in ``runs/r06_place_fences.rst``
   * - DR-6
     - A read path with 5.6 ns of derated clock-to-output keeps about 0.6 ns after setup,
       all of which a memory clock 0.6 ns later than its read registers uses up.
     - minor
     - Every memory clock pin arrives 0 to 0.3 ns before the read registers of its
       memory. The clock tree stage moves each memory clock pin up the tree, ahead of
       its earliest read register.
     - ``scripts/check_clock.tcl``
   * - DR-7
     - The data inputs need as much hold as the masks, 1.03 to 1.05 ns at the slow corner,
       and 500 to 860 driven input pins need 1,000 to 1,700 delay cells that the plan did
       not count.
     - minor
     - The hold cells are counted in the region densities, and data and mask bits that
       never change are tied.
     - first routed run's record in ``runs/``
   * - DR-8
     - A release left the diverged taps in place, so the freeze condition still held and
       the guard froze again within its count.
     - minor
     - A release clears the taps, the guard's smoothed powers, its counter and the frozen
       flag.
     - ``guard``
   * - DR-9
     - A coefficient pair write carries 48 bits, but a configuration read returns 32, so
       the written pair cannot be read back.
     - minor
     - Every value wider than 32 bits has one read address for each part.
     - ``config``
   * - DR-10
     - B - A rounded to 18 bits loses 7 bits, so at full factor the set misses B by up to
       64 LSB, and a signed 18-bit factor cannot hold 1.0.
     - minor
     - The factor runs from 0 to 65536, and at its ends the set is A or B itself.
     - ``coefset``
   * - DR-11
     - With three lanes, forming K after the S accumulation ends near cycle 788, inside
       the next filter pass.
     - minor
     - K is formed in the idle cycles before the taps of its band arrive, and the
       identifier waits for ``k_ready``.
     - ``workload``
   * - DR-12
     - A third lane would serve TAP1 and TAP3 across the centre band with no floorplan
       for it, and the row stack was 4.5 um taller than the derived core.
     - minor
     - Three lanes, if the first synthesis selects them, are specified and reviewed
       before their RTL. The row heights are derived after halos and close at the die
       height.
     - floorplan check in CI
   * - R2-1
     - A release that clears the running-sum window power but keeps the histories makes
       every later sample subtract the square of a value never added. P falls below the
       true sum and can go negative, and every later step is too large.
     - serious
     - A release keeps the window power and both histories and clears only the taps and
       the guard's state.
     - ``guard``
   * - R2-2
     - With the real part of L below -1 the loop is past the critical point, yet
       \|1 + L\| can be large (L = -3 gives +6 dB), so the margin reads safe while the
       loop howls.
     - serious
     - Where Re L <= -1 the margin is forced to its most negative value, -32768.
     - ``margin``
   * - R2-3
     - After reset or a release the taps are still converging, and before a freeze they
       are diverging, yet fit and margin taken from them can move the scheduler to the
       strong set.
     - serious
     - A report is valid only when its whole sweep had an unfrozen model and an expired
       SETTLE count. Results turn invalid when the model freezes, and while they are
       invalid the scheduler targets SAFE_TARGET.
     - ``margin``
   * - R2-4
     - The host loads a new set pair by pair. A factor change in between sends a set
       that mixes old and new coefficients, and the receiver applies a filter that was
       never designed.
     - serious
     - The loaded set is sent only on a commit. While a load is pending the factor is
       held, a set being sent is cut short without its status beat, a remembered set is
       cancelled, and the margin sweep is suspended.
     - ``coefset``, ``cut_set``
   * - R2-5
     - At power-up the 12 bus stages of a row of four hold random beats. An eight-cycle
       reset with the source idle flushes only eight of them, so the receiver at the end
       of the row can take a power-up beat as a result.
     - minor
     - The minimum reset is 16 cycles, which flushes the whole row.
     - ``tests/row``
   * - S-1
     - The plan sizes the block at about 32,000 cells. The first synthesis at four
       lanes gives 58,437 logic cells (Yosys) to 71,475 (the flow's synthesis), with the
       evaluator, the band statistics and the identifier each two to three times their
       estimate, so the die grows from about 1,920 x 1,200 um to about 2,365 x 1,478 um.
     - serious
     - The floorplan was derived from the synthesized area up to RTL freeze, so it
       followed the count, and the die is frozen at 2,358.72 x 1,474.20 um since. The
       lane count stays at four, because three lanes would remove only 5.6% of the cells,
       leave 44 idle cycles a sample for the evaluator and bring tap traffic across the
       centre band. The planned size is corrected to about 60,000 logic cells (72,000
       with the flow's synthesis).
     - ``runs/r01_first_synthesis.rst``, floorplan check
   * - P-1
     - With only the evaluator fenced, the placer put band statistics and scheduler
       logic on both sides of SPEC and COEF. 313 nets had pins north and south of those
       memories, routed round them, and the global route read -5.68 ns.
     - serious
     - A second fence keeps the band statistics and the scheduler in the east half of
       the centre band during global placement.
     - ``runs/r06_place_fences.rst``
   * - P-2
     - The stock clock tree balances a memory clock pin like any register, and it
       clocked the memories up to 0.3 ns after some of their read registers, which takes that
       time from the 5.6 ns read path.
     - minor
     - The clock tree stage moves each memory clock pin (DR-6). Where a memory's read
       registers spread over more than 0.3 ns, the rule cannot hold for all of them.
     - ``scripts/check_clock.tcl``, ``runs/r07_clock_tree.rst``
   * - V-1
     - The plan holds the memory enables off while ``scan_en`` is 1. In the netlist of
       release 1.5 they come from registers on the chains (TAP0's write enable from
       ``identifier.tap_wr_en``), so a shift can read and write any memory word.
     - minor
     - Release 1.6 gates every memory's MEN with ``scan_en`` (12 pins, each with a gate
       beside it), so no memory is read or written while ``scan_en`` is 1. In both
       releases a shift is followed by a reset of at least 16 cycles, whose sweep writes
       0 to every memory word.
     - ``tests/netlist`` (every MEN pin 0 in every shift cycle, which must fail on
       release 1.5's final netlist, ``make test-eco-netsim-release`` at commit 3d771cc,
       now ``make test-netsim-ungated`` with one enable ungated), ``modes``
   * - V-2
     - The register that holds ``inst_tag`` is on a chain, so in the first cycle after
       ``scan_en`` falls the slot fill can take an empty slot of another instance in
       the row.
     - minor
     - Release 1.6 takes ``bus_if.own_tag`` off the chains, as the bus stages are, so it
       holds the strap through a shift and the fill takes only slots of its own tag. The
       reset after a shift stays required. In release 1.5 the beats that pass from the
       end of a shift until the reset are undefined.
     - ``modes`` (release 1.6: no slot of another owner filled after a shift, on the RTL
       and both netlists), ``tests/netlist`` (chain lengths from the ECO stage at commit
       3d771cc, now from the placement log, and ``make test-netsim-strap`` with
       ``bus_if.own_tag[0]`` back on a chain)
   * - V-3
     - Mutant 97 holds the test ``log_phase == LOG_IDLE`` in the load of ``log_ok`` at 1
       and changes no output. Band finishes are at least about 588 evaluator cycles
       apart and the log sequence takes about 60, so the phase is already idle at every
       finish step 11, and aborts leave ``log_ok`` alone in both versions.
     - minor
     - The test is redundant for this load and stays, since the RTL is frozen. The load
       itself is needed.
     - the mutant run (survivor 97, argued in the README)
   * - EC-1
     - The ECO leaves TAP2's port-B MEN ungated, and every planned check passes.
       Sign-off's ``equiv`` and ``rtl`` checks hold ``scan_en`` at 0, where the enable
       AND NOT ``scan_en`` equals the enable, the testbench sees only the ports, and the
       reset after a shift clears every memory.
     - serious
     - The netlist shift simulation requires every one of the 12 MEN pins to be 0 in
       every shift cycle, and must fail on release 1.5's final netlist. The
       specification states that ``equiv`` and ``rtl`` prove mode ``func`` only.
     - ``tests/netlist``, patched, on the ECO's netlist (``make eco-netsim`` at commit
       3d771cc, now ``make netsim-final``), on release 1.5's final netlist (``make
       test-eco-netsim-release``, which the main branch no longer has) and on the ECO's
       layout with TAP2's port-B enable ungated (``make test-eco-ungated``, now ``make
       test-netsim-ungated``), runs r30E and r31E (``runs/r30_eco.rst``,
       ``runs/r31_release.rst``)
   * - EC-2
     - The netlist simulations take the chain lengths from the placement log and list
       the registers that are on no chain, so the ECO's database, with two chains one
       register shorter each and two scan cells outside every chain, fails them.
     - serious
     - The ECO stage writes its own chain lengths, which the simulations read, and the
       netlist chain trace in the patched copy counts 351 registers on no chain, among
       them ``bus_if.own_tag``, whose scan enable must be tied low. The floorplan check
       stays a check of release 1.5's placed database, which the ECO does not change
       (``frozen``, placement).
     - ``tests/netlist``, patched in ``build/eco/src`` at commit 3d771cc, on the ECO's
       database (now ``tests/netlist`` itself, whose chain trace counts the 351
       registers off the chains)
   * - EC-3
     - The plan changed ``rtl/`` and the scripts in place, so a clean ``make signoff``
       would synthesize the new RTL through a flow that never closed it, and release
       1.5's database could no longer be rebuilt. Synthesis to global route also ran at
       the ``NUM_CORES`` of the command line, whose default (4) is not the 8 threads
       that built release 1.5.
     - serious
     - ``rtl/``, ``tb/``, ``tests/``, ``scripts/`` and ``flow/`` stay at release 1.5.
       Every RTL, bench and check change of the ECO is a patch in ``eco/`` that make
       applies to a copy in ``build/eco/src``, and ``signoff/ancd_eco.toml`` has the same
       locked limits, a ``[frozen]`` table against release 1.5's final database and its
       own goals and views. Every layout stage is pinned to its thread count.
     - ``make signoff`` from a clean checkout at commit 3d771cc, which rebuilds release
       1.5 and then the ECO, and the ``frozen`` check of ``signoff/ancd_eco.toml``.
       The main branch has the ECO folded into its sources and ``signoff/ancd.toml``
       alone, so each of releases 1.5 and 1.6 is rebuilt from its own commit, 5ae809c or
       3d771cc
   * - EC-4
     - A shift leaves ``identifier.tap_wr_en`` at 1 with chain-data address and data,
       so the first capture or ``func`` edge writes a word before the reset acts. A
       promise that the contents last until the reset cannot hold.
     - serious
     - The promise is that no memory is read or written while ``scan_en`` is 1, checked
       in the shift cycles, not that contents last until the reset, which clears them
       in any case.
     - ``tests/netlist`` (MEN pins in every shift cycle)
   * - EC-5
     - Release 1.5 meets setup by 8 ps and hold by 77 ps. The new gates and ``scan_en``
       branches route among held wires at the pin edges of COEF and the TAP memories,
       and the frozen clock tree rules out the later clocks that closed release 1.5.
     - serious (a risk)
     - The ECO stage repairs in place, sizing first. A cell added to the clock tree
       needs a ``frozen`` exception with its reason.
     - sign-off's setup and hold in both modes on the ECO's database, runs r30E and
       r31E: 39 of 39 items pass, setup unchanged at 0.008 ns, hold 0.082 ns in the flow's figures
       (release 1.5: 0.077 ns). The memory enable paths lost 0.09 to 0.31 ns of setup
       and kept at least 1.366 ns; no repair was needed (``runs/r30_eco.rst``). The
       new paths from ``scan_en`` through the gates, which both sign-off modes hold
       constant, are timed in the flow's mode by ``make eco-check-scan-enable`` at
       commit 3d771cc (now ``make check-scan-enable``), setup 2.019 ns (slow) and hold
       0.531 ns (fast) on r30E and r31E. Its failure test (``make
       test-eco-check-scan-enable``, now ``make test-check-scan-enable``) failed it on
       release 1.5's layout and with ``scan_en`` 6.0 ns late. The test now uses TAP2's
       port-B enable ungated in place of release 1.5's layout

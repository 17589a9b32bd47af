r32: release 1.6 folded into the sources, laid out through placement
=====================================================================

Run r32 is ``make BUILD=build/fold place`` at commit c5131e9's sources (8 threads, an
empty build folder), followed by the flow part of CI on its placed database. It is the
first layout of the sources with release 1.6's changes in the RTL and the flow rather
than in an ECO stage, and the start of release 2.0.

What changed
------------

- The memory wrappers gate every macro enable in use with ``scan_en``, so synthesis now
  makes the 12 gates that release 1.6's ECO placed by hand. On TAP2's port B the gate
  is an ``sg13g2_nor2_2`` whose input ``A`` is a buffered ``scan_en``.
- ``flow/floorplan.tcl`` finds the ``bus_if.own_tag`` registers as the loads of the
  ``inst_tag`` pins and leaves them out of scan replacement with the bus stages and the
  synchronizer's first stage::

      Instance strap registers: {bus_if.own_tag\[0\]$_DFF_P_} {bus_if.own_tag\[1\]$_DFF_P_}
      Registers: 8366 scan, 351 plain

- The placement stage stitched chains of 1,046 registers, the last of 1,044 (release
  1.5: eight of 1,046, with ``own_tag`` in chains 3 and 4).

Checks on the placed database
-----------------------------

========================================  ==================================================
Check                                     Result
========================================  ==================================================
``make check-floorplan``                  passed, 351 unscanned registers, starting
                                          utilization 53.13% (r29: 53.13%), densities
                                          39.4%, 41.0%, 38.6%, 49.1% at synthesis
``make test-check-floorplan``             ``FAIL COEF orientation: R0 (plan MX)``
``signoff run --early``                   ``SIGNOFF PARTIAL``, 4 passed, placement not
                                          applicable
``make netsim``                           chains, scan, latency and reset passed
``make netsim-self-test``                 every check failed on the faulted netlist
``make test-netsim-strap``                chains and scan failed for ``own_tag[0]``
``make test-netsim-ungated``              scan failed for TAP2's ``B_MEN``
========================================  ==================================================

From the shift simulation of the placed netlist::

    scan: MEN of all 12 memory ports low in each of the 1110 shift cycles
    scan: bus_if.own_tag followed inst_tag in each of the 1109 shift cycles after the first, through a change from 1 to 2
    netsim: PASS

With ``own_tag[0]`` swapped for its scan twin and spliced in front of the first register of
chain 0 (``tests/cases/strap_on_chain.tcl``), and chain 0 counted one register longer,
the chain still shifts its pattern and only the strap fails::

    scan: chain 0 passed, pattern at scan_out[0] after 1047 cycles, 64 bits checked
    scan: bus_if.own_tag[0] differs from inst_tag[0] in 560 of 1110 shift cycles
    chains: bus_if.own_tag[0]$_DFF_P_ is on chain 0

The first version of ``tests/cases/ungated_memory.tcl`` moved ``B_MEN`` to the gate's
other input, which on this netlist is the inverted enable, since the gate is a NOR. It
now ties the gate's ``scan_en`` input to the value that the input has in ``func``, so that
``B_MEN`` follows its enable in every mode; the shift simulation then sees it high in
shift cycles.

Placed timing (``make report-place``, slow corner, ideal clocks, before the placement
repair)::

    func slow setup WNS -1.390 ns, TNS -45.2 ns
      -1.390 ns  38 stages  evaluator.operand_cos[10]$_DFF_PN0_/Q -> evaluator.partial_a_high[26]$_DFF_PN0_/D
      -0.514 ns  41 stages  scheduler.factor[0]$_DFFE_PN0P_/Q -> scheduler.factor[12]$_DFFE_PN0P_/D

Not run
-------

The clock tree, routing, views and sign-off of these sources have not run. The faults
that ``signoff/ancd.toml`` adds act on a final database and have not run either.

Run r07: clock tree, memory clocks and hold
===========================================

The clock tree is built by ``flow/cts.tcl`` with the stock builder, clusters of at most 8
sinks (the slow corner's fanout limit) and a ``sg13g2_buf_16`` root. The figures below
are at the slow corner with placement parasitics, so they are estimates of the routed
ones, which ``scripts/check_clock.tcl`` measures.

Trunk buffer spacing
--------------------

The first tree, with buffers 100 um apart, reached the registers late and spread::

    latest 3.034 ns  identifier.lanes[0].lane.memory.rd_data[0]/CLK
    earliest 2.369 ns  evaluator.operand_x_b[8]/CLK
    memory clocks 2.643 to 2.958 ns, clock gates' outputs 1.40 to 1.98 ns

The clock gates and memories hang on the builder's macro tree, and the path from the
north clock pin to a gate in the centre band took 1.06 to 1.98 ns through a buffer every
100 um. The three trees below were built on the same placement, the one with the
evaluator fence alone (r06).

=======================  ===============  ==========  ===================================
Buffer spacing           Insertion (ns)   Skew (ns)   Memory clocks (ns)
=======================  ===============  ==========  ===================================
100 um                   3.034            0.665       2.643 to 2.958
200 um, balanced levels  2.576            0.574       2.267 to 2.472
300 um                   2.302            0.548       2.025 to 2.302, the latest sinks
=======================  ===============  ==========  ===================================

The flow takes 300 um, with ``sg13g2_buf_16`` in the buffer list.

Memory clocks
-------------

With the stock tree the memory clocks were among the latest sinks, while every memory's
output has a clock-to-output of about 5.6 ns and is captured by read registers at its
pins. After the tree the flow moves each memory's clock pin to the tree net whose driver
arrives at least 0.05 ns before the earliest read register, walking up from that
register. In the committed run (``make final``)::

    Memory clock band_stats.spec_memory.macro/A_CLK on clknet_5_28_0_clk_regs,
        driver at 1.971 ns, read registers 2.148 to 2.431 ns
    Memory clock identifier.lanes[0].lane.memory.macro/A_CLK on clknet_5_9_0_clk_regs,
        driver at 1.947 ns, read registers 2.194 to 2.506 ns

The read registers of one memory spread over 0.16 to 0.36 ns, so a memory clock can
arrive 0 to 0.3 ns ahead of every one of them only where the spread is under 0.3 ns.
The move took setup from -1.267 ns to -0.946 ns before repair. The write ports B of the
tap memories have no read registers and are left where the builder put them.

Repair
------

=====================================  ========  =================
Figure (placement parasitics)          tree      after repair
=====================================  ========  =================
setup WNS, func, slow (ns)             -1.267    -0.015
hold WNS, fast (ns)                    -0.452    +0.030
hold buffers                           --        590
insertion, skew (ns)                   --        2.556, 0.564
=====================================  ========  =================

Setup is repaired in ``func``. Hold is repaired in the flow's own mode, where scan_en and
test_mode are free, so that the scan shift paths get their hold buffers in the same pass
(``flow/hold.tcl``, margin 0.03 ns). That mode also times the scan enable into every
register at the functional period, which reads -3.443 ns and is no path in either
sign-off mode.

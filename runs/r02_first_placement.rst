Run r02: first placement of the full design
===========================================

The first RTL (commit e8b523a, before the reciprocal fix) was synthesized by ORFS with the
area script of ABC and placed by the own stages (``make place``) on a die of
2,346.72 x 1,466.64 um at 53% starting utilization. The floorplan check passed every item.
Timing was read at the slow corner in mode ``func`` with placement parasitics, 5% OCV and
0.2 ns uncertainty, before any timing repair.

The report showed::

    func slow setup WNS -1.420 ns, TNS -567.2 ns
      -1.420 ns  54 stages  identifier.lane_sum[11] -> identifier.estimate[17]

Grouped by start and end register, the failing endpoints were spread over every unit::

      -1.420    24 identifier.lane_sum -> identifier.estimate
      -0.992   525 inst_tag -> bus_if.store
      -0.869    32 inst_tag -> bus_if.head_payload
      -0.758    16 band_stats.divider.checking -> band_stats.divider.q
      -0.675   225 identifier.lanes -> identifier.lanes
      -0.613    16 band_stats.scaled -> band_stats.norm_ee
      -0.594    18 identifier.tick -> identifier.guard_diff
      -0.543     4 evaluator.morph_step -> evaluator.morph_high
      -0.535    43 evaluator.product_a -> evaluator.acc_re
      -0.493     1 config_regs.rate -> scheduler.status_phase

Diagnosis: the strap ``inst_tag`` was timed as a bus input 3.7 ns late and fed the fill and
queue logic directly; the identifier summed its four lane accumulators, rounded and
saturated in one cycle and decoded its step counter in front of wide datapath muxes; the
other units placed rounding or saturation behind 48-bit adds.

Fix (commit 726fd8f): the strap is registered in the bus interface, the lane sums are added
in a tree over four cycles, the identifier's datapath runs from strobes registered a cycle
ahead, rounding and morph terms move a stage earlier, and saturations that can never act
are removed. The next placement (r03) gives the figures after the fix.

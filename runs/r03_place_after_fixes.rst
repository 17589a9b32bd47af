Run r03: placement after the first timing fixes
===============================================

Commit 726fd8f, ORFS synthesis with ABC's area script, ``make place`` at 8 threads.

====================================  ==========================
Figure                                Value
====================================  ==========================
die                                   2,364.96 x 1,477.98 um
starting utilization                  52.97% (check: 53%)
placed cells, cell area               87,875, 1,258,363 um2
scan                                  8 chains of about 1,044 registers
region density (north channel, south  47.3%, 49.5%, 53.0%, 55.2%
channel, centre west, centre east)    (bound 60%)
func slow setup WNS, TNS              -1.984 ns, -65.1 ns
failing endpoints                     278
====================================  ==========================

The fixes of r02 removed the strap, control decode and most unit-level groups; TNS fell
from -567.2 ns to -65.1 ns. WNS grew, because the lane sums now arrive at the rounding
step in their own cycle and that step was exposed::

      -1.984    11 identifier.lane_sum -> identifier.rounded
      -0.872     9 identifier.lanes -> identifier.pair_high
      -0.827    18 identifier.mul_product -> identifier.power_work
      -0.626     6 band_stats.product -> band_stats.spec_value
      -0.566     6 evaluator.operand_x_a -> evaluator.partial_a_high
      -0.445     4 identifier.guard_shifted -> identifier.error_next
      -0.411    34 band_stats.divide_num -> band_stats.divider.remainder
      -0.410     5 band_stats.operand_b -> band_stats.partial_high
      -0.399    66 identifier.lanes -> identifier.lanes

The worst path is a 38-bit rounding increment of 58 stages, built as a chain of
NOR-inverter pairs. Every group above the line of -0.3 ns is a wide add or subtract, or an
18 x 9 partial product with a multiplexer in front of it. Run r04 looks for the cause in
synthesis.

The layout picture ``r03_place.png`` is this run.

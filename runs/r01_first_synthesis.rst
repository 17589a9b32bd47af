Run r01: first synthesis of the full design
===========================================

The first full synthesis of ``ancd`` at LANES = 4 (commit e8b523a) was made twice: by
ORFS with the flow's settings (``make synth``, ABC area script) and by a plain Yosys
``synth -flatten`` with ``abc`` on the slow library, both with the eight memories as black
boxes.

============================  ==============  ==============
Count                         ORFS synthesis  Yosys ``synth``
============================  ==============  ==============
logic cells (no buffers,      71,475          58,437
ties or macros)
flip-flops                    8,418           8,418
buffers before removal        77,283          0
standard-cell area (um2)      not split       923,099
============================  ==============  ==============

By unit (Yosys, hierarchy kept, 59,490 cells in all): evaluator with the logarithm
11,187, band statistics with its reciprocal 10,933, identifier 10,649, each lane 3,303,
scheduler 3,786, bus interface 3,404, configuration 2,106.

Lane count
----------

The sizing rule of the plan compares the logic count at LANES = 4 with 32,000 cells. The
count is 58,437 to 71,475, so it exceeds 32,000 by far more than half a lane (about 1,650
cells), and by the letter of the rule three lanes would be nearer. LANES stays at 4 for
this trial netlist, for these reasons:

* One lane is 3,303 cells. Three lanes would still give about 55,000 to 68,000 cells,
  70% or more above the estimate. The excess comes from the evaluator, the band statistics
  and the identifier, each two to three times its estimate, and not from the lane count.
* Three lanes need about 724 of the 768 cycles of a sample period, against 544 measured
  at four lanes (``BUSY_MAX`` in the workload run), and leave no idle window in which the
  evaluator can form K without stalling the filter pass.
* The third lane would serve both tap rows from the spine and cross the centre band that
  carries the bus.

The lane count therefore remains an open item: the three-lane mapping, history access and
floorplan have not been written into the specification or reviewed, and the planned size
(32,000 cells, locked as 64,000 for the size check, which allows 96,000) is corrected by
this count. The synthesized netlist is within the size check's bound.

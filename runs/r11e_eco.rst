Run r11e: the ECO stage with a full route, on r11
=================================================

Run r11e is the ECO stage of commit 98dcb54 (``flow/eco.tcl``) on r11's routed database,
at 8 threads in a folder of its own. It is the first run of the stage since it routes
the whole design again after its repairs (``runs/r09e_eco.rst`` gives why) and checks the
extracted result for open nets. The stage ran in 1 h 35 min: extraction and repair 7 min,
the full route 55 min, two antenna rounds 12 min each, fill, writing and extraction.

=================================================  ==================  ==================
Slow corner, func                                  r11 (input)         r11e
=================================================  ==================  ==================
setup WNS (TNS), extracted                         -2.855 (-1,492) ns  -1.733 (-796) ns
setup after repair, on the ECO's estimate          --                  -0.856 (-33) ns
recovery, extracted                                -1.545 ns           -1.25 ns
hold WNS, fast corner (test pins free)             -0.030 ns           +0.077 ns
slew / capacitance misses, both corners            150 / 12            39 / 2
antenna nets over the ratio                        3                   0
router violations                                  0                   0
drivers partly unconnected                         0                   0
=================================================  ==================  ==================

The stage added 355 cells (141 delay cells for hold, 86 diodes, 128 buffers) and resized
101. Every driver reaches all of its loads: the open-net check after the extraction
passed, where the incremental route of r09e had left 501 nets partly open. The clock
tree was routed again with the rest and was not checked with ``make check-clock`` here.

The repair's estimate was 0.9 ns better than the extraction. The worst path
(``bus_if.stored[3]`` to ``bus_if.store[12][16]``, -1.73 ns) is the one that the
estimate got wrong before the layers' capacitance was fitted: this run's clone predates
commit 1f0040a and estimated the changed nets with the platform's Metal5 figure, half of
the extracted one (``runs/r11_clean_signoff.rst``). r11e was not taken to a GDS or through
sign-off. It is built from the RTL and flat synthesis of commit f423bea, which the
current sources have left.

Specification of ancd
=====================

``ancd`` watches one feedback loop of an ANC processor. It identifies the speaker-to-error
path s and the feedforward-to-error path p with a joint normalized LMS, keeps smoothed
spectra of the feedforward and error microphones for wind detection, evaluates the
identified speaker path against the running feedback filter for fit (occlusion) and
howling margin, and morphs the feedback filter between two coefficient sets at a limited
rate. It runs at 147.456 MHz, 768 cycles per sample of the 192 kHz ANC rate, and is
hardened on IHP SG13G2 as one flat macro that abuts in a row of up to four instances.

The ports, beat formats, configuration space and result kinds are in ``interface.rst``.
The reference model ``model/ancd_model.py`` implements the arithmetic below bit for bit and
decides any case that this page leaves unclear.

Units
-----

============================  =====================  ==============  ======================
Unit                          Module                 Memories        Clock gate
============================  =====================  ==============  ======================
bus interface, result queue   ``ancd_bus_if``        none            never gated
configuration, counters       ``ancd_config``        none            not gated
leakage-path identifier       ``ancd_identifier``    HIST_SPK,       not gated
                                                     HIST_FF
multiply-accumulate lanes     ``ancd_lane`` x 4      TAP0 to TAP3    one for each lane
band statistics               ``ancd_band_stats``    SPEC            own gate
response evaluator            ``ancd_evaluator``     none            own gate
gain scheduler                ``ancd_scheduler``     COEF            own gate
shared arithmetic             ``ancd_reciprocal``    none            in its unit
                              x 2, ``ancd_log``
wrappers                      ``ancd_sram_*``,
                              ``ancd_clock_gate``,
                              ``ancd_reset_sync``
============================  =====================  ==============  ======================

LANES is 4. Lane l owns tap memory l. TAP0 and TAP1 hold the speaker-path taps s_0 to
s_255 and s_256 to s_511, TAP2 and TAP3 the feedforward-path taps p_0 to p_255 and
p_256 to p_511, each at address j = delay mod 256.

Arithmetic
----------

Integers are two's complement. The following helpers define every rounding and limit.

* ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic (floor) shift, for s of 1
  or more, and v for s = 0.
* ``sat_n(v)`` limits v to the signed n-bit range, ``usat_n(v)`` to 0 to 2^n - 1.
* ``r18(x)`` is ``sat_18(rnd(x, 6))`` for a 24-bit x. Every 24-bit sample, tap and
  coefficient is rounded so before it enters a multiplier.
* ``lzc(v)`` is the number of leading zeros of a 48-bit unsigned v.
* ``recip(num, den)`` is 0 if den is 0, and otherwise
  ``min(65535, floor(num x 2^16 / den))``. ``ancd_reciprocal`` computes it by
  non-restoring division, one quotient bit a cycle, for unsigned num and den of up to 48
  bits (36 in the band statistics). Its quotient bits are those of restoring division.
* ``db(x)``, for 48-bit unsigned x above 0, is ten times the decimal logarithm of x in
  units of 1/256 dB, computed as follows by ``ancd_log``. Let z = ``lzc(x)``, e = 47 - z
  and m = ``(x << z) >> 32``, a 16-bit value from 2^15 to 2^16 - 1. For i = 1 to 10, set
  m = ``(m x m) >> 15``, and when m is 2^16 or more, set bit i of the fraction and
  m = ``m >> 1``. With f the 10-bit fraction (bit 1 as its MSB) and
  L = e x 1024 + f, db(x) = ``(L x 49321 + 2^15) >> 16``. Note that 49321 is
  10 log10(2) x 2^14, rounded.
* ``DB26`` is db(2^26) = 20037.
* Accumulators are 48 bits, and ``sat_48`` is applied after every addition into them.

Identifier
~~~~~~~~~~

The window holds the latest 512 values of u and of f. A history word at address a holds
circular positions a in bits [23:0] and a + 256 in bits [55:32]. The write position p
starts at 0 after reset and advances by one, modulo 512, after each sample. For sample n
with inputs u, f and e:

1. The sample replaces the values u_old and f_old at position p, which are 0 until the
   window has filled. The window power becomes
   ``P + r18(u)^2 + r18(f)^2 - r18(u_old)^2 - r18(f_old)^2``. P is therefore always the sum
   of ``r18(x)^2`` over the window, and stays below 2^45.
2. Filter pass. For j = 0 to 255 in order, lane 0 adds ``r18(s_j) x r18(u(n-j))``, lane 1
   ``r18(s_(256+j)) x r18(u(n-256-j))``, lane 2 ``r18(p_j) x r18(f(n-j))`` and lane 3
   ``r18(p_(256+j)) x r18(f(n-256-j))``, each into its own accumulator from 0. The value
   u(n-k) lies at circular position (p - k) mod 512. Then
   ``y = sat_48(sat_48(sat_48(acc0 + acc1) + acc2) + acc3)``,
   ``ehat = sat_24(rnd(y, 11))`` and the residual ``r = sat_24(e - ehat)``.
3. Step. ``D = max(1, sat_48(P + DELTA x 256))``, ``z = lzc(D)`` and
   ``q = recip(2^47, D << z)``. With ``rr = r18(r)``,
   ``a = sat_18(rnd(rr x q, 16))``, ``b = sat_18(rnd(a x MU, 16))`` and
   ``g = sat_18(b << (z - 7))`` when z is 7 or more, else ``sat_18(rnd(b, 7 - z))``.
4. Guard. With ``ee = r18(e)``, ``PR = PR + ((rr^2 - PR) >>> GUARD_SHIFT)`` and
   ``PE = PE + ((ee^2 - PE) >>> GUARD_SHIFT)``, computed at 49 bits with a floor shift and
   kept at 48 bits. The counter becomes counter + 1 (saturating at 65535) when
   ``PR > PE << GUARD_RATIO``, and 0 otherwise. When GUARD_COUNT is not 0 and the counter
   reaches it, the model is frozen. PR, PE and the counter hold while frozen.
5. Update pass. When adaptation is on (``CONTROL[0]``) and the model is not frozen, each
   tap w with its window value x gets ``inc = rnd(g x r18(x), 17)``, limited to
   -CLIP to CLIP, and ``w = sat_24(w + inc)``. The pass runs in the same order as the
   filter pass. When the model is frozen or adaptation is off, the pass still reads every
   tap, for the evaluator, and writes none.

The residual report (kind 6) carries r, the frozen flag after step 4, and whether step 5
wrote the taps.

A release command clears the taps, PR, PE, the counter and the frozen flag, and restarts
the settle count. It keeps the window power and both histories, because P must stay the
sum over the histories. Clearing the taps takes 256 cycles, during which samples wait in
the sample buffer. The other effects of the release are visible from the COMMAND write
on, whether the identifier is idle or busy at the write. From then on, reads of STATUS and
GUARD_STATE and the status beat of a set sent by the same write show the frozen flag,
results valid and the guard counter as 0, until a sample accepted after the release
changes them. The settle count restarts from SETTLE as it stands at the write. A sample
that is in progress at the write still takes its guard step, residual report, update pass
and band validity from the guard state before the release.

The identifier is busy from a sample's acceptance until the last tap write of its update
pass. It starts the filter pass of the next sample only with an empty write pipeline and
once the evaluator has formed K for its band (below). ``BUSY_MAX`` records the longest busy
time. At four lanes a sample whose filter pass starts without waiting for the evaluator is
busy for exactly 544 of the 768 cycles, and a wait for K adds its own length.

Band statistics
~~~~~~~~~~~~~~~

For a pair of band k with feedforward value F and error value E, with ``fr = r18(Re F)``,
``fi = r18(Im F)``, ``er = r18(Re E)`` and ``ei = r18(Im E)``:

* ``xff = fr^2 + fi^2``, ``xee = er^2 + ei^2``, ``xre = fr x er + fi x ei`` and
  ``xim = fi x er - fr x ei``.
* Each smoothed value S (S_ff, S_ee, S_re, S_im at SPEC words 4k to 4k + 3, bits [47:0])
  becomes ``sat_48(S + ((x - S) >>> BETA))``, with the difference taken at 49 bits.
* Coherence. With ``m = max(S_ff, S_ee)``, the coherence is 0 if m is 0. Otherwise
  ``z = lzc(m)``, ``ff = usat_16(rnd(S_ff << z, 32))``, ``ee = usat_16(rnd(S_ee << z, 32))``,
  ``re = sat_17(rnd(S_re << z, 32))``, ``im = sat_17(rnd(S_im << z, 32))``, and
  ``coh = recip(re^2 + im^2, ff x ee)``.
* Wind. With n = WIND_BANDS, a pair of band 0 restarts the sums with its coherence and
  S_ff. A pair of band 1 to 2^n - 1 adds its coherence to the coherence sum and its S_ff to
  the power sum (``sat_48``). A pair of band 2^n - 1 then gives the mean coherence
  ``min(65535, csum >> n)`` (a frame that repeats bands can push the sum past 16 bits) and the wind flag ``mean < WIND_COH_THR`` and
  ``(psum >> 16) > WIND_PWR_THR``, sent as kind 3 and held for the scheduler. Bands above
  2^n - 1 do not touch the sums. With n = 0, band 0 alone gives the decision.

Evaluator
~~~~~~~~~

The evaluator visits one band a sample period, k = 0 to 63 in turn, and calls 64 periods
a sweep. The twiddle table holds ``Q[m] = floor(65536 cos(2 pi m / 256) + 0.5)`` for
m = 0 to 64. For an index i from 0 to 255, with quadrant ``i >> 6`` and m = ``i mod 64``,
``cosT(i)`` is Q[m], -Q[64 - m], -Q[m] and Q[64 - m] in quadrants 0 to 3, and
``sinT(i) = cosT((i - 64) mod 256)``.

* K. Before the filter pass of its band, for j = 0 to 63, with c_j the morphed coefficient
  j (under Scheduler) at the factor set at the previous sample, and
  i = ``(2k + 1) j mod 256``: ``Kre += r18(c_j) x cosT(i)`` and ``Kim -= r18(c_j) x sinT(i)``.
* S. From the taps w(n) that the filter pass reads from TAP0 (d = 0 to 255) and the
  update pass reads from TAP1 (d = 256 to 511), with i = ``(2k + 1) d mod 256``:
  ``Sre += r18(s_d) x cosT(i)`` and ``Sim -= r18(s_d) x sinT(i)``.
* ``Sr = sat_18(rnd(Sre, 20))``, likewise Si, Kr and Ki. ``Lre = Sr Kr - Si Ki`` and
  ``Lim = Sr Ki + Si Kr``, exact, in units of 2^-26.
* Margin. If ``Lre <= -2^26``, the real part of L is -1 or less, the loop response lies on
  or beyond the critical point, and the margin is -32768. Otherwise
  ``xr = sat_18(rnd(Lre + 2^26, 13))``, ``xi = sat_18(rnd(Lim, 13))``,
  ``m2 = xr^2 + xi^2``, and the margin is -32768 if m2 is 0, else
  ``sat_16(db(m2) - DB26)``.
* Fit. ``ms = Sr^2 + Si^2``, and the band's level is -32768 if ms is 0, else
  ``db(ms) - DB26``. The levels of bands 0 to 2^n - 1 (n = FIT_BANDS) are summed, and the
  fit is ``sat_16((sum >>> n) - FIT_REF)``.
* At the end of a sweep the evaluator sends the lowest margin with its band (the lowest
  band on a tie) as kind 1 and the fit as kind 2, and hands both to the scheduler.

A report is valid when, for every band of its sweep, the model was not frozen and the
settle count was 0. The settle count is loaded with SETTLE at the end of the memory sweep
and at a release, and counts down by one at each accepted sample. While ``load pending``
is set, the evaluator neither forms K nor takes taps. The sweep restarts at band 0 once
the committed set has been sent. A band whose sample is in progress when load pending is
set, or when the sweep restarts, is dropped, so a sweep whose last band is in progress then
sends no reports.

Scheduler
~~~~~~~~~

COEF word j holds coefficient j of set A in bits [23:0] and of set B in bits [55:32].
The morph factor a runs from 0 to 65536 (1.0). The morphed coefficient is A_j at a = 0,
B_j at a = 65536, and otherwise
``sat_24(A_j + rnd(a x sat_18(rnd(B_j - A_j, 7)), 9))``.

The scheduler keeps ``results valid``, which a valid report sets and which is cleared at
the end of the memory sweep, at a release and when the model freezes. At each accepted
sample, unless ``load pending`` is set or the scheduler is off (``CONTROL[3]``), it chooses
a target: SAFE_TARGET while results are not valid, 0 when the wind flag is set or the
latest margin is below MARGIN_THR or the latest fit below FIT_THR, and 65536 otherwise.
The factor moves toward the target by at most RATE. A set is sent when the factor
changes, on a commit and on a send command. The factor of a set is taken when its first
coefficient is read. Each set ends with its status beat. A set takes 9 cycles for each
coefficient, about 585 cycles in all, and longer while its holding register waits for the
queue.

Set A is the conservative filter and set B the strong one. The evaluator forms K at the
factor that was set at the previous sample, which is that of the set sent during the
previous sample period, so the margin refers to the filter that is running.

Detailed rules
~~~~~~~~~~~~~~

These rules settle the cases that the unit descriptions above leave open.

* The guard freezes the model when GUARD_COUNT is not 0 and the counter is GUARD_COUNT or
  more.
* A band counts as settling when the settle count is not 0 at its sample's acceptance,
  before that sample's decrement, so SETTLE = N gives exactly N settling samples. The count
  stops at 0. A band counts as frozen when the model is frozen after step 4 of its sample.
* The coherence and the wind sums use the smoothed values after the pair's own update.
  ``S << z`` is exact. S_re and S_im can exceed max(S_ff, S_ee) by a few LSBs, so the
  shifted value needs 50 bits before ``sat_17``.
* An imaginary beat with another band number is dropped and the held real beat stays held.
* The evaluator takes FIT_BANDS and FIT_REF when band 0 of a sweep starts.
* A release does not restart the margin sweep.
* The status beat carries the factor and the flags as they stand when the set's first
  coefficient is read. The status beat of a committed set therefore still shows load
  pending 1.
* A commit always sends a set and restarts the margin sweep at band 0, whether or not a
  load is pending. A send command while a load is pending sends the set from the COEF
  contents at the held factor and leaves the load pending.
* The bits of one COMMAND write act in the order release, set (commit and send together
  give one set), clear.
* FIT_REF, MARGIN_THR and FIT_THR read back as 16 bits, zero-extended.

Reset and memory sweep
----------------------

``rst_n`` may fall and rise at any time. Both edges pass a two-stage synchronizer, which
``test_mode`` bypasses. Its minimum length is 16 cycles with the clock running. That
covers the synchronizer and lets the 12 bus stages of a row of four instances flush with
the source idle, so no receiver sees a power-up beat. While the synchronized reset is
asserted, every register except the bus stages returns to its reset value, and the
instance consumes no beat. The bus stages have no reset, so traffic through a reset
instance passes unchanged.

After the release, a sweep writes 0 to every word of the eight memories in 256 cycles.
The instance consumes no beat and fills no slot until the sweep ends. Beats for the
instance during reset or the sweep are lost, and the first beat consumed is one that is
in the west port register in the cycle after the sweep ends. Counting the first rising
edge with ``rst_n`` high as edge 1, that is the beat sampled into the west port register
at edge 259, after two synchronizer edges and the 256 sweep cycles. Outputs therefore
never depend on power-up memory contents.

Neither synchronizer stage has an asynchronous clear, so the synchronized reset falls just
after a clock edge and never in the middle of a cycle. The registers with an asynchronous
clear are cleared within that cycle, through the reset tree whose release is timed for
recovery. The fill enable, the queue head and the queue pointers take the synchronized
reset as a synchronous clear at the next edge, so the fill never sends a partly cleared
result. Counting as edge 1 the first rising edge at which the synchronizer's first stage
samples ``rst_n`` low, the synchronized reset falls at edge 2 and the fill registers clear
at edge 3. Until then the instance runs on, so the own empty slots sampled into the west
port register at the last rising edge before edge 1, at edge 1 and at edge 2 can still be
filled, each with the complete result at the head of the queue, or at power-up with
undefined contents. From edge 4 on, no slot is filled until the sweep ends.

Internal interfaces
-------------------

Units exchange single-cycle pulses with data. The decoded beat of the instance is
``beat_valid``, ``beat_type[2:0]``, ``beat_s0``, ``beat_s1`` and ``beat_s2`` from
``ancd_bus_if``. ``ancd_config`` decodes configuration beats and drives register values and
command pulses. ``sample_start`` is the identifier's pulse when it accepts a sample.
``tap0_valid``/``tap0_data`` and ``tap1_valid``/``tap1_data`` carry the TAP0 taps of the
filter pass and the TAP1 taps of the update pass, in ascending address, to the evaluator.
``k_ready`` from the evaluator lets the identifier start a filter pass. The evaluator
reads COEF through the scheduler. Every result source has ``*_valid`` and a 32-bit payload
into ``ancd_bus_if``, and the scheduler's set has a ready handshake.

Memories
--------

The eight memories are macros of the IHP SG13G2 PDK, each behind its wrapper
(``ancd_sram_2p_256x32``, ``ancd_sram_1p_256x64`` or ``ancd_sram_1p_64x64``). The wrappers
tie DLY high and every BIST input off, so the BIST ports are unused. They also hold
every macro enable in use at 0 while ``scan_en`` is 1 (Scan and test). A tap memory reads
on port A and writes on port B, so the update pass can read one tap and write back another
in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 20 22

   * - Memory
     - Macro
     - Size (um)
     - Contents
     - Place and orientation
   * - TAP0
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - s_0 to s_255
     - north row, west, R0
   * - TAP1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - s_256 to s_511
     - north row, east, R0
   * - HIST_SPK
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - history of u
     - north inner row, west, MX
   * - SPEC
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - band spectra
     - north inner row, east, R0
   * - HIST_FF
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - history of f
     - south inner row, west, R0
   * - COEF
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - sets A and B
     - south inner row, east, MX
   * - TAP2
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - p_0 to p_255
     - south row, west, MX
   * - TAP3
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - p_256 to p_511
     - south row, east, MX

In R0 the signal pins of these macros lie along the south edge, and MX turns them to the
north. Every memory faces its pins toward the logic that uses it: the tap and history
memories toward their lane channel, SPEC and COEF toward the centre band.

Read data leaves a macro 5.25 to 5.35 ns after its clock at the slow corner, about
5.6 ns with the 5% derate. After the 0.2 ns setup uncertainty, about 1.0 ns of the
6.781 ns period is left, and the setup time of the capturing flop and the wire from the
pin must come out of it. Every read data bit is therefore registered by a flop placed at
its pin, with no logic in between (the read register in each wrapper). Every memory clock
pin must arrive 0 to 0.3 ns before the read registers of its memory, because a late memory
clock takes its lateness out of this margin.

The address, data and mask inputs need 0.85 to 1.05 ns of hold at the slow corner, more
than the clock-to-output of a flop and a short wire provide. Every driver of these pins is
a flop. Data and mask bits that never change are tied in the wrapper or its user (the
unused upper bits of a tap word, for example), and the flow inserts delay cells on the
rest.
About 500 to 860 driven input pins remain, and 1,000 to 1,700 hold cells are expected
along the pin edges of the memories. The region densities under Floorplan allow for them.

Floorplan
---------

The macros cover 715,097 um2. The first estimate put the standard cells at 0.5 mm2 from
the unit estimates (about 30,000 cells). At the starting utilization of 53%, taken as the
cells and macros of the synthesized netlist over the core, and an aspect ratio of 1.6,
that gave a die of 1,920 by 1,200 um. The synthesized cell area then replaced the
estimate, and the die was derived again by the same rule, with the core on the row and
site grid about 20 um inside the die.

At RTL freeze the die was fixed at 2,358.72 by 1,474.20 um (3.477 mm2), with the core
20.16 um (42 sites) inside the west and east edges and 22.68 um (6 rows) inside the north
and south edges: 2,318.40 by 1,428.84 um (3.313 mm2), 4,830 sites by 378 rows. The
floorplan takes this outline as it stands. A netlist whose cells and macros fill between
52.5% and 53.5% of that core meets the starting-utilization target, and one outside that
range needs a synthesis change, not a new outline.

The rows are stacked from north to south as follows, their positions measured from the
south die edge. The rows of the core are cut 10 um round every memory (``cut_rows``), so
no cell lies within 10 um of a memory, and ``make check-floorplan`` checks that none does.
TAP0 and TAP1 lie at the core's north edge and TAP2 and TAP3 on its south edge, at least
22.68 um from the die edges.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Region
     - From, to (um)
     - Height (um)
     - Contents
   * - north margin
     - 1,448.63 to 1,474.20
     - 25.57
     - the core margin of 22.68 um and 2.89 um of core above TAP0 and TAP1
   * - north edge row
     - 1,311.66 to 1,448.63
     - 136.97
     - TAP0, TAP1
   * - north lane channel
     - 1,101.58 to 1,311.66
     - 210.08
     - lanes 0 and 1, read registers and hold cells of TAP0, TAP1 and HIST_SPK
   * - north inner row
     - 982.80 to 1,101.58
     - 118.78
     - HIST_SPK, SPEC
   * - centre band
     - 485.44 to 982.80
     - 497.36
     - the evaluator in the west half, the band statistics and the scheduler in the east
       half, read registers and hold cells of SPEC and COEF, the bus pins
   * - south inner row
     - 366.66 to 485.44
     - 118.78
     - HIST_FF, and COEF from 421.08 um
   * - south lane channel
     - 159.65 to 366.66
     - 207.01
     - lanes 2 and 3, read registers and hold cells of TAP2, TAP3 and HIST_FF, the result
       queue at the east end
   * - south edge row
     - 22.68 to 159.65
     - 136.97
     - TAP2, TAP3
   * - south margin
     - 0 to 22.68
     - 22.68
     - the core margin
   * - total
     -
     - 1,474.20
     -

The memory rows take 2 x 136.97 + 2 x 118.78 = 511.50 um of the core's 1,428.84 um and
leave 917.34 um. Each lane channel gets 22.5% of that, 206.40 um, and the centre band the
rest. Each memory row is snapped to the row grid, so the lane channels come out at 210.08
and 207.01 um and the centre band, between HIST_FF and HIST_SPK, at 497.36 um; the
floorplan stage prints the share and the band. Each channel and the band lose a further
10 um to the keep-out at every memory edge that they face. COEF is 54.42 um shorter than
HIST_FF and is placed against the centre band, so the strip below it joins the south lane
channel.

Each row has one memory at its west end, against the core's west edge 20.16 um inside the
die, and one at its east end, on the site grid 20.53 um (TAP1, TAP3) and 20.48 um (SPEC,
COEF) inside the east die edge. The gaps between the memories line up as a central spine
from north to south, 749.12 um wide at the inner rows (804.64 to 1,553.76 um) and
912.37 um at the edge rows (722.99 to 1,635.36 um), less the keep-out of 10 um at each
side. The spine carries the clock trunk and the identifier's sequencer, residual, step and
guard logic, and it joins the lane channels to the centre band.

The bus pins lie in the centre band at the west and east die edges. The bus stages lie
where placement puts them: on r37's final database the west port registers within 300 um
of the west edge (106 of 116 bits), the middle stage and the east port registers within
300 um of the east edge (101 and 109 of 116), the result bus's two stages south of COEF.
The result queue (``bus_if.store``) lies at the east end of the south lane channel beside
lane 3's logic, so the bus shares that channel with lane 3. The band's west half holds
the evaluator, its east half the band statistics below SPEC and the scheduler above COEF;
the configuration registers lie along the spine, most of them north and south of the
band. On r37's placement the floorplan check gives the west half 38.9% at synthesis
(47.3% placed) and the east half 48.6% (59.0% placed).

Every region must stay below 60% density with the cells of the synthesized netlist,
before clock tree synthesis and repair add cells. The floorplan check measures the two
lane channels and the two halves of the centre band on the placed design; it does not
measure the spine or the strip below COEF, whose figure below is an estimate. Because
scan replacement and the placement's buffers grow the cells by about 19%, the check scales
each region's placed cell area by the ratio of the synthesized to the placed cell area,
and it prints both figures.

Global placement keeps the registers of the evaluator, and the logic in front of them,
inside the fence ``evaluator`` in the west half of the centre band (80.16 to
1,159.36 um), and those of the band statistics and the scheduler inside the fence
``statistics`` in the east half (1,189.36 to 2,308.56 um). Both fences reach from 10 um
above HIST_FF to 10 um below HIST_SPK (495.44 to 972.80 um). The fences are lifted before
the placement's buffers are added, so that legalization moves them freely.

The region table gives each region's outline, the area of the rows in it after the
keep-outs, as the floorplan check counts it, and its density at synthesis on r37's placed
database (``make check-floorplan``).

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 12 36

   * - Region
     - Outline (um)
     - Rows (mm2)
     - Density at synthesis
     - Contents
   * - north lane channel
     - 2,318.40 x 210.08
     - 0.449
     - 39.8%
     - lanes 0 and 1, read registers and hold cells of TAP0, TAP1 and HIST_SPK
   * - south lane channel
     - 2,318.40 x 207.01
     - 0.456
     - 41.2%
     - lanes 2 and 3, read registers and hold cells of TAP2, TAP3 and HIST_FF, the result
       queue at the east end beside lane 3's logic
   * - centre band, west half
     - 1,159.20 x 497.36
     - 0.557
     - 38.9%
     - the evaluator (fence ``evaluator``), the west bus pins
   * - centre band, east half
     - 1,159.20 x 497.36
     - 0.557
     - 48.6%
     - the band statistics below SPEC and the scheduler above COEF (fence
       ``statistics``), read registers and hold cells of SPEC and COEF, the east bus pins
   * - spine, within the memory rows
     - 912.37 wide in the edge rows, 749.12 in the inner rows
     - 0.420
     - 42% with the strip below COEF (estimate)
     - the clock trunk, the identifier's sequencer, residual, step and guard logic, most
       of the configuration registers
   * - strip below COEF
     - 784.80 x 54.42
     - 0.033
     - in the spine's figure
     - the result bus's two stages, as part of the south lane channel

The estimate for the spine and the strip is the synthesized cell area that the four
measured regions do not hold, r37's 1,045,455 um2 less 853,911 um2, over their 0.453 mm2
of rows; it rests on the rounded densities of the check.

The bus pins are on Metal3 within the centre band. Each bit has the same offset from the
south die edge on both sides (``smp_in[i]`` opposite ``smp_out[i]``, ``res_in[i]``
opposite ``res_out[i]``), so a row of instances joins pin to pin. ``clk``, ``rst_n``,
``inst_tag``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are on Metal2 or
Metal4 in the north edge's gap between TAP0 and TAP1, with ``clk`` at the centre above
the clock trunk.

Signals route on Metal2 to Metal5, and Metal1 is used only inside cells and for the
follow-pins. The supply grid consists of Metal1 follow-pins along the rows, Metal5 straps
over each macro row that join the Metal4 supply pins of its memories, and TopMetal1
stripes that run north to south across the die and are the block's supply pins. There is
no ring, and TopMetal2 is left to the chip.

Every instance is the same macro, so rows, stripes and pins repeat exactly. The
TopMetal1 stripes are laid at a pitch of 75.6 um from an offset of 13.6 um on a die
2,358.72 um wide (31.2 pitches), so at a joint of abutted instances the VSS stripes are
90.72 um apart and the VDD stripes 166.32 um, as the integration guide gives under Power. Nothing but the bus pins reaches the west or
east die edge, and abutted instances touch only pin to pin.

Clocking
--------

``ancd`` has one clock domain, ``clk``. Its period is 6.781 ns in mode ``func``
(147.456 MHz, whose exact period of 6.7817 ns is rounded down) and 40 ns in mode
``shift``.

The clock enters at the centre of the north edge. A trunk of placed ``sg13g2_buf_16``
runs down the spine, with a head for each lane channel and a hub in the centre band. The
west and east port registers hang on mirror-image branches that leave the hub. Each clock
gate is placed at the centre of its own registers and is the tap of its unit, each memory
has a tap for its read registers, and region taps take the remaining registers. The
flow's clock tree synthesis builds the leaf trees below the taps, with clusters of at
most 8 sinks, and ``sg13g2_buf_2`` steps ahead of early taps bring the tap means
together. Each memory clock pin hangs on the deepest net above its earliest read
register whose driver arrives at least 0.05 ns before it. Clock nets are routed on
Metal4 and Metal5 at double width and spacing.

==========================================================  ====================
Target, slow corner, routed database                        Limit
==========================================================  ====================
insertion delay                                             at most 2.7 ns
skew, memory clock pins included                            at most 0.6 ns
west port registers against east port registers             within 0.3 ns
memory clock pin against the read registers of its memory   0 to 0.3 ns earlier
fanout of a clock buffer                                    at most 8
==========================================================  ====================

The clock script measures the first four on the routed database. An estimated 10,000
sinks at a fanout of 8 need five levels below the taps, and the trunk from the north edge
to the south lane channel is about 1,000 um long. The insertion delay is estimated at
2.0 to 2.3 ns at the slow corner.

Clock gates (``ancd_clock_gate`` around the kit's ``sg13g2_slgcp_1``) stop each lane, the
band statistics, the evaluator and the scheduler while they are idle. Each gate sits at
the tap of its unit and takes its test enable from ``scan_en``. The 348 bus registers are
never gated. The memory clocks are not gated either, and an idle memory is disabled by its
enable.

Timing budgets
--------------

External delays are counted from the mean register arrival, taken over every register with
the memories aside (in the SDC, the arrival at the register nearest that mean), so the
insertion delay does not enter them and every instance sees the same reference.

=======  ==========  =================  ============  ============  ================
Mode     Period      Uncertainty        Input delay   Output delay  Internal budget
                     (setup, hold)      (west)        (east)        (each side)
=======  ==========  =================  ============  ============  ================
func     6.781 ns    0.2 ns, 0.05 ns    0 to 3.7 ns   0 to 3.7 ns   2.881 ns
shift    40 ns       0.2 ns, 0.05 ns    0 to 10 ns    0 to 10 ns    29.8 ns
=======  ==========  =================  ============  ============  ================

The output delay of 3.7 ns stands for the part of the path that lies outside the
instance, which in a row is the neighbour's path from its west pin to its west port
register. The input delay of 3.7 ns stands for the neighbour's east port register and its
wire to the pin. Adding the two (7.4 ns, more than the period) counts that boundary twice.
Each side keeps its own internal budget of 6.781 - 3.7 - 0.2 = 2.881 ns, from the clock at
the east port register to the east pin, and from the west pin to the setup of the west
port register.

Between two abutted instances the real path is the east part of one and the west part of
the next, with no wire between the pins. Its worst case is 2 x 2.881 = 5.762 ns against
6.781 - 0.2 = 6.581 ns. The 0.819 ns left over is the most by which the chip's clock may
reach the west instance later than its east neighbour. The 0.3 ns allowed between the
west and east port registers of one instance is already inside each side's budget. If you
time a row, this is the figure to hold the chip's clock to.

For hold, the minimum input and output delays are 0 ns. Each instance must hold with
data changing at its pins at the mean clock arrival, so an abutted pair holds with the
sum of both sides' hold slack. In mode ``shift`` the bus chains between abutted instances
are the same paths, already held to 2.881 ns by mode ``func``.

Inside the block every path is register to register within one period. The flow maps
logic with ABC's area script, which builds a 48-bit adder as a chain of about 7 ns at the
slow corner and an 18 x 9 partial product in about 5.6 ns (runs/r04). The RTL is therefore
pipelined so that a stage holds at most a 24-bit add, or one half of a wider add with its
carry taken from a register, and a partial product stands alone in its stage.

Scan and test
-------------

Every flop except the 348 bus stages, the first stage of the reset synchronizer and the
two flops of ``bus_if.own_tag`` is on one of eight internal chains, from
``scan_in[c]`` to ``scan_out[c]``. The flow stitches them by location into chains of
about equal length, which shift at 25 MHz in mode ``shift`` (``test_mode`` 1, ``scan_en``
1).

The bus stages are chains of their own. The slot fill is forced off while ``scan_en`` is
1, so each bus bit is a three-flop shift register from its west pin to its east pin,
which gives 116 chains and 348 flops that the tester drives and observes at the bus pins.
Because the bus stages are the same flops in every mode, a beat takes three cycles from
west to east in ``func``, in capture (``test_mode`` 1, ``scan_en`` 0) and in ``shift``.

``bus_if.own_tag`` holds the ``inst_tag`` strap for the slot fill and the beat decode.
The flow's scan replacement leaves its two flops plain, as it leaves the bus stages and
the first synchronizer stage, so 351 registers are off the chains. Each ``own_tag`` flop
loads the strap at every edge in every mode. The placement stage writes the chain
lengths, and the netlist simulations read them from its log.

Release 1.5 stitches the two ``own_tag`` flops into chains 4 and 3 like any other
register. Release 1.6 took them out by connection changes in its ECO, leaving each flop
in place with its scan input and scan enable tied low, so in r31E chains 3 and 4 hold
1,045 registers and the other six 1,046.

``test_mode`` bypasses the reset synchronizer, so ``rst_n`` drives the asynchronous
resets directly and must be held high during shift. The clock gates take their test
enable from ``scan_en``, so every gated flop shifts.

The memory addresses, write data and enables come from registers on the chains, so a
shift fills them with chain data. Each memory wrapper gates the macro enable of every
port in use with ``scan_en`` (MEN is the enable AND NOT ``scan_en``). While ``scan_en`` is
1, every one of the 12 MEN pins below is 0, and no memory word is read or written,
whatever the chains hold. In capture and in ``func`` each gate passes its enable
unchanged, so an enable that the shift leaves at 1 reads or writes the word that the
chain data addresses at the first capture or ``func`` edge. Release 1.5 does not gate
the enables, and a shift can read and write any memory word. The chains do not reach the
memory arrays, and the memories have no other test access (``integration.rst``, Memory
test).

The gate puts ``scan_en`` on the path to each MEN pin. Sign-off's modes hold ``scan_en``
constant, so ``make check-scan-enable`` times these 12 paths in the flow's own mode
(``scan_en`` free, changing 0 ns after the clock, at the ``func`` period). On r31E,
release 1.6's layout, the same check (``make eco-check-scan-enable`` at commit 3d771cc)
met them by at least 2.019 ns of setup at the slow corner and 0.531 ns of hold at the
fast corner. On r37, release 1.7's layout, it meets them by at least 0.782 ns of setup and
0.698 ns of hold.

========  =========================================  ================
Memory    Macro instance                             Gated pins
========  =========================================  ================
TAP0      ``identifier.lanes[0].lane.memory.macro``  A_MEN, B_MEN
TAP1      ``identifier.lanes[1].lane.memory.macro``  A_MEN, B_MEN
TAP2      ``identifier.lanes[2].lane.memory.macro``  A_MEN, B_MEN
TAP3      ``identifier.lanes[3].lane.memory.macro``  A_MEN, B_MEN
HIST_SPK  ``identifier.hist_spk.macro``              A_MEN
HIST_FF   ``identifier.hist_ff.macro``               A_MEN
SPEC      ``band_stats.spec_memory.macro``           A_MEN
COEF      ``scheduler.coef_memory.macro``            A_MEN
========  =========================================  ================

The other macro inputs (read and write enables, addresses, data and masks) are not gated,
and act only while MEN is 1. In release 1.6 each gate is a cell that the ECO placed
beside the MEN pin that it drives.

State after a shift
~~~~~~~~~~~~~~~~~~~

A shift leaves chain data in every register on the internal chains, but it does not touch
the memories or the register that holds ``inst_tag``.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - State
     - After a shift
     - After the reset and sweep
   * - configuration registers, counters, sequencers, guard and scheduler state
     - chain data
     - reset values
   * - result queue and an outstanding read
     - chain data, never delivered
     - empty
   * - read registers at the memory pins
     - chain data
     - not reset, loaded by the next read
   * - memory contents
     - unchanged while ``scan_en`` is 1
     - 0 in every word
   * - register that holds ``inst_tag`` (``bus_if.own_tag``)
     - the strap
     - the strap
   * - bus stages
     - the last three beats
     - not reset, pass traffic

The memory contents are kept only while ``scan_en`` is 1. From the first capture or
``func`` edge after a shift, the logic runs from chain data, and an enable that the shift
left at 1, or that a sequencer in a chain-data state raises later, can read or write a
word at any edge until the reset acts. The reset clears every word in any case.

Because the register that holds ``inst_tag`` keeps the strap, the slot fill never fills
a slot of another owner after a shift. It acts on chain data from the first cycle after
``scan_en`` falls, so until the reset acts it can fill the instance's own empty slots
with queue entries that were never results. Treat the result beats in the instance's
own slots from the end of a shift until the reset as undefined. Every other result beat
and the whole sample bus pass unchanged.

Release 1.5 differs in two rows of the table. Its memory enables are not gated, so the
memories hold whatever the shift wrote. Its ``inst_tag`` register is on a chain and holds
chain data for the first cycle after ``scan_en`` falls, so in that cycle the slot fill
can take an empty slot of any owner. With release 1.5, treat every result beat that
passes the instance from the end of a shift until the reset as undefined.

In every release, before you use the instance again after a shift, set ``scan_en`` and
``test_mode`` to 0 and hold ``rst_n`` low for at least 16 cycles with the clock running,
as at power-up. The reset returns every register to its reset value, and the sweep that
follows writes 0 to every memory word. Write the configuration again after the sweep,
and repeat any read that was outstanding.

Note that the RTL has no chains, since the flow stitches them after global placement, so
an RTL simulation keeps its state through a shift. The testbench run ``modes`` therefore
checks only what holds for both. It queues results before a shift, and after the reset
expects reset values, cleared memories, working adaptation and none of the queued
results. It checks the bus latency in every cycle, on the RTL and on both netlists. From
just before the shift ends until the reset acts, it sends every slot empty with tag 3,
another owner's tag and the one that a shift of ones would leave in a chained
``own_tag``, and it fails if one of them is filled. Release 1.5's testbench sends only
full slots in that window, since any empty slot could be filled there. The memory
enables lie inside the block, out of the testbench's sight, so the netlist shift
simulation checks them (Verification).

Sample period budget
--------------------

A sample period is 768 cycles. With four lanes the identifier uses it as follows.

=====================================================  ==========
Step                                                   Cycles
=====================================================  ==========
accept the sample, update the window power             2
filter pass, 1,024 taps on four lanes                  256
drain the lane pipeline                                8
residual, reciprocal, step and guard                   30 to 40
update pass                                            256
drain the write pipeline                               8
busy                                                   560 to 570
idle                                                   about 200
=====================================================  ==========

The two passes make the 2,048 multiply-accumulates of a sample in 512 cycles, two thirds
of the period. The reciprocal takes 17 of the step's cycles, one quotient bit a cycle. The
evaluator accumulates S on the taps that the passes read, which costs no cycles. It forms
K for the next band in the idle part, 64 products on each of its two multipliers in about
70 cycles, so ``k_ready`` is set before the next sample arrives. That leaves a margin of
about 130 cycles. A release clears the taps in 256 cycles. That delays at most the next
two samples, the idle time of their periods absorbs the delay, and no sample is dropped.

Each instance owns one result slot in four, 192 a period. One coefficient set takes 65
of them and a residual report one. With band pairs at their closest, 16 cycles apart,
coherence and wind reports add at most 48 each. With margin, fit and a read, the busiest
period needs about 165 slots for one set.

LANES is 4. More lanes would stand idle, because the four tap memories give four reads a
cycle. Three lanes would need about 2 x 342 + 40 = 724 cycles.

The first synthesis at LANES = 4 gives 58,437 logic cells with plain Yosys and 71,475 to
72,715 with the flow's synthesis (runs/r01). One lane is 3,303 cells, so three lanes would
remove only 5.6% of the count. They would also leave 44 idle cycles a sample, too few for
the evaluator to form K without stalling the filter pass, and bring a lane's tap traffic
across the centre band that carries the bus. LANES therefore stays at 4, and the planned
size is corrected to about 60,000 logic cells (72,000 with the flow's synthesis). The
excess over the first estimate lies in the evaluator, the band statistics and the
identifier, not in the lanes.

The cycle counts above are estimates until the workload run measures ``BUSY_MAX``, which
you can also read from the configuration space of a running instance.

Verification
------------

The self-checking testbench drives the bus ports of one instance and compares every
result beat with the reference model. Each run is selected by its name
(``+test=workload``). The first twelve runs below are listed in ``design.json``. The
sign-off tool takes at most twelve there, so the other five are an extra bench of the
same top in ``signoff/ancd.toml``, which coverage and mutants run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``workload``
     - sustained traffic at one sample per period with band pairs and configuration
       mixed in, every result against the model, the three figures below, and the
       activity for power
   * - ``config``
     - every register and coefficient written and read back in full, reset values,
       unlisted and read-only addresses, reserved beats, ``READ_DROPS``
   * - ``identify``
     - adaptation on known paths, taps and residual reports bit for bit against the
       model, tap reads, ``BUSY_MAX`` exactly 544
   * - ``guard``
     - a freeze by ratio and count, the guard counter after every sample, a release
       that clears the taps and keeps the window power and the histories, and no second
       freeze in the 24 samples after it (too few to show reconvergence)
   * - ``overrun``
     - samples closer than a period, the sample buffer, ``SAMPLE_OVERRUNS``,
       ``BUSY_MAX``, a full result queue, ``RESULT_DROPS``, the clear command
   * - ``bands``
     - spectra, coherence and wind against the model, back-to-back pairs, mismatched
       imaginary beats, ``BAND_DROPS``, ``BAND_MISMATCHES``
   * - ``reset``
     - a reset of minimum length alone in mid-traffic from a random state, other tags
       passing unchanged with their latency, the first beat consumed after the sweep
   * - ``modes``
     - west-to-east latency on both buses in ``func``, capture and ``shift``, no slot
       filled while ``scan_en`` is 1, and no slot of another owner filled from the end
       of a shift until the reset
   * - ``coefset``
     - a set sent with a steady factor, load pending, commit, a set cut short, exactly
       A and B at the ends of the factor
   * - ``margin``
     - margin and fit against the model, the critical point, validity with SETTLE and
       a freeze, SAFE_TARGET, thresholds and RATE
   * - ``power``
     - window power and DELTA over their whole range, from tiny to full-scale signals,
       residuals and ``POWER`` reads against the model
   * - ``sweeps``
     - margins that depend on the imaginary part of L, full-scale coefficients,
       validity exactly SETTLE samples after a release, the fit threshold acting on
       the factor
   * - ``pair_spacing``
     - band pairs 16 cycles apart whose divisions settle at once, behind read data, a
       residual report or another coherence or wind report, with no report dropped
   * - ``release_send``
     - a release and a send in one COMMAND write, with the identifier idle and busy, and
       the set's status beat, STATUS and GUARD_STATE showing the state after the release
   * - ``cut_set``
     - a COEF write that cuts a set short while a send or a factor change is remembered,
       and no set between that write and the commit
   * - ``factor_wait``
     - samples that wait for K, with the factor swinging at every sample, and K formed at
       the factor set at the previous sample
   * - ``form_restart``
     - a commit that restarts the sweep just as a filter pass starts, so that K is formed
       again at the new factor
   * - ``reset_commit``
     - a reset while a commit waits behind a stalled set, and after it two sets sent by
       command during a sweep that goes on to its reports at the 64th sample
   * - ``tests/row``
     - four abutted instances with random bus contents, all reset for the minimum 16
       cycles with the source idle, and no valid beat reaching the east end afterwards
   * - ``tests/netlist``
     - on the netlist of a placed or routed database in Icarus: a pattern through each
       of the eight internal chains and the 116 bus chains, west-to-east latency on
       both buses in ``func``, capture and ``shift``, and a four-state reset followed by
       1,000 cycles that run past the memory sweep into a configuration read, a sample
       and a band pair whose results fill the instance's own slots, with no output bit
       unknown in any cycle after the release. Every one of the 12 MEN pins must be 0 in
       every shift cycle, and ``bus_if.own_tag`` must follow the strap.

The workload run prints ``FIGURE sample_busy_cycles``, ``FIGURE sample_overruns`` and
``FIGURE bus_latency_cycles``, which the goals in the locked limits hold to at most 768,
0 and 3.

The reference model ``model/ancd_model.py`` takes the beats on ``smp_in``
and gives the result beats and counters that an instance produces. The vector generator
``tests/gen_cases.py`` draws the stimulus of each run from a fixed seed, runs the model on
it, and writes both to ``tests/cases/``, where the testbench reads them. These files are
committed with the generator and name it in their first line. Because the order between result kinds is
free, the testbench compares the results of each kind in their own order.

On every landing CI runs the testbench through the sign-off tool with coverage and
mutants, and the netlist simulations and the reset check (``make check-reset``, no
register sampling ``rst_n`` or a register that it clears between clock edges) on the
placed database.

``signoff/ancd.toml`` judges the design against the locked limits. Release 1.6 was
signed off at commit 3d771cc with a configuration of its own, ``signoff/ancd_eco.toml``,
whose ``[frozen]`` table held the ECO's database to release 1.5's final database.

Sign-off's ``equiv`` and ``rtl`` checks hold ``scan_en`` at 0. There each gate passes its
enable unchanged, so these checks prove mode ``func`` only, and a missing gate would pass
them. The gates are proved by the netlist shift simulation, which requires every one of
the 12 MEN pins to be 0 in every shift cycle. It must fail with TAP2's port-B enable put
back on its ungated net (``make test-netsim-ungated``), which shows that it sees a
missing gate. It must also fail with ``bus_if.own_tag[0]`` put back on chain 0 (``make
test-netsim-strap``), and sign-off's fault list holds both cases, the second also against
the testbench run ``modes`` on the final netlist.

RTL freeze
----------

The RTL was frozen at the state of commit 92e8a00, which every layout run up to release
1.5 used. The first routed run (r08) and the review table call for no RTL change, because
its misses lie in the clock tree, the routing and one bench run. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test, and is
recorded in ``runs/`` with that reason.

Review rows V-1 and V-2 changed the memory wrappers (the enable gates and their
``scan_en`` connections) and the scan replacement (``bus_if.own_tag`` left plain).
Release 1.6 carried both as an ECO on release 1.5's final database, which added the
gates, took ``bus_if.own_tag`` off its chain and routed only the changed nets. The
sources now hold both changes, and release 2.0 is synthesized and laid out from them.
Every layout stage runs at a fixed thread count, because the layout can depend on it, so
the make targets at a release's commit rebuild that release's layout with their
defaults.

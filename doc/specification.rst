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

==========================  ==================  ==============  ===========================
Unit                        Module              Memories        Clock gate
==========================  ==================  ==============  ===========================
bus interface, result queue ``ancd_bus_if``     none            never gated
configuration, counters     ``ancd_config``     none            not gated
leakage-path identifier     ``ancd_identifier`` HIST_SPK,       not gated
                                                HIST_FF
multiply-accumulate lanes   ``ancd_lane`` x 4   TAP0 to TAP3    one gate for each lane
band statistics             ``ancd_band_stats`` SPEC            own gate
response evaluator          ``ancd_evaluator``  none            own gate
gain scheduler              ``ancd_scheduler``  COEF            own gate
shared arithmetic           ``ancd_reciprocal`` none            in its unit
                            x 2, ``ancd_log``
wrappers                    ``ancd_sram_*``,
                            ``ancd_clock_gate``,
                            ``ancd_reset_sync``
==========================  ==================  ==============  ===========================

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
  ``min(65535, floor(num x 2^16 / den))``. ``ancd_reciprocal`` computes it by restoring
  division, one quotient bit a cycle, for unsigned num and den of up to 48 bits.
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
the sample buffer.

The identifier is busy from a sample's acceptance until the last tap write of its update
pass. It starts the filter pass of the next sample only with an empty write pipeline and
once the evaluator has formed K for its band (below). ``BUSY_MAX`` records the longest busy
time. At four lanes it is about 560 cycles of the 768.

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
  ``csum >> n`` and the wind flag ``mean < WIND_COH_THR`` and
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
  j (under Scheduler) at the factor held at that time, and i = ``(2k + 1) j mod 256``:
  ``Kre += r18(c_j) x cosT(i)`` and ``Kim -= r18(c_j) x sinT(i)``.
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
the committed set has been sent.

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
coefficient is read. Each set ends with its status beat.

Set A is the conservative filter and set B the strong one. The evaluator forms K at the
factor that was set at the previous sample, which is that of the set sent during the
previous sample period, so the margin refers to the filter that is running.

Reset and memory sweep
----------------------

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer, which
``test_mode`` bypasses. Its minimum length is 16 cycles with the clock running. That
covers the synchronizer and lets the 12 bus stages of a row of four instances flush with
the source idle, so no receiver sees a power-up beat. While the synchronized reset is
asserted, every register except the bus stages returns to its reset value, and the
instance consumes no beat and fills no slot. The bus stages have no reset, so traffic
through a reset instance passes unchanged.

After the release, a sweep writes 0 to every word of the eight memories in 256 cycles.
The instance consumes no beat and fills no slot until the sweep ends. Beats for the
instance during reset or the sweep are lost, and the first beat consumed is one that is
in the west port register in the cycle after the sweep ends. Outputs therefore never
depend on power-up memory contents.

The registers that select and feed the slot fill use the synchronized reset as a
synchronous clear, so an asynchronous assertion of ``rst_n`` cannot change the fill in the
middle of a cycle.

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

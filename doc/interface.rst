Interface of ancd
=================

This page gives what is seen at the ports of ``ancd`` and in its configuration space. The
arithmetic behind each result is in the specification, under Arithmetic. A testbench
can be written from these two pages and the reference model in ``model/``.

Ports
-----

=================  =====  =====  ===========================================================
Port               Dir    Side   Function
=================  =====  =====  ===========================================================
``clk``            in     north  Clock, 147.456 MHz in mode ``func``, 25 MHz in mode ``shift``
``rst_n``          in     north  Reset, active low, asynchronous assertion, at least 16 cycles
``inst_tag[1:0]``  in     north  Strap, the tag that this instance consumes and fills
``scan_en``        in     north  Scan shift enable. While it is 1 the slot fill is off and
                                 every memory is disabled.
``test_mode``      in     north  Test mode, bypasses the reset synchronizer
``scan_in[7:0]``   in     north  Scan chain inputs
``scan_out[7:0]``  out    north  Scan chain outputs, low until the flow stitches the chains
``smp_in[77:0]``   in     west   Sample bus from the west neighbour
``res_in[37:0]``   in     west   Result bus from the west neighbour
``smp_out[77:0]``  out    east   Sample bus to the east neighbour
``res_out[37:0]``  out    east   Result bus to the east neighbour
=================  =====  =====  ===========================================================

Both buses pass through exactly three register stages, so a beat presented at a west port
before clock edge *t* appears at the east port after edge *t* + 2 and stays there until
edge *t* + 3. This latency is three cycles in every mode and is not affected by reset. The
only change that an instance makes to the traffic is the filling of its own empty result
slots.

Sample beat
-----------

==========  =========  ========================================================
Field       Bits       Meaning
==========  =========  ========================================================
``s0``      [23:0]     first sample, signed
``s1``      [47:24]    second sample, signed
``s2``      [71:48]    third sample, signed
``tag``     [73:72]    instance that the beat is for
``type``    [76:74]    beat type, below
``valid``   [77]       beat present
==========  =========  ========================================================

=====  ======================  ==========================================================
Type   Name                    Fields
=====  ======================  ==========================================================
0      time sample             ``s0`` speaker drive u, ``s1`` feedforward microphone f,
                               ``s2`` error microphone e
1      band, real parts        ``s0`` Re F, ``s1`` Re E, ``s2[5:0]`` band number
2      band, imaginary parts   ``s0`` Im F, ``s1`` Im E, ``s2[5:0]`` band number
3      configuration write     ``s0[11:0]`` address, write data {``s2``, ``s1``} (48 bits)
4      configuration read      ``s0[11:0]`` address
5-7    reserved                dropped and counted in ``RESERVED_BEATS``
=====  ======================  ==========================================================

An instance consumes a beat when ``valid`` is 1 and ``tag`` equals ``inst_tag``, and passes
it east unchanged in any case. Beats are not consumed while the synchronized reset is
asserted or while the memory sweep after reset runs.

Time samples are expected once every 768 cycles. A sample that arrives while the
identifier is busy waits in a one-entry buffer. A sample that finds the buffer full is
dropped and counted in ``SAMPLE_OVERRUNS``.

The real beat of a band is held until its imaginary beat arrives. An imaginary beat whose
band number equals that of the held real beat completes a pair, and the held beat is
released. An imaginary beat with no held real beat, or with another band number, is
dropped and counted in ``BAND_MISMATCHES``. A real beat that arrives while another real beat
is held replaces it, and the replaced beat is counted in ``BAND_MISMATCHES``. Pairs for one
instance must be at least 16 cycles apart. A pair that arrives while the previous pair is
still being processed waits in a one-pair buffer, and a pair that finds that buffer full
is dropped and counted in ``BAND_DROPS``. A pair starts two cycles after its imaginary
beat is consumed, or, from the pair buffer, in the cycle after the pair before it ends. It
writes its SPEC words within 20 cycles and gives its reports and its wind flag within 45
cycles after it starts. A SPEC read returns the words as they stand when the read reaches
the memory.

One configuration read may be outstanding. A read is outstanding until its data enters its
holding register. A tap read is outstanding until the identifier is idle and the tap has
been read. A read that arrives while one is outstanding is dropped and counted in
``READ_DROPS``. Configuration writes are never dropped.

Result beat and slots
---------------------

===========  =========  ================================================
Field        Bits       Meaning
===========  =========  ================================================
``payload``  [31:0]     result value, by kind
``kind``     [34:32]    result kind, below
``tag``      [36:35]    owner of the slot
``valid``    [37]       slot filled
===========  =========  ================================================

The source at the west end of a row sends empty slots (``valid`` 0) with a rotating owner
tag. An instance fills an empty slot whose ``tag`` equals ``inst_tag`` with the oldest entry
of its 16-entry result queue, keeping the tag, and passes every other beat unchanged.
Slots are never filled while ``scan_en`` is 1. After ``rst_n`` falls, the fill goes on for
three edges with complete results from the queue. Counting the first rising edge at which
the synchronizer samples ``rst_n`` low as edge 1, an own empty slot sampled into the west port register at the last
rising edge before edge 1, at edge 1 or at edge 2 can still be filled. At power-up the queue
holds no result, so these fills carry undefined contents, which the minimum reset flushes
with the bus stages. From edge 4 on, no slot is filled until the memory sweep after the
release ends.

The register that holds ``inst_tag`` is on no scan chain, so an instance fills only slots
of its own tag, also in the cycles after a shift. The result beats that follow a shift
are described in the specification, under State after a shift. Release 1.5 differs here.
Its ``inst_tag`` register is on a chain, so in the first cycle after ``scan_en`` falls the
instance can fill an empty slot of any owner.

====  ===================  ================================================================
Kind  Name                 Payload
====  ===================  ================================================================
0     set status           [16:0] morph factor of the set just sent, [17] frozen, [18] wind,
                           [19] results valid, [20] load pending. Closes every coefficient
                           set.
1     howling margin       [15:0] lowest margin of the sweep (signed, 1/256 dB),
                           [21:16] its band, [31] valid
2     fit                  [15:0] fit (signed, 1/256 dB), [31] valid
3     wind                 [15:0] mean coherence of the wind bands (unsigned, 1/65536),
                           [16] wind flag
4     coefficient          [23:0] morphed coefficient (signed), [29:24] index
5     read data            [31:0] data of the outstanding configuration read
6     residual             [23:0] residual r of the sample (signed), [24] frozen,
                           [25] taps updated by this sample. Sent when ``CONTROL[1]`` is 1.
7     band coherence       [15:0] coherence (unsigned, 1/65536), [21:16] band. Sent when
                           ``CONTROL[2]`` is 1.
====  ===================  ================================================================

Unused payload bits are 0.

A coefficient set is the 64 coefficient beats with indices 0 to 63 in ascending order,
followed by one set status beat. A receiver applies a set only when its status beat arrives.
A set whose sending was cut short by a write to COEF has no status beat and must be ignored.

Every result source writes into a one-entry holding register. An arbiter moves one entry
a cycle into the queue, in the priority order read data, residual, band coherence, wind,
margin, fit, coefficient and set status. A result that finds its holding register full is
dropped and counted in ``RESULT_DROPS``. The scheduler's coefficient and status beats are
never dropped. The scheduler waits for its holding register instead. The order of results
of one kind is always kept. Between kinds, the order is free.

Configuration space
-------------------

A configuration write carries a 12-bit address in ``s0[11:0]`` (``s0[23:12]`` is ignored)
and 48 bits of data, {``s2``, ``s1``}. A register takes the low bits of the data that its
width needs. A read returns one result of kind 5 with 32 bits. Wider values have one
address for each 32-bit part. Reads of unlisted addresses return 0, and writes to them
are ignored. Writes to read-only addresses are ignored.

==============  ================  ======  ==================================================
Address         Name              Access  Contents
==============  ================  ======  ==================================================
0x000 + j       COEF_PAIR         W       coefficient j (0 to 63) of set A from ``s1``, of
                                          set B from ``s2``
0x000 + j       COEF_A            R       coefficient j of set A, sign-extended
0x040 + j       COEF_B            R       coefficient j of set B, sign-extended
0x100 + w       SPEC_LO           R       SPEC word w (0 to 255), bits [31:0]
0x200 + w       SPEC_HI           R       SPEC word w, bits [47:32], sign-extended
0x400 + t       TAP               R       tap t (0 to 1023), sign-extended. Taps 0 to 511
                                          are the speaker path s_0 to s_511, taps 512 to
                                          1023 the feedforward path p_0 to p_511.
0x800           CONTROL           RW      [0] adaptation on, [1] residual reports on,
                                          [2] coherence reports on, [3] scheduler on
0x801           MU                RW      [16:0] step size, 65536 is 1.0
0x802           DELTA             RW      [31:0] regularizer, added to the window power as
                                          DELTA x 256
0x803           CLIP              RW      [16:0] bound on one tap increment, in tap LSBs
0x804           GUARD_SHIFT       RW      [3:0] smoothing shift of the guard's powers
0x805           GUARD_RATIO       RW      [1:0] freeze ratio is 2 to this power
0x806           GUARD_COUNT       RW      [15:0] samples over the ratio before a freeze,
                                          0 switches the guard off
0x807           SETTLE            RW      [15:0] samples after the sweep or a release in which
                                          fit and margin are invalid
0x808           BETA              RW      [3:0] smoothing shift of the band spectra
0x809           WIND_BANDS        RW      [2:0] the wind bands are 0 to 2^n - 1 (n above 5
                                          acts as 5)
0x80A           WIND_COH_THR      RW      [15:0] coherence below which wind is flagged
0x80B           WIND_PWR_THR      RW      [31:0] feedforward power above which wind is flagged
0x80C           FIT_BANDS         RW      [2:0] the fit bands are 0 to 2^n - 1 (n above 5
                                          acts as 5)
0x80D           FIT_REF           RW      [15:0] fit reference, signed, 1/256 dB
0x80E           MARGIN_THR        RW      [15:0] lowest margin for the strong set, signed
0x80F           FIT_THR           RW      [15:0] lowest fit for the strong set, signed
0x810           RATE              RW      [16:0] largest factor step per sample period
0x811           SAFE_TARGET       RW      [16:0] factor target while results are invalid
0x820           COMMAND           W       [0] release the guard, [1] commit the loaded
                                          coefficients, [2] send the set, [3] clear the
                                          counters. Reads return 0.
0x840           SAMPLE_OVERRUNS   R       [15:0] saturating count
0x841           BAND_DROPS        R       [15:0] saturating count
0x842           BAND_MISMATCHES   R       [15:0] saturating count
0x843           READ_DROPS        R       [15:0] saturating count
0x844           RESULT_DROPS      R       [15:0] saturating count
0x845           RESERVED_BEATS    R       [15:0] saturating count
0x846           BUSY_MAX          R       [15:0] largest number of cycles from a sample's
                                          acceptance to the identifier's idle
0x847           STATUS            R       [16:0] morph factor, [17] frozen, [18] wind,
                                          [19] results valid, [20] load pending
0x848           POWER_LO          R       window power P, bits [31:0]
0x849           POWER_HI          R       window power P, bits [47:32]
0x84A           GUARD_STATE       R       [15:0] guard counter
==============  ================  ======  ==================================================

Register values at reset:

=============  ==========
Register       Reset
=============  ==========
CONTROL        0x9
MU             0
DELTA          0x10000
CLIP           0x1FFFF
GUARD_SHIFT    6
GUARD_RATIO    1
GUARD_COUNT    0
SETTLE         1024
BETA           4
WIND_BANDS     3
WIND_COH_THR   0x8000
WIND_PWR_THR   0
FIT_BANDS      3
FIT_REF        0
MARGIN_THR     1536
FIT_THR        -32768
RATE           64
SAFE_TARGET    0
=============  ==========

Factor-valued fields (MU, RATE, SAFE_TARGET) above 65536 act as 65536.

Where requests meet
-------------------

These are the cases in which two requests can meet on one register, memory or queue,
with their outcome.

* A register is written one cycle after its write beat is consumed. The identifier takes
  MU, DELTA, CLIP and the guard settings at a sample's acceptance, so a write during a
  pass applies from the next sample. The band statistics take BETA and the wind settings
  when a pair starts, and the evaluator and scheduler take theirs at the end of a sweep
  and at each sample. A write that lands while one of them is mid-step applies to the
  next step. Which step a write lands before is otherwise free.
* A configuration read of COEF, SPEC or a tap waits until the memory's owner leaves the
  port free. Reads of taps are served only while the identifier is idle. The read
  returns the contents after every write that was consumed before the read.
* A write to COEF takes the COEF port in the cycle after it is consumed. The scheduler's
  and the evaluator's reads wait one cycle. The first COEF write after a commit sets
  ``load pending``, holds the morph factor and suspends the margin sweep. After reset, the
  first COEF write counts as the first after a commit. Every COEF write cuts short a set
  that is being sent (its status beat is not sent) and cancels a set that is remembered or
  due to start, so that no set mixes coefficients from before and after the write. A send
  or commit command consumed after the write sends its set. A commit command sends the
  set from the loaded coefficients. ``load pending`` clears when that set's status beat
  enters the holding register, and the margin sweep restarts at band 0.
* A send command or a factor change while a set is being sent is remembered, and one
  further set is sent when the current one ends. Requests that meet while one is
  remembered are merged. A commit while a set is being sent is remembered like a send
  command, and the committed set follows the current one.
* A release command is carried out when the identifier is idle. A sample that arrives
  meanwhile waits in the sample buffer. A release is carried out before a sample that is
  already waiting in the sample buffer. A release that arrives while another waits for
  the idle identifier is merged with it, and one that arrives during a clear gives a
  second clear.
* A sample that arrives while the identifier is busy waits in the sample buffer, and a
  third one is dropped (``SAMPLE_OVERRUNS``).
* A band pair that arrives while one is being processed waits in the pair buffer, and a
  further pair is dropped (``BAND_DROPS``).
* A read that arrives while one is outstanding is dropped (``READ_DROPS``).
* A read of STATUS, POWER_LO, POWER_HI or GUARD_STATE during a sample's busy time returns
  the value from before or after that sample.
* Results produced in one cycle by several sources enter the queue one a cycle in the
  priority order above. A result that finds its holding register full is dropped
  (``RESULT_DROPS``). With the queue full, the holding registers wait.
* The clear command sets every counter to 0, including ``BUSY_MAX``. A count that
  happens in the same cycle is lost.

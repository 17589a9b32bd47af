# akita-ancd

`ancd` is the occlusion, wind and howling-margin detector with feedback gain scheduler of an
ANC processor. It identifies the speaker-to-error and feedforward-to-error paths with a
joint normalized LMS over 2 x 512 taps, keeps smoothed spectra of the two microphones for
wind detection, evaluates the identified path against the running feedback filter for fit
and howling margin, and morphs the feedback filter between two coefficient sets at a
limited rate. It runs at 147.456 MHz (768 cycles per 192 kHz sample) and is hardened on
IHP SG13G2 as one flat, abuttable macro with eight SRAMs, so that four instances abut in a
row on a headset die and one stands alone on an earbud die.

![Routed layout](runs/r37_final.png)

The picture is the final layout of release 1.7 (run r37, `make picture`; release 1.6,
run r31E, is `runs/r31_eco_route.png`): memories TAP0/TAP1 on the
north edge, HIST_SPK/SPEC and HIST_FF/COEF in the inner rows, TAP2/TAP3 on the south
edge, the bus pins on the west and east edges of the centre band, clock and test pins on
the north edge, and the TopMetal1 supply stripes over the whole height.

## Releases

| Release | Built by | Layout | Views | Sign-off |
|---|---|---|---|---|
| 1.7 | this branch (figures at 70e9cde) | r37, from a clean checkout of d770712, resumed through three patch rounds (the last at 3a7fee4) | `views/` from 70e9cde (LEF with `clk` USE CLOCK) | `SIGNOFF OPEN ancd: 29 passed; open: goals` (`power_mw` 105.27 mW against 80; recording run, `runs/r37_mends.rst`); every own check passed |
| 1.6 | commit 3d771cc | r31E, an ECO of release 1.5's final database (`make eco-layout eco-final eco-views`) | `eco/views/` at 3d771cc, and `views/` here | `SIGNOFF PASS ancd_eco: 33 passed; not applicable: levels` (`--release`, `runs/r31_release.rst`) |
| 1.5 | commit 5ae809c | r29, built from a clean checkout | `views/` at 5ae809c | `SIGNOFF PASS ancd: 31 passed; not applicable: lock, frozen, levels` (`--release`, `runs/r29_clean_rebuild.rst`) |

Releases 1.5 and 1.6 were signed off under the limits and the bench committed with them,
which had no power budget. The limits now hold one, `power_mw` at most 80 (sign-off's
figure on the workload run at the typical corner), and the bench and vectors are release
1.6's. Release 1.6 draws 104.2 mW (r31E), so neither commit passes the present limits;
each is still built by its own commit with its own `make signoff`.

Release 1.7 is release 1.6's design folded into the sources, with five function faults
mended, laid out as a new base from a clean checkout (r37). Its sign-off is open on
`power_mw` alone (105.27 mW), and every own check passes. Release 2.0, which gates the clocks
of the register banks to bring `power_mw` under 80 mW in the same footprint, has not
started on this branch.

## Status

The sources are release 1.6's design without its ECO, with these mends:

- The band statistics end every division 16 cycles after its start, also one whose
  quotient the reciprocal settles at the load (a zero divisor or a quotient of one or
  more), so the coherence and wind reports of band pairs 16 cycles apart never meet in a
  holding register (run `pair_spacing`).
- A COMMAND write that releases and sends gives a set whose status beat shows the state
  after the release, with the identifier idle or busy. STATUS and GUARD_STATE show the
  release from the write on, and the settle count restarts at the write (run
  `release_send`).
- After a wait for K, K is formed at the factor set at the previous sample. The
  evaluator takes the factor at the sample's start, before its step, and forms K again
  when a filter pass starts during FORM (runs `factor_wait` and `form_restart`).
- A COEF write cuts short the set being sent and cancels a remembered set, so no set
  mixes coefficients from before and after the write (run `cut_set`).
- Neither stage of the reset synchronizer has an asynchronous clear, so the synchronized
  reset changes only just after a clock edge and no register samples `rst_n`, or a
  register that it clears, between edges. The fill can act at three edges after `rst_n`
  is sampled low, each time with a complete result (at power-up, with undefined
  contents), and not after that until the sweep ends (`make check-reset`).

The five runs and `reset_commit` are an extra bench of the locked testbench in
`signoff/ancd.toml`, since sign-off allows twelve runs in `design.json` and the twelve
locked runs fill them. Coverage and mutants run them, and each must pass with no mutant
on. Each of the five failed on the sources before its mend (`signoff run --only
coverage,mutants` stopped on `pair_spacing`, and each run failed alone on the locked
bench), and passes after it. `reset_commit` resets the block while a COMMIT waits behind
a set stalled on a full result queue, then sends two sets by command during the next
sweep. It passes on these sources, and fails on a copy of the RTL whose scheduler does
not clear the remembered commit at reset: the first set after the reset then restarts
the evaluator's sweep, STATUS reads 0x00000000 against 0x00080000, and the sweep's margin
and fit reports never come. A release run (`--release`) leaves the extra bench out.

On 23c318e, `signoff run signoff/ancd.toml --only lock,design,bench,coverage,mutants -j 4`
passes 5 of 5: bench 15 of 15 (busy 544 cycles, latency 3 cycles), lines 96.7% and
branches 94.3% by the locked runs alone, mutants 29 of 30 and 19 of 20, survivors 12 and
96 (argued under Open items), with every extra run passing.

Run r37 is the layout of these sources. It started as `make NUM_CORES=8 signoff
SIGNOFF_ARGS=--record` in a clean checkout of d770712 with an empty build folder and was
resumed in that folder as the flow changed: patch round 2 at f8d32d2 and again at
44e999a, a first final database and sign-off at f35290e, and patch round 3 at 3a7fee4 in
a copy of the folder, every stage at its pinned thread count (`runs/r37_mends.rst`). On
the final database after round 3 (`make final views` at 53dcd6c), `signoff run
signoff/ancd.toml --record -j 8` and `make own-checks` ran side by side at 70e9cde:

- sign-off: `SIGNOFF OPEN ancd (not signed off): 29 passed; open: goals; not applicable:
  lock, frozen, levels, record`. The one open item is `power_mw`, 105.27 mW against 80,
  on the pending list; lock is not applicable in a clone with no locked copy beside it.
  Setup 0.023995 ns (slow corner), hold 0.0821 ns (fast corner), DRC 3 of 3 with the
  kit's extra rules, LVS 12 of 12, faults 10 of 10, crossings 4 of 4, the committed
  views equal to the built ones (`runs/signoff.csv` holds the recorded figures).
- `make own-checks`: every own check passed, each failing on its bad input as it must.
  The clock check passes (insertion 2.137 ns, skew 0.415 ns, port registers within
  0.213 ns, every memory clock 0.100 to 0.179 ns ahead of its read registers); the
  netlist simulations of the final netlist pass (8 chains, 116 bus chains, all 12 MEN
  pins low in each of 1,111 shift cycles, `own_tag` following the strap, latency 3 in
  every mode, no bus output bit unknown in the 1,000 cycles after a four-state reset);
  `make check-reset-final` passes; `make check-scan-enable` passes (setup at least 0.782
  ns slow, hold at least 0.698 ns fast); two abutted instances meet setup by 3.316 ns
  and hold by 0.161 ns across the joint, and the whole row by 0.024 ns and 0.006 ns (the
  west input port's hold at the fast corner); the models agree with the netlist at every
  corner, and two instances, the row of four and the earbud meet every joint and end on
  them.
- `make test-patch-diode-move` (on the first final database) moves a diode named by a
  violation 4 sites and stops on a violation that names no diode of the stage and on a
  diode that the legalizer shifts.

How r37 got there: r35 (the sources before the mends) and r36 (the fixed division
length in the reciprocal, whose identifier path lost 0.55 ns) were stopped before their
detailed routes. r37 reached global route at -0.836 ns (flow figure, slow corner;
release 1.5: -0.891 ns) with no overflow; its detailed route ended with 0 violations at
-1.143 ns extracted. ECO round 1 took it to -0.483 ns, round 2 to -0.149 ns and patch
round 1 to -0.145 ns (release 1.5: -0.761, -0.161 and -0.161 ns). Patch round 2 gives
later clocks and puts 64 diodes at the TAP memories' address inputs; a diode whose net
the route's violations name now moves and the nets are routed again. At f8d32d2 it left
`identifier.reciprocal.q[8]` and `q[5]` at -0.03 ns: the two share a leaf clock net, and
a cell on either clock made the other 1 ps worse, so the rule kept neither. From 44e999a
the registers refused one at a time are tried together on one cell per leaf net, and
the round ended at +0.023 ns, hold 0.082 ns. The first final database then failed `make
check-scan-enable` (6 of 12 memory enables, -0.227 ns at the slow corner), as the ECO
and patch rounds time mode `func`, where `scan_en` is held; patch round 3 sizes the
buffers between `scan_en` and the enable gates (six swaps) with the test pins free. Its
first sign-off run (at f35290e, on the first final database) failed three items of the
project's configuration, each mended since: `rebuilt` (release 1.6's views still
committed), `crossings` (the reset entry still named the synchronizer's second stage)
and `faults` (the `strap_on_chain` fault's command named a chain log that only the
fault's build writes).

`tb/pending` lists what stands open under sign-off: `ancd:goals:power_mw`.

## Targets

Figures name their run. r37 is this branch's layout (release 1.7: final database
after patch round 3, `make final views` at 53dcd6c, sign-off's recording run and `make
own-checks` at 70e9cde), and r31E and r29 are the layouts of releases 1.6 and 1.5.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample period, busy cycles (`bench_sample_busy_cycles`) | at most 768 | 544 | `signoff --only bench`, this branch's sources |
| Sample overruns (`bench_sample_overruns`) | 0 | 0 | same |
| West-to-east latency (`bench_bus_latency_cycles`) | at most 3, same in every mode | 3 in func, capture and shift, on the RTL and on the synthesized and routed r29 netlists (run `modes`) | bench, sign-off's gatesim on r29 (24 of 24 runs pass) |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | r37's sign-off: bench 15 of 15, the five extra runs included; 96.8% of lines, 94.6% of branches; 29 of 30 and 19 of 20 mutants, survivors 12 and 96 (argued under Open items); gatesim 24 of 24 on the final netlist | sign-off on r37 (and on r29 and r31E) |
| Row of four flushed by the minimum reset (16 cycles) | no valid beat after release | none | `make ci-row` |
| Scan shift, 8 internal and 116 bus chains | every pattern at its chain's end | r37 final and placed: 7 chains of 1,047 and one of 1,040, 116 bus chains of 3, all pass; r31E: chains 3 and 4 of 1,045, six of 1,046; r29: 8 of 1,046 | `make netsim-final` and `make netsim` (r37), `make netsim-final` (r29), the ECO's netlist checks (r31E) |
| No memory access while `scan_en` is 1 | every one of the 12 MEN pins 0 in every shift cycle | r37 final: all 12 low in each of 1,111 shift cycles; r37 placed and r31E: all 12 low in each of 1,110; r32 with TAP2's B_MEN ungated: fails; release 1.5 (r30) not held low, by design of that release | `make netsim-final`, `make test-netsim-ungated-final` (r37), `make netsim`, `make test-netsim-ungated` (r32); `make eco-netsim` at 3d771cc (r31E) |
| No slot of another tag filled after a shift | none | the locked bench's `modes` passes on the RTL; r31E's routed netlist passes it (gatesim 24 of 24); release 1.5's placed netlist fails it from every start; r32 placed: `own_tag` follows the strap in every shift cycle, and fails with `own_tag[0]` put back on a chain | bench, sign-off's `gatesim` (r31E), `make netsim` and `make test-netsim-strap` (r32) |
| `scan_en` through the enable gates to MEN | setup and hold met with `scan_en`'s 0 ns budget, `func` period | r37: setup at least 0.782 ns (slow corner), hold at least 0.698 ns (fast corner), 12 of 12 enables, after patch round 3 (before it 6 of 12 failed, worst -0.227 ns); r31E: setup at least 2.019 ns (slow corner), hold at least 0.531 ns (fast corner), 12 of 12 enables | `make check-scan-enable` (r37); `make eco-check-scan-enable` at 3d771cc (r31E) |
| Outputs after a four-state reset | none unknown after release | r37 final and placed (and r35, the sources before the reset mend): none of the 116 bus bits, among them valid, tag, kind and type of both buses, unknown in any of the 1,000 cycles after release, which run past the memory sweep into a configuration read, a sample and a band pair whose read data, residual and band coherence fill the instance's own slots. Fails with `bus_if.hold_valid[1]` left without its reset (36 bits, 4 of them control bits, unknown from edge 264) | `make netsim-final`, `make netsim`, `make netsim-self-test`, r37 and r35 |
| No register samples `rst_n`, or a register that it clears, between clock edges | only the synchronizer's first stage samples `rst_n` | r37 final and placed: passes, `rst_n` clears no register; the sources before the mend (r35 synthesized and placed) fail with 1,145 cells, among them `bus_if.fill_en`, the queue head and pointers, the queue store and 560 operand registers | `make check-reset-final`, `make check-reset`, `make test-check-reset`, r37 and r35 |
| Setup, func, slow corner | WNS 0 | r37: met, 0.023995 ns (`identifier.clip[1]` to `identifier.lanes[2].lane.tap_sum[23]`), recovery 0.493 ns; release 1.6 (r31E): met, 0.007774 ns; r29: met, 0.008 ns (0.007775 ns, `scheduler.factor[1]` to `factor[2]`), no endpoint misses; recovery met, 0.229 ns (r28: 0.024 ns on stored databases; r26: -0.078 ns; r14: -0.508 ns) | sign-off, r37, r29 and r31E |
| Hold, every mode and corner | WNS 0 | r37: met, 0.0821 ns (mode func, fast corner, `identifier.read_addr[6]` to lane 1's TAP memory `A_ADDR[6]`), 0.0876 ns in mode shift; release 1.6 (r31E): met, 0.08168 ns (mode func, fast corner), 0.0986 ns in mode shift; r29: met, worst 0.077 ns (0.077358 ns, mode func, fast corner, lane 1's TAP memory `A_ADDR[7]`; r28: 0.082 ns) | sign-off, r37, r29 and r31E |
| Insertion delay, skew, port-register skew | 2.7 ns, 0.6 ns, 0.3 ns | r37: 2.137 ns, 0.415 ns, 0.213 ns (232 port registers, 1.769 to 1.982 ns); r29 and r31E: 2.133 ns, 0.484 ns, 0.191 ns (r28: 2.132, 0.497, 0.194 ns; r14: 2.137, 0.497, 0.341 ns) | `make check-clock`, r37, r29 and r31E |
| Memory clock ahead of its read registers | 0 to 0.3 ns | 8 of 8 memories within on r37 (0.100 to 0.179 ns) and on r29 (0.099 to 0.180 ns) | `make check-clock`, r37 and r29 |
| Flow's last figures against sign-off's | within 25 ps | r37: setup +0.024 ns (sign-off 0.023995 ns), hold at the fast corner 0.082 ns (sign-off 0.0821 ns); r29: setup +0.008 ns (sign-off 0.007775 ns); hold at the fast corner 0.077 ns (sign-off 0.077358 ns) | `make final` and sign-off, r37 and r29 |
| Starting utilization, aspect ratio, die | 53%, 1.6, at most 3,477,300 um2 | r37: 53.15%, 1.6000, die 2,358.72 x 1,474.20 um (3,477,225 um2); r29: 53.13%, 1.6000, die 2,358.72 x 1,474.20 um | `make check-floorplan` and sign-off `goals`, r37; sign-off `goals`, r29 |
| Region density at synthesis | below 60% | r37: 39.8%, 41.2%, 38.9%, 48.6%; r29: 39.9%, 41.1%, 38.5%, 49.0% | `make check-floorplan`, r37 and r29 |
| Logic cells | about 60,000 planned (72,000 with the flow's synthesis); size check allows 96,000 | r37: 73,362 logic cells (78,245 synthesized cells, 8,720 registers; cell area 1,372,898 um2 placed, 63.0% of the core); 73,225 in the synthesized netlist of r14, r16, r26, r28 and r29 without its buffers, 58,437 (plain Yosys) | sign-off `size`, r37; r14, run r01 |
| Abutted timing, two instances | setup and hold met across the joint and across the whole row | r37: joint 3.316 ns setup (slow), 0.161 ns hold (fast); whole row 0.024 ns setup (slow, the block's own worst path), 0.006 ns hold (fast, the west input port `smp_in[72]`); on the models 3.432 ns (slow) and 0.363 ns (fast), row of four and single instance met (east end hold 0.203 ns slow, 0.047 ns fast). r30 (release 1.5 rebuilt, equal to r29): joint 3.105 ns setup (slow), 0.272 ns hold (fast); whole row 0.008 ns setup (slow), 0.077 ns hold (fast), the block's own worst paths; r31E joint 3.104 ns, 0.272 ns. On the models (r29 and r31E) 3.269 ns (slow) and 0.339 ns (fast); row of four and single instance met on both (east end hold 0.201 ns slow, 0.059 ns fast) | `make abut-timing` (r37, r30), `make abut-models` (r37, r29, r31E) |
| Liberty models against the routed netlist | within 3% or 30 ps | r37 (`views/`): setup and hold exact, clock to output within 0.9 ps at every corner; r31E: setup and hold exact, clock to output within 1.3 ps; r29: setup and hold exact, clock to output within 1.3 ps at every corner | `make check-models`, r37, r29 and r31E |
| Power (`power_mw`), static IR drop | at most 80 mW; IR drop at most 3% per rail | r37: 105.27 mW (open, `tb/pending`; clock 40.0 mW, registers 41.7 mW, memories 14.9 mW, combinational 8.7 mW), 0.201% on VDD (2.41 mV), 0.177% on VSS (2.12 mV); r31E: 104.2 mW (open, `tb/pending`), 0.19% on VDD (2.31 mV); r29: 104.2 mW (sum of sign-off's instance table, typical corner, workload run), 0.19% on VDD (2.31 mV), 0.17% on VSS (2.05 mV) | sign-off `power`, `ir`, r37, r29 and r31E |
| Slew, capacitance, fanout | the libraries' limits | r37: none over; closest lane 2's TAP memory `A_DOUT[10]` 62.39 fF against 64 fF at the slow corner; r29: none over; closest `band_stats.spec_memory.macro/A_DOUT[42]` 63.95 fF against 64 fF at the slow corner (r16: `A_DOUT[34]` 71.93 fF) | sign-off `electrical`, r37 and r29 |
| DRC, LVS, antennas | clean | r37: DRC 3 of 3 (recording run, 862 KLayout rules with the kit's extra rules, density not checked, memories as black boxes), LVS 12 of 12, router 0 violations, 0 antenna nets (sign-off); the stricter antenna deck finds 2 gate shapes over 200 on r37's final GDS, both at 201.8 from Metal4 up (184.3 of it on Metal3) on one input of `bus_if.smp_middle[23]` (a `sg13g2_dfrbpq_1` at (2252.6, 370.4) um), within the 220 that may stand, and none inside a memory (the same on the first final database). r31E: DRC 3 of 3 (recording run with the kit's extra rules; release mode), LVS 12 of 12, router 0 violations, 0 antenna nets (sign-off); the stricter antenna deck finds 4 gates over 200: release 1.5's three and a gate inside TAP1 at 216.0 (`A_REN`, an open item), within the 220 that may stand. r29: DRC passes (in the recording run with the kit's extra rules, density not checked, memories as black boxes; in release mode too), LVS clean (12 of 12), router 0 violations, 0 antenna nets (sign-off); the stricter antenna deck finds 3 gates over 200, at most 200.7, within the 220 that may stand (r28: 3, up to 203.6; r26: 6, up to 256.5) | sign-off, r37, r29 and r31E; stricter deck on r37's, r29's and r31E's GDS |

## Release 1.6

Release 1.6 is a functional ECO of release 1.5's routed layout (`runs/r30_eco.rst`,
`runs/r31_release.rst`). Its RTL, bench and check changes were patches applied to a copy
of the sources, and its layout change a stage of its own, `eco/eco.tcl`, on the final
database of r30, which is release 1.5 rebuilt at 5ae809c with every stage's figures equal
to r29's. The stage put 12 enable gates (`sg13g2_nor2b_1`) 15.6 to 48.1 um from their
memory pins and a tie cell beside each `own_tag` register, took the two registers off
chains 3 and 4, and routed 71 nets with 92,498 held: 0 router violations, 0 antenna nets.

Its sign-off ran as two `signoff run signoff/ancd_eco.toml` commands of their own,
because `make eco-signoff` handed `--release` and `--record` to one run, which refuses
them together ("write it in a run of your own"), and stopped at once. The `--record` run
at e225ee2 wrote r31E's figures (`SIGNOFF PASS ancd_eco: 32 passed; not applicable:
levels, record`, DRC 3 of 3 with the kit's extra rules, `faults` 3 of 3), and with those
figures committed (8c07a22) the `--release` run gave `SIGNOFF PASS ancd_eco: 33 passed;
not applicable: levels` (record 18 of 18, DRC in release mode). `frozen` counted 14 cells
added, none removed, moved or resized, and 64 nets rerouted. The project's own checks on
r31E, each run as its own make target, all passed.

## Release 1.5

Release 1.5 is the layout of run r29, built from a clean checkout: `make NUM_CORES=8
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 4cedade with an empty build
folder, taken on at commit 093598e from round 2 of the patch, whose route had stopped on
one antenna net (`runs/r29_clean_rebuild.rst`). The first ECO round's process was ended
once in its full route, when the build machine stopped every job that was running; the
round ran again from its input with the same command and repeated the stopped run's log.
With r29's views and figures committed (58020ca), `signoff run signoff/ancd.toml
--release` gave `SIGNOFF PASS ancd: 31 passed; not applicable: lock, frozen, levels`. A
second clone built every stage again at the same thread counts and gave every database,
the netlist, the models, the LEF and the SDC files equal to r29's byte for byte. Later,
`make NUM_CORES=8 signoff` in a clean checkout of 5ae809c with an empty build folder ran
in one invocation to `SIGNOFF PASS ancd: 31 passed`, with every own check passed and every
figure equal to r29's (Run times). Setup is met by 0.008 ns (`scheduler.factor[1]` to
`factor[2]`, a 40-stage compare) on four later clocks, hold by 0.077 ns.

## Run times

| Run | Time | Source |
|---|---|---|
| Release 1.5, `make NUM_CORES=8 signoff` from an empty build folder, one invocation | 411 min, to `SIGNOFF PASS ancd: 31 passed` and every own check passed, every figure equal to r29's | clean checkout of 5ae809c |
| r37 (release 1.7), stages on the routed database | ECO rounds 1 and 2 about 125 min each (full routes with two antenna rounds); patch round 1 about 10 min; round 2 about 21 min (two routes of the changed nets, extraction before and after); round 3 10 min; final database, GDS and views 10 min (8 threads); `signoff run --record -j 8` 89 min alone (DRC 51 min, faults 38 min) and 98 min beside `make own-checks`; the own checks of `make signoff` 23 min after it, and `make own-checks NUM_CORES=4` 23 min beside a sign-off run | r37, make logs |
| Release 1.6's ECO half on a finished release 1.5 build | ECO stage 7 min, final database and GDS 3 min, views 3 min (8 threads); `signoff run --record` 55 min (`-j 8`, DRC with the kit's extra rules 50 min); `signoff run --release` 47 min (`-j 6`, DRC in release mode 20 min) | r31E |
| `.ci/run` | about 22 to 30 min | CI and local runs |

## Open items

- `power_mw` is at 105.27 mW against 80 (release 1.7, r37). Registers take 41.7 mW and
  the clock tree 40.0 mW of it. Release 2.0 is to gate the clocks of the register banks;
  until it is laid out the goal stays in `tb/pending`.
- The ECO and patch rounds time mode `func`, in which `scan_en` is held at 0, so they
  do not see the paths from `scan_en` to the memory enables; on r37 they left 6 of them
  failing (-0.227 ns) until patch round 3 sized their buffers. With the test pins free
  the flow's mode also has failing paths, among them paths from `scan_en` to the bus
  queue store (`bus_if.store`); its worst slack read about -3.1 ns on r37's round-2
  database, on a path that was not read. Neither sign-off mode nor the specification
  times them.
- The r37 layout comes from one clean build resumed in its folder as the flow changed
  (`runs/r37_mends.rst`); the committed flow has not been run from a clean checkout to
  the same figures, as release 1.5's was. By r37's stage times a clean build takes about
  8 hours to the final database and about 2 more for the sign-off run and the own checks
  (an estimate: the stages ran in separate sessions).
- Sign-off's `--release` run leaves the extra bench out, so a release run alone does not
  show the six runs of the extra bench; the non-release run of `make signoff` and CI
  run them through coverage and mutants.
- Setup is met by 0.023 ns only on r37 (0.008 ns on r29 and r31E). r37's margin rests
  on later clocks for 20 registers from the patch's second round, and the long compares are still the
  slowest logic: the identifier's reciprocal quotient bits behind a 36-stage compare,
  `scheduler.factor[1]` to `factor[2]` on r29, and the divider's 37-bit remainder
  compare. A faster compare is an RTL change.
- The patch route holds every other net as fixed special shapes. Its antenna passes put
  a diode at the gate pin and route that net again; they stop after three passes. Clock
  nets that cross a changed cell stay held; only leaf nets that the stage itself changes
  are routed again. The optional sizing of round 2 (`ANCD_PATCH_SIZE=1`) left 3 antenna
  nets and is not in the chain. The pass's log line gives a diode's distance "from its
  memory pin" also where the pin is a register's.
- Synthesis with constants carried across module ports (`SYNTH_OPT_HIER`) is slightly
  slower on the netlist than r12c's (evaluator partial products 4.92 against 4.70 ns).
- The identifier lanes' accumulate enable and the gated branches' skew inside units
  (`runs/r12_module_synthesis.rst`) are still as they were.
- The kit's antenna deck made stricter as the closing guide gives it (a diffusion
  protects a gate only at and above the layer that joins it; limit 200 throughout) finds
  3 gates over 200 on r29's GDS (200.7, 200.6, 200.5, standard-cell inputs from Metal4
  up), and on r31E's also one inside TAP1 at (2004.6, 1325.4) um, 216.0 from Metal3, all
  within the 220 that may stand. By position and layer the TAP1 gate is the `A_REN` input
  on the enable net that release 1.6's ECO rerouted from Metal5 to Metal3. The memories'
  LEF gives their inputs no gate area, so neither the flow's antenna check nor sign-off
  counts it (`runs/r31_release.rst`).
- Sign-off's modes hold `scan_en` constant (0 in `func`, 1 in `shift`), so sign-off does
  not time `scan_en` switching through the enable gates to MEN, as it does not at the
  scan cells' SCE pins. `make check-scan-enable` stands in (r37: setup at least 0.782
  ns slow, hold at least 0.698 ns fast; r31E: 2.019 ns and 0.531 ns); `make
  test-check-scan-enable` fails with TAP2's port-B enable ungated and with `scan_en`
  6.0 ns late.
- The locked bench changes the test pins a quarter period after the clock edge. Its
  `modes` run checks slots of tag 3 only, after a shift of ones; the shift simulation
  samples MEN once a cycle without delays, so it sees no glitch.
- Mutant 12 (lane 1's clock-gate test enable stuck at 1, numbered 11 before the reset
  mend drew one mutant more) cannot change an output: it
  only adds clock edges while the lane is idle, when its accumulator holds, its operand
  registers are reloaded before use and its memory write needs the write enable that only
  an enabled lane raises. Mutant 96 (formerly 97, the idle-phase test in the load of
  `log_ok` stuck at 1) cannot either: band finishes are at least about 588 evaluator
  cycles apart and the log sequence takes about 60, so the phase is idle at every load
  (review row V-3).
- In r08 the supply stripes do not keep their pitch across a joint of two instances.
- The reference model has no timing. It sends every set whole at its request, so
  `cut_set` trims the model's beats to the set that the queue cuts short and
  `reset_commit` drops the beats of the sets that the reset discards, and it handles
  a sample waiting in the buffer before a release, where the interface has the release
  first; no run puts a release beside a waiting sample.
- `form_restart` reaches its window (a commit's restart 2 to 5 cycles after the
  evaluator sees a sample) at an offset of 577 cycles measured on these sources; a
  change in the pace of a set can move it out of the window, and the run would then
  pass without exercising the case.
- The memories have no test access through the block: their BIST inputs are tied off and
  the scan chains do not reach the arrays (`doc/integration.rst`, Memory test).

## Using it

Tools that the project needs, all on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD, OpenSTA (`sta`) and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3 with pytest, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`. `BUILD=DIR` puts a build in another folder.

| Command | What it does |
|---|---|
| `make ci NUM_CORES=8` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the row test, and the flow through placement with the floorplan check, the reset check and its failure on a bad database, `signoff run --early`, the netlist simulations, their self-test and `make test-netsim-strap` |
| `make signoff NUM_CORES=8` | every stage from a clean checkout to GDS and the views, then `signoff run signoff/ancd.toml` and every own check below on the final database; it fails if any fails (`SIGNOFF_ARGS=--record` records the figures; `--release` needs a run of its own) |
| `make own-checks` | the own checks of `make signoff` alone, on the final database; it can run beside a `signoff run` of the same build folder |
| `make netsim`, `make netsim-final`, `make netsim-self-test` | scan shift (every chain, all 12 MEN pins low in every shift cycle, `own_tag` following the strap), bus latency and four-state reset simulations of the placed or the final netlist with the placement's chain lengths, and their failure on a faulted netlist |
| `make test-netsim-strap`, `make test-netsim-ungated` | the shift simulation's failure with `bus_if.own_tag[0]` put back on chain 0 as its scan twin, and with TAP2's port-B enable put back on its ungated net (`NETSIM_ODB=` another database) |
| `make check-scan-enable`, `make test-check-scan-enable` | the paths from `scan_en` through the enable gates to the 12 MEN pins, timed in the flow's mode (`scan_en` free) with the routed parasitics at the slow and fast corners, one a session, and its failure with an ungated enable and with a late `scan_en` |
| `make abut-timing`, `make test-abut-timing` | flat timing of two abutted routed instances at the slow and fast corners, constrained by the block's SDC: setup and hold across the joint and across the whole row, and the failure with scaled parasitics |
| `make synth`, `floorplan`, `grid`, `place`, `repair-place`, `cts`, `hold`, `global-route`, `detail-route`, `eco`, `eco2`, `patch`, `patch2`, `patch3`, `final` | the flow stages, each saving a database under `build/flow/`; `floorplan` replaces every register but the bus stages, the synchronizer's first stage and `bus_if.own_tag` with its scan twin, and `place` stitches the chains; `eco` sizes for setup and repairs hold, slew and capacitance on the extracted routed database, then routes the whole design again and stops on open nets; `eco2` (and the optional `eco3`, not in the chain) takes delay cells off failing setup paths, buffers an early port register's clock, moves an over-limit memory output's buffer to its pin, sizes for setup, mends hold at register inputs and routes the whole design again (`ANCD_ECO_ROUTE=changed` routes only the changed nets, then the clock nets that the route left open); `patch` (8 threads, `PATCH_CORES`) moves an over-limit memory output's buffer to its pin and sizes up cells on the failing setup paths on the extracted round-2 database, then routes only the changed nets with every other wire held as fixed special shapes (`flow/patch_route.py`); it stops on a driver left open, and where nets break the antenna rule it runs up to three antenna passes (a diode at each gate pin over the ratio, its net routed again the same way) before it stops; `patch2` (8 threads, `PATCH2_CORES`) gives registers at failing setup ends whose outputs have slack a later clock through a cell beside them and puts an antenna diode at each address input of the TAP memories, routing only their nets in the same way (a diode whose net the route's violations name goes to a free place at least 4 sites from where it was, and the nets are routed again, at most twice; with `ANCD_PATCH_SIZE=1` it also moves buffers to weak far drivers and swaps cells to stronger twins, which is not in the chain; registers that it refuses one at a time are tried again together, one cell for those on one leaf clock net); `patch3` (8 threads, `PATCH3_CORES`) swaps the buffers between `scan_en` and the memory enable gates to stronger twins with the test pins free, until each of those paths has 0.2 ns, and routes their nets in the same way; `final` takes the third patch round's database and writes the netlist, DEF, SPEF at each corner and GDS |
| `NETLIST=file openroad -exit scripts/time_netlist.tcl` | times a synthesized netlist alone (slow corner, no wires) and prints its cell area and the worst arithmetic ends |
| `make picture` | the picture of the final layout (`flow/picture.tcl`, every layer, 3.5 um a pixel) as `build/flow/6_final.png`, the source of the routed pictures in `runs/` from r37 on |
| `make views` | Liberty and SPEF at the slow, typical and fast corners (one corner a session), the SDC of each mode, the LEF abstract (`clk` USE CLOCK), the netlist, the pin table and the GDS, in `build/flow/views/` |
| `make check-models`, `make test-check-models` | every port arc of the three models against the routed netlist with its SPEF, and the check's failure on a model from scaled parasitics |
| `make abut-models`, `make test-abut-models` | two instances, the row of four and the earbud timed on the models at the slow and fast corners, and the failure on a model with a missing arc |
| `make test-pin-order` | the pin table's failure on a bus pin moved off its twin's offset |
| `make check-reset`, `make test-check-reset` (`-final` on the final database) | no register, clock gate or memory samples `rst_n`, or a register that `rst_n` clears, between clock edges, in mode `func`, except the synchronizer's first stage; and the check's failure with the synchronizer's second stage cleared by `rst_n` again |
| `make check-floorplan`, `make test-check-floorplan` | floorplan and scan targets on the placed database, and the check's failure on a turned memory |
| `make check-clock`, `make test-check-clock` | insertion delay, skew, port registers, memory clocks and hold buffers on the routed database (`ANCD_SPEF=placement` judges a tree on placement wires), and the check's failure on a late memory clock |
| `make test-eco-guard` | the ECO stage's open-net check, and its failure on a routed design with one register moved off its wires |
| `make test-patch-guard` | the patch stage's open-driver stop (`stop_on_open_drivers`), and its failure on the same bad design |
| `make test-patch-diode-move` | the patch stage's diode move (`move_diodes_off_violations`) on the final design: a diode named by a route violation goes at least 4 sites off, and the move stops on a violation that names no diode of the stage and on a diode that the legalizer shifts |
| `make test-patch-antenna` | the patch stage's antenna pass (`protect_antenna_pins`) on the routed design: one diode on a named pin's net, and a stop on a report whose pin is on another net |
| `python3 scripts/fit_layer_rc.py BUILD` | fits each routing layer's capacitance per micron to a routed build's extraction |
| `signoff run signoff/ancd.toml` | the whole sign-off on `build/flow`; `-D layout=DIR` judges another layout folder |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases/` from the reference model |

`build/` holds everything that is built and is never committed. A check target on a
build folder rebuilds every stage whose inputs have changed, so after a change of
`flow/` it rebuilds the layout first.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `specification.rst` (the specification with floorplan, clocking and budgets), `interface.rst` (ports, beats, registers, results), `integration.rst` (the guide for the chip), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, with `files.f` |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | the testbench and its open items (`tb/pending`), the vector generator and vectors, the row test, the netlist simulations and the bad inputs of the checks |
| `flow/` | ORFS synthesis settings, the SDC and the own Tcl stages |
| `scripts/` | the floorplan check, the clock check, the reset check, the `scan_en` timing check, the abutted timing, the model checks and the pin table |
| `eco/` | release 1.6's ECO stage, patches and sign-off configuration as at 3d771cc, where they run; outside the build and CI here |
| `signoff/` | the sign-off configuration `ancd.toml` and the locked limits |
| `views/` | release 1.7's LEF abstract and Liberty models (r37), written by `make views` |
| `runs/` | the table of runs, the records of runs that decided something, and `signoff.csv`, the recorded figures of releases 1.7 (`ancd`, r37) and 1.6 (`ancd_eco`) |

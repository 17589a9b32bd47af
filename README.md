# akita-ancd

`ancd` is the occlusion, wind and howling-margin detector with feedback gain scheduler of an
ANC processor. It identifies the speaker-to-error and feedforward-to-error paths with a
joint normalized LMS over 2 x 512 taps, keeps smoothed spectra of the two microphones for
wind detection, evaluates the identified path against the running feedback filter for fit
and howling margin, and morphs the feedback filter between two coefficient sets at a
limited rate. It runs at 147.456 MHz (768 cycles per 192 kHz sample) and is hardened on
IHP SG13G2 as one flat, abuttable macro with eight SRAMs, so that four instances abut in a
row on a headset die and one stands alone on an earbud die.

![Routed layout](runs/r31_eco_route.png)

The picture is the routed design of release 1.6 (run r31E; release 1.5, run r29, looks
the same at this scale, `runs/r29_route.png`): memories TAP0/TAP1 on the
north edge, HIST_SPK/SPEC and HIST_FF/COEF in the inner rows, TAP2/TAP3 on the south
edge, the bus pins on the west and east edges of the centre band, clock and test pins on
the north edge, and the TopMetal1 supply stripes over the whole height.

## Status

Release 1.6 is a functional ECO of release 1.5 (`runs/r30_eco.rst`,
`runs/r31_release.rst`). While
`scan_en` is 1 every memory's macro enable (MEN, 12 pins) is held at 0, and the two
registers of `bus_if.own_tag` are off the scan chains, so they hold the `inst_tag` strap
through a shift and the slot fill never takes a slot of another instance's tag (review
rows V-1 and V-2, and EC-1 to EC-5 on the plan of the ECO). `rtl/`, `tb/`, `tests/`,
`scripts/` and `flow/` stay as release 1.5 has them, so that `make` still rebuilds release
1.5's database; the RTL, bench and check changes are patches in `eco/` that `make
eco-sources` applies to a copy in `build/eco/src`, and the layout change is a stage of its
own, `eco/eco.tcl` (`make eco-layout`), on release 1.5's final database built in the same
checkout. `signoff/ancd_eco.toml` judges it, with the locked limits, a `[frozen]` table
against release 1.5's final database and its own goals; `signoff/ancd.toml` goes on
judging release 1.5.

Release 1.6 signs off. Its layout is run r31E (`runs/r31_release.rst`): `make eco-layout
eco-final eco-views` on the final database of r30, which is release 1.5 rebuilt in this
checkout with empty build folders by `make NUM_CORES=8 final` (every stage's figures equal
r29's, and `make views` there gives LEF and Liberty files equal byte for byte to the
committed `views/`). `signoff run signoff/ancd_eco.toml --release` on r31E, with r31E's figures in
`runs/signoff.csv` (8c07a22), gives `SIGNOFF PASS ancd_eco: 33 passed; not applicable:
levels` (`record` 18 of 18, `faults` 3 of 3, DRC in release mode), after a `--record` run of its own wrote r31E's
figures to `runs/signoff.csv` (`SIGNOFF PASS ancd_eco: 32 passed; not applicable: levels, record`, with `drc` 3 of 3 under the kit's extra rules, density not checked and the memories as black boxes, and `faults` 3 of 3). `frozen` counts 14 cells added and none
removed, moved or resized, and 64 nets rerouted (the goals allow 16 and 120); `slack` gives setup
0.007774 ns (release 1.5: 0.007775 ns) and hold 0.08168 ns (release 1.5: 0.077358 ns);
`equiv` and `rtl` hold `scan_en` at 0 and so prove mode `func` only (the gates pass
their enables there); `gatesim` runs the patched bench, `modes` included, on the
resynthesized and the routed netlists. The stage put the 12 gates (`sg13g2_nor2b_1`)
15.6 to 48.1 um from their pins and a tie cell (`sg13g2_tielo`) 2.7 and 5.4 um from each
`own_tag` register, in place of 21 fill cells, joined chains 3 and 4 round `own_tag`
(1,045 registers each, the other six 1,046), and routed 71 nets (40 changed, 31 whose
low wires crossed a new cell) with 92,498 held: 0 router violations, no open driver, 0
antenna nets. The flow's extracted timing: setup 0.008 ns (as release 1.5), hold 0.082
ns (release 1.5: 0.077 ns), in mode `shift` hold 0.098 ns; the memory enable paths lost
0.09 to 0.31 ns of setup and kept at least 1.366 ns, and their hold rose to at least
0.208 ns (0.153 ns before). `make eco-signoff` ran the project's checks on r31E and
every one passed: `eco-netsim` (all 12 MEN pins low in each of 1,110 shift cycles,
`own_tag` following the strap, 351 registers off the chains) and its self-test,
`test-eco-netsim-release` and `test-eco-ungated` (the shift simulation's failure on
release 1.5's final netlist and on r31E with TAP2's port-B enable ungated),
`eco-check-scan-enable` (setup at least 2.019 ns slow, hold at least 0.531 ns fast) and
its failure test, and on r31E's layout `check-clock` (insertion 2.133 ns, skew 0.484 ns,
port registers 0.191 ns), `abut-timing` (joint setup 3.104 ns, hold 0.272 ns),
`check-models` (clock to output within 1.3 ps) and `abut-models` (joint setup 3.269 ns
slow, hold 0.339 ns fast). The sign-off step of that target stopped at once, since
`--release` and `--record` cannot share a run; each then ran on its own. The stage
repeats: a second run at 8 threads in a folder of its own gave `7_eco.odb`, its DEF, the
chain lengths and the lists of cells and nets equal to r31E's byte for byte. In this
checkout, release 1.5's half of `make signoff` on r30 gave `SIGNOFF PASS ancd: 32 passed;
not applicable: frozen, levels`, and every own check after it passed.

The first ECO on the same start, r30E, tied the `own_tag` registers' SCD and SCE to an
existing tie-low net 433 um away (`net784`, TAP1's `A_BM[0]`). It signed off too
(`SIGNOFF PASS ancd_eco: 33 passed; not applicable: levels` at 8ba8fc7), and its stage
repeated byte for byte at the same thread count. The stricter antenna deck then found a
new gate inside TAP1 at 216.0 on r30E's GDS, which was taken for `net784`; r31E gives
the registers tie cells of their own and leaves `net784` as release 1.5 has it. The same
gate is on r31E's GDS at the same ratio, so it is not on `net784`: by position and by
layer it is TAP1's `A_REN` input, on the enable net that the ECO rerouted from Metal5 to
Metal3 (an open item below). The rest of r31E equals r30E (`runs/r30_eco.rst`).

The stage ran first as a rehearsal (r30R) on r30's detailed-route database, where
`signoff run signoff/ancd_eco.toml`, judged against that start, passed `frozen` (12
cells added; none removed, moved or resized; 66 nets rerouted), `equiv` (with `scan_en`
at 0 only), `rtl`, `gatesim` (24 of 24, `modes` included), `routing`, `lvs` (12 of 12),
`structure`, `crossings`, `clocks`, `sdc` and the other timing set-up checks; its
`slack`, `antenna` and `electrical` misses were the start's own. On release 1.5's placed
netlist (whose chains are the final netlist's) the patched shift simulation fails with
all 12 enables toggling and `own_tag` differing from the strap in 553 and 574 of 1,109
cycles, and the patched `modes` run fails in sign-off's `gatesim` from every start
(`empty slot ... of tag 3 filled ... at the first edge after a shift`). On the patched
RTL the bench (15 of 15), coverage and mutants pass (survivors 11 and 97, as in release
1.5).

Release 1.5 is the layout of run r29, built from a clean checkout: `make NUM_CORES=8
signoff SIGNOFF_ARGS=--record` in a fresh clone of commit 4cedade with an empty build
folder, taken on at commit 093598e from round 2 of the patch, whose route had stopped on
one antenna net (`runs/r29_clean_rebuild.rst`). Every stage from synthesis to the GDS
and the views comes from committed scripts; no stored database of an earlier run is in
it. `signoff run` in that run gave 29 passes and one miss, `rebuilt`, on the three
timing views only, since r28's were still committed; the views in `views/` and the
figures in `runs/signoff.csv` are now r29's (LEF unchanged). With those files committed
(58020ca), `signoff run signoff/ancd.toml --release` on r29's layout gives `SIGNOFF PASS
ancd: 31 passed; not applicable: lock, frozen, levels` (record 18 of 18, rebuilt 4 of 4,
DRC in release mode). Every one of the project's own checks that `make signoff` lists
passed in r29's run, and `make test-patch-antenna` passed on r29's database.
`signoff/pending` stays removed: nothing is left to fail.

The stages repeat: a second clone built every stage at the same thread counts in a
build folder of its own, up to the second ECO round at 8babc43 (flow files equal to
4cedade's) and from the patch rounds to the views at 93c96b2, and every database, the
netlist, the models, the LEF and the SDC files equal r29's byte for byte (global route:
the same guides and log; GDS and SPEF: equal but for their time stamps). The committed
views therefore equal what `make views` builds from a clean checkout. r29 itself was
stopped once by the end of a working session during the first ECO round, which then
ran again from its input and repeated the stopped run's log; in r29 round 1 of the patch
was not run again after 093598e (marked up to date), and the second clone's run of it
at 93c96b2 gave the same database. In that clone, `make NUM_CORES=8 signoff` (at bcf45c0) then gave `SIGNOFF PASS ancd: 31
passed; not applicable: lock, frozen, levels` (record 18 of 18 against r29's figures,
rebuilt 4 of 4, DRC 3 of 3 with the kit's extra rules); its own checks were still
running when this was written. No single `make signoff` ran from an empty folder to its
verdict (`runs/r29_clean_rebuild.rst`).

The patch stage now repairs its own antenna nets: where its check finds a net over the
ratio, it runs up to three antenna passes in sessions of their own, each putting a
`sg13g2_antennanp` at every gate pin that the report names and routing those nets with
every other wire held (`make test-patch-antenna` shows the pass on a routed design and
its stop on a report whose pin is on another net). In r29 one pass put one diode at
`scheduler.mem_addr[2]/D` and left 0 antenna nets.

r29's layout is its own: the first ECO round ended at -0.761 ns against r14's -0.508
ns, round 2 at -0.161 ns against r15C's -0.109 ns, and the second patch round gave four
registers a later clock. Setup is met by 0.008 ns (sign-off 0.007775 ns,
`scheduler.factor[1]` to `factor[2]`, a 40-stage compare), hold by 0.077 ns (fast
corner). Release 1.4 (r28, `runs/r28_release.rst`) met setup by 0.024 ns but stood on
stored databases that no committed script reproduces.

Every stage that writes a database runs at a fixed thread count, whatever `NUM_CORES`
is, because the router's, the placer's and the repairs' results depend on it: `make eco2`
at `ECO2_CORES` (7, the count at which it reproduces r15C's route), synthesis to global
route, `make final`, `make views` and the ECO stage at 8 (`LAYOUT_CORES`,
`ECO_STAGE_CORES`), and `make detail-route`, `make eco`, `make patch` and `make patch2` at
8 (`ROUTE_CORES`, `ECO_CORES`, `PATCH_CORES`, `PATCH2_CORES`). `NUM_CORES` sets only the
checks. Until release 1.6, synthesis to global route, the final stage and the views ran
at `NUM_CORES`, whose default (4) is not the count that built release 1.5 (8); r29 and
its repeat were run with `NUM_CORES=8`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample period, busy cycles (`bench_sample_busy_cycles`) | at most 768 | 544 | `signoff --only bench`, commit d63e6ae |
| Sample overruns (`bench_sample_overruns`) | 0 | 0 | same |
| West-to-east latency (`bench_bus_latency_cycles`) | at most 3, same in every mode | 3 in func, capture and shift, on the RTL and on the synthesized and routed r29 netlists (run `modes`) | bench, sign-off's gatesim on r29 (24 of 24 runs pass) |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | every bench run passes; 96.3% of lines, 93.9% of branches; 29 of 30 and 19 of 20 mutants, survivors 11 and 97 (argued below) | `signoff --only bench,coverage,mutants`, commit 300c698, and sign-off on r29 |
| Row of four flushed by the minimum reset (16 cycles) | no valid beat after release | none | `make ci-row` |
| Scan shift, 8 internal and 116 bus chains | every pattern at its chain's end | r29: 8 chains of 1,046 registers, 116 bus chains of 3, all pass | `make netsim-final`, r29 |
| Release 1.6: no memory access while `scan_en` is 1 | every one of the 12 MEN pins 0 in every shift cycle | r31E (as r30E): all 12 low in each of 1,110 shift cycles; with TAP2's B_MEN ungated, high in 496; release 1.5's final netlist (r30): 12 of 12 not held low | patched `tests/netlist` (`make eco-netsim`, `make test-eco-ungated`), `runs/r30_eco.rst`, `runs/r31_release.rst` |
| Release 1.6: no slot of another tag filled after a shift | none | patched RTL and resynthesized netlist pass `modes`; r31E's netlist passes (gatesim 24 of 24, as r30E's); release 1.5's placed netlist fails from every start | patched bench, sign-off's `gatesim` |
| Release 1.6: `scan_en` through the enable gates to MEN | setup and hold met with `scan_en`'s 0 ns budget, `func` period | r31E: setup at least 2.019 ns (slow corner), hold at least 0.531 ns (fast corner), 12 of 12 enables | `make eco-check-scan-enable`, r31E |
| Release 1.6: bounds of the change | no start cell removed, moved or resized; at most 16 cells added and 120 nets rerouted | r31E: 14 added (12 gates, 2 tie cells), 0 removed, 0 moved, 0 resized, 64 nets rerouted | sign-off `frozen` and `goals` (`signoff/ancd_eco.toml`), r31E |
| Outputs after a four-state reset | none unknown | none of 116 bus output bits unknown in the 50 cycles after release | `make netsim-final`, r29 |
| Setup, func, slow corner | WNS 0 | release 1.6 (r31E): met, 0.007774 ns; r29: met, 0.008 ns (0.007775 ns, `scheduler.factor[1]` to `factor[2]`), no endpoint misses; recovery met, 0.229 ns (r28: 0.024 ns on stored databases; r26: -0.078 ns; r14: -0.508 ns) | sign-off, r29 and r31E |
| Hold, every mode and corner | WNS 0 | release 1.6 (r31E): met, 0.08168 ns (mode func, fast corner), 0.0986 ns in mode shift; r29: met, worst 0.077 ns (0.077358 ns, mode func, fast corner, lane 1's TAP memory `A_ADDR[7]`; r28: 0.082 ns) | sign-off, r29 and r31E |
| Insertion delay, skew, port-register skew | 2.7 ns, 0.6 ns, 0.3 ns | r29 and r31E: 2.133 ns, 0.484 ns, 0.191 ns (r28: 2.132, 0.497, 0.194 ns; r14: 2.137, 0.497, 0.341 ns) | `make check-clock`, r29 and r31E |
| Memory clock ahead of its read registers | 0 to 0.3 ns | 8 of 8 memories within on r29 (0.099 to 0.180 ns) | `make check-clock`, r29 |
| Flow's last figures against sign-off's | within 25 ps | r29: setup +0.008 ns (sign-off 0.007775 ns); hold at the fast corner 0.077 ns (sign-off 0.077358 ns) | `make final` and sign-off, r29 |
| Starting utilization, aspect ratio, die | 53%, 1.6, at most 3,477,300 um2 | r29: 53.13%, 1.6000, die 2,358.72 x 1,474.20 um | `make check-floorplan`, sign-off `goals`, r29 |
| Region density at synthesis | below 60% | 39.9%, 41.1%, 38.5%, 49.0% | `make check-floorplan`, r29 |
| Logic cells | about 60,000 planned (72,000 with the flow's synthesis); size check allows 96,000 | 73,225 in the synthesized netlist of r14, r16, r26, r28 and r29 without its buffers, 58,437 (plain Yosys) | r14, run r01 |
| Abutted timing, two instances | setup and hold met across the joint | r31E flat: 3.104 ns setup (slow), 0.272 ns hold (fast); on the models 3.269 ns and 0.339 ns. r29 flat: 3.105 ns setup (slow), 0.272 ns hold (fast); on the models 3.269 ns (slow), 0.339 ns (fast); row of four and single instance met on both (east end hold 0.201 ns slow, 0.059 ns fast). The script's closing line, the whole row's WNS (r29 slow: setup -0.796 ns, hold -1.379 ns; r28: -0.981, -1.388 ns), also times the row's outer ports and the instances' internal paths under the row's own constraints, without the block's exceptions; it is not one of the script's checks, and its paths were not read | `make abut-timing`, `make abut-models`, r29 and r31E |
| Liberty models against the routed netlist | within 3% or 30 ps | r31E (`eco/views/`): setup and hold exact, clock to output within 1.3 ps; r29: setup and hold exact, clock to output within 1.3 ps at every corner | `make check-models`, r29 and r31E |
| Power, static IR drop | IR drop at most 3% per rail | r31E: 104.2 mW, 0.19% on VDD (2.31 mV); r29: 104.2 mW (sum of sign-off's instance table, typical corner, workload run); 0.19% on VDD (2.31 mV), 0.17% on VSS (2.05 mV) | sign-off `power`, `ir`, r29 and r31E |
| Slew, capacitance, fanout | the libraries' limits | r29: none over; closest `band_stats.spec_memory.macro/A_DOUT[42]` 63.95 fF against 64 fF at the slow corner (r16: `A_DOUT[34]` 71.93 fF) | sign-off `electrical`, r29 |
| DRC, LVS, antennas | clean | r31E: DRC 3 of 3 (recording run with the kit's extra rules; release mode), LVS 12 of 12, router 0 violations, 0 antenna nets (sign-off); the stricter antenna deck finds 4 gates over 200: release 1.5's three and a gate inside TAP1 at 216.0 (`A_REN`, an open item), within the 220 that may stand. r29: DRC passes (in the recording run with the kit's extra rules, density not checked, memories as black boxes; in release mode too), LVS clean (12 of 12), router 0 violations, 0 antenna nets (sign-off); the stricter antenna deck finds 3 gates over 200, at most 200.7, within the 220 that may stand (r28: 3, up to 203.6; r26: 6, up to 256.5) | sign-off, r29 and r31E; stricter deck on r29's and r31E's GDS |

## Open items

- Setup is met by 0.008 ns only (r29). The margin rests on four later clocks, and the
  long compares are still the slowest logic: `scheduler.factor[1]` to `factor[2]` on
  r29, the divider's 37-bit remainder compare (`band_stats.divider.remainder[34]` to
  `[35]`, given later clocks) on r28 and r29. A faster compare is an RTL change.
- r29 was not built in one uninterrupted run: the first ECO round ran twice (the first
  was stopped), and round 2 of the patch ran again after 093598e with round 1's
  database marked up to date (see Status). No single `make signoff` of the release
  commit has run from an empty folder to its verdict; a second clone built every stage
  again and gave the same layout and views byte for byte (GDS and SPEF but for time
  stamps), and `make signoff` there gave SIGNOFF PASS (31 passed); its own checks had
  not finished when this was written (r29's all passed on the same files).
- The patch route holds every other net as fixed special shapes. Its antenna passes
  (093598e) put a diode at the gate pin and route that net again; they stop after three
  passes. Clock nets that cross a changed cell stay held; only leaf nets that the stage
  itself changes are routed again. The optional sizing of round 2 (`ANCD_PATCH_SIZE=1`;
  r24, r25, before the antenna passes) left 3 antenna nets and is not in the chain. The
  pass's log line gives a diode's distance "from its memory pin" also where the pin is a
  register's.
- Synthesis with constants carried across module ports (`SYNTH_OPT_HIER`) is slightly
  slower on the netlist than r12c's (evaluator partial products 4.92 against 4.70 ns),
  and the global route read -0.833 ns against r12c's -0.712 ns.
- The identifier lanes' accumulate enable and the gated branches' skew inside units
  (`runs/r12_module_synthesis.rst`) are still as they were.
- The kit's antenna deck made stricter as the closing guide gives it (a diffusion
  protects a gate only at and above the layer that joins it; limit 200 throughout), run
  on r29's GDS, finds 3 gates over 200, all standard-cell inputs and all within the 220
  that may stand: `_087176_` (`sg13g2_o21ai_1`) 200.7, the port buffer `output31590`
  200.6 and `place31042` 200.5, each from Metal4 up. On r28 it found 3, among them the
  gate behind lane 2's `B_ADDR[4]` at 203.6, whose diode joins its net above Metal2;
  r29 has none at a memory pin. On r26 it found one gate
  behind an address input of each TAP memory, up to 256.5; the memory's own GDS is clean
  under the same deck, so those came from the top's wires, which the memories' LEF (no
  gate area on inputs) hides from the flow and from sign-off (`runs/r28_release.rst`).
  The other memories' inputs have no diode; the deck found none of them over the ratio.
- In release 1.5 a scan shift can write the memories, and the `inst_tag` register is on
  a chain (review rows V-1 and V-2); release 1.6 changes both. With either release the
  user resets the row after a shift.
- `make signoff` has not run as one command through the ECO: on this checkout its
  release 1.5 half ran whole on r30 (SIGNOFF PASS, every own check passed), and the
  ECO's half ran on r31E as `make eco-signoff` (its checks) and two `signoff run`
  commands (`--record`, then `--release`). No run has started from an empty build
  folder since r30.
- In release 1.6 the stricter antenna deck finds one gate over 200 that release 1.5
  does not have: inside TAP1 at (2004.6, 1325.4) um, 216.0 from Metal3, within the 220
  that may stand. By position and by layer it is TAP1's `A_REN` input on `net23660`,
  which fed `A_MEN` too and now also feeds that enable's gate; the ECO's route laid its
  446 um on Metal3, where release 1.5 had it on Metal5. The memories' LEF gives their
  inputs no gate area, so neither the ECO stage's antenna check nor sign-off counts it.
  A diode beside the pin (as at the TAP memories' address inputs) or a route that keeps
  the changed enable nets on their old layers would take it back under 200
  (`runs/r31_release.rst`).
- Sign-off's modes hold `scan_en` constant (0 in `func`, 1 in `shift`), so sign-off does
  not time `scan_en` switching through the new gates to MEN, as it does not at the scan
  cells' SCE pins. The project's own check stands in for the gates: `make
  eco-check-scan-enable` times the 12 paths from `scan_en` to MEN in the flow's mode
  (`scan_en` free, its budget of 0 ns, the `func` period), one corner a session, on
  r31E (as on r30E): setup at least 2.019 ns (slow corner), hold at least 0.531 ns (fast
  corner);
  `make test-eco-check-scan-enable` shows it failing on release 1.5's layout (12 enables
  with no path from `scan_en`) and with `scan_en` 6.0 ns late (setup down to -4.003 ns).
- The floorplan check is not patched for release 1.6: its keep-out item would count the
  gates, which the ECO places beside the memory pins by design, and the fill. It stays a
  check of release 1.5's placed database, which `frozen` holds the ECO to; the ECO's
  chains are checked by the patched netlist chain trace.
- The patched bench changes the test pins a quarter period after the clock edge: at the
  edge, the netlist simulation let the `own_tag` scan register see the new `scan_en`
  before the slot fill did, which hid the miss on release 1.5. Release 1.5's bench keeps
  the old timing. The patched `modes` run checks slots of tag 3 only, after a shift of
  ones; the shift simulation samples MEN once a cycle without delays, so it sees no
  glitch.
- Mutant 11 (lane 1's clock-gate test enable stuck at 1) cannot change an output: it
  only adds clock edges while the lane is idle, when its accumulator holds, its operand
  registers are reloaded before use and its memory write needs the write enable that only
  an enabled lane raises. The gate still saves power. Mutant 97 (the idle-phase test in
  the load of `log_ok` stuck at 1) cannot either: band finishes are at least about 588
  evaluator cycles apart and the log sequence takes about 60, so the phase is idle at
  every load (review row V-3).
- In r08 the supply stripes do not keep their pitch across a joint of two instances.

## Using it

Tools that the project needs, all on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD, OpenSTA (`sta`) and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3 with pytest, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci NUM_CORES=8` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the row test, and the flow through placement with the floorplan check, `signoff run --early` and the netlist simulations, each check with its self-test |
| `make ci NUM_CORES=8` (part `ci-eco`) | also builds the ECO's patched copy and runs `signoff run signoff/ancd_eco.toml --only lock,design,bench,coverage,mutants` on it |
| `make signoff NUM_CORES=8` | every stage from a clean checkout to GDS and the views, then `signoff run signoff/ancd.toml` and every own check below, then `make eco-signoff`; it fails if any fails (`SIGNOFF_ARGS=--record` records the figures) |
| `make eco-sources`, `make eco-synth` | the patched copy of `rtl/`, `tb/`, `tests/`, `scripts/` and `design.json` in `build/eco/src` (the patches in `eco/`, applied in name order, the copy updated by content), and the synthesis of its RTL in `build/eco/synth`, the reference of the ECO's `equiv` |
| `make eco-layout`, `make eco-final`, `make eco-views` | the ECO stage (`eco/eco.tcl`, 8 threads, `ECO_STAGE_CORES`) on `build/flow/6_final.odb`: an enable gate beside each memory enable in use, `own_tag` off its chain by connection changes with its SCD and SCE on a tie cell of its own, only the changed nets routed with every other wire held (`flow/patch_route.py`), extraction, open-driver and antenna checks with up to three antenna passes, timing in both modes, and the chain lengths in `build/eco/flow/7_eco_chains.log`; then the final database, GDS and views of the ECO's layout in `build/eco/flow` by the release's own rules |
| `make eco-netsim`, `make eco-netsim-self-test` | the patched netlist simulations on the ECO's final netlist with its own chain lengths (every MEN low in each shift cycle, `own_tag` following the strap, 351 registers off the chains), and their failure on a broken netlist |
| `make test-eco-netsim-release`, `make test-eco-ungated` | the patched shift simulation's failure on release 1.5's final netlist, and on the ECO's layout with TAP2's port-B enable put back on its ungated net |
| `make eco-check-scan-enable`, `make test-eco-check-scan-enable` | the paths from `scan_en` through the enable gates to the 12 MEN pins, timed in the flow's mode (`scan_en` free) with the ECO layout's parasitics at the slow and fast corners, one a session (patched `scripts/check_scan_enable.tcl`); and its failure on release 1.5's layout and with a late `scan_en` |
| `make eco-signoff` | `signoff run signoff/ancd_eco.toml`, the six ECO checks above, and the clock, abutted-timing and model checks on the ECO's layout |
| `make synth`, `floorplan`, `grid`, `place`, `repair-place`, `cts`, `hold`, `global-route`, `detail-route`, `eco`, `eco2`, `patch`, `patch2`, `final` | the flow stages, each saving a database under `build/flow/`; `eco` sizes for setup and repairs hold, slew and capacitance on the extracted routed database, then routes the whole design again and stops on open nets; `eco2` (and the optional `eco3`, not in the chain) takes delay cells off failing setup paths, buffers an early port register's clock, moves an over-limit memory output's buffer to its pin, sizes for setup, mends hold at register inputs and routes the whole design again (`ANCD_ECO_ROUTE=changed` routes only the changed nets, then the clock nets that the route left open); `patch` (8 threads, `PATCH_CORES`) moves an over-limit memory output's buffer to its pin and sizes up cells on the failing setup paths on the extracted round-2 database, then routes only the changed nets with every other wire held as fixed special shapes (`flow/patch_route.py`); it stops on a driver left open, and where nets break the antenna rule it runs up to three antenna passes (a diode at each gate pin over the ratio, its net routed again the same way) before it stops; `patch2` (8 threads, `PATCH2_CORES`) gives registers at failing setup ends whose outputs have slack a later clock through a cell beside them and puts an antenna diode at each address input of the TAP memories, routing only their nets in the same way (with `ANCD_PATCH_SIZE=1` it also moves buffers to weak far drivers and swaps cells to stronger twins, which is not in the chain); `final` takes the second patch round's database and writes the netlist, DEF, SPEF at each corner and GDS |
| `NETLIST=file openroad -exit scripts/time_netlist.tcl` | times a synthesized netlist alone (slow corner, no wires) and prints its cell area and the worst arithmetic ends |
| `make views` | Liberty and SPEF at the slow, typical and fast corners (one corner a session), the SDC of each mode, the LEF abstract, the netlist, the pin table and the GDS, in `build/flow/views/` |
| `make check-models`, `make test-check-models` | every port arc of the three models against the routed netlist with its SPEF, and the check's failure on a model from scaled parasitics |
| `make abut-models`, `make test-abut-models` | two instances, the row of four and the earbud timed on the models at the slow and fast corners, and the failure on a model with a missing arc |
| `make test-pin-order` | the pin table's failure on a bus pin moved off its twin's offset |
| `make check-floorplan`, `make test-check-floorplan` | floorplan and scan targets on the placed database, and the check's failure on a turned memory |
| `make netsim`, `make netsim-final`, `make netsim-self-test` | scan shift, bus latency and four-state reset simulations of the placed or the final netlist, and their failure on a broken netlist |
| `make check-clock`, `make test-check-clock` | insertion delay, skew, port registers, memory clocks and hold buffers on the routed database (`ANCD_SPEF=placement` judges a tree on placement wires), and the check's failure on a late memory clock |
| `make test-eco-guard` | the ECO stage's open-net check, and its failure on a routed design with one register moved off its wires |
| `make test-patch-guard` | the patch stage's open-driver stop (`stop_on_open_drivers`), and its failure on the same bad design |
| `make test-patch-antenna` | the patch stage's antenna pass (`protect_antenna_pins`) on the routed design: one diode on a named pin's net, and a stop on a report whose pin is on another net |
| `python3 scripts/fit_layer_rc.py BUILD` | fits each routing layer's capacitance per micron to a routed build's extraction |
| `make abut-timing`, `make test-abut-timing` | flat timing of two abutted routed instances at the slow and fast corners, and its failure with scaled parasitics |
| `signoff run signoff/ancd.toml` | the whole sign-off on `build/flow`; `-D layout=DIR` judges another layout folder |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases/` from the reference model |

`build/` holds everything that is built and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `specification.rst` (the specification with floorplan, clocking and budgets), `interface.rst` (ports, beats, registers, results), `integration.rst` (the guide for the chip), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, with `files.f` |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | the testbench, the vector generator and vectors, the row test, the netlist simulations and the bad inputs of the checks |
| `flow/` | ORFS synthesis settings, the SDC and the own Tcl stages |
| `scripts/` | the floorplan check, the clock check, the abutted timing, the model checks and the pin table |
| `signoff/` | the sign-off configurations (`ancd.toml` for release 1.5, `ancd_eco.toml` for the ECO of release 1.6) and the locked limits |
| `eco/` | the ECO of release 1.6: its patches of the RTL, the bench and the netlist checks and its `scan_en` timing check, its stage `eco.tcl`, and its views (`eco/views/`, generated by `make eco-views`) |
| `views/` | release 1.5's LEF abstract and Liberty models, generated by `make views` (`flow/views.tcl`) |
| `runs/` | the table of runs and the records of runs that decided something |

# akita-ancd

`ancd` is the occlusion, wind and howling-margin detector with feedback gain scheduler of an
ANC processor. It identifies the speaker-to-error and feedforward-to-error paths with a
joint normalized LMS over 2 x 512 taps, keeps smoothed spectra of the two microphones for
wind detection, evaluates the identified path against the running feedback filter for fit
and howling margin, and morphs the feedback filter between two coefficient sets at a
limited rate. It runs at 147.456 MHz (768 cycles per 192 kHz sample) and is hardened on
IHP SG13G2 as one flat, abuttable macro with eight SRAMs, so that four instances abut in a
row on a headset die and one stands alone on an earbud die.

![Routed layout](runs/r26_route.png)

The picture is the routed design of release 1.3 (run r26): memories TAP0/TAP1 on the
north edge, HIST_SPK/SPEC and HIST_FF/COEF in the inner rows, TAP2/TAP3 on the south
edge, the bus pins on the west and east edges of the centre band, clock and test pins on
the north edge, and the TopMetal1 supply stripes over the whole height.

## Status

Release 1.3 is **not signed off**. Its layout is run r26 (the flow of commit eb9a1cf,
recorded in `runs/r26_release.rst`): r14's first ECO round, the second round of run r15C
(`runs/r15_eco_rounds.rst`) and the held-wire patch (`make patch`,
`runs/r23_patch.rst`), taken through `make final` and `make views`. The views in `views/`
(LEF abstract and Liberty at three corners), `runs/signoff.csv` and `signoff/pending` are
r26's. Sign-off passes every item on r26 but one: setup misses by 0.078 ns on 3 endpoints
at the slow corner in mode `func` (TNS -0.17 ns), through a lane's tap sum and the
divider's remainder compare. The capacitance miss of release 1.2 (`A_DOUT[34]`, 71.93 fF)
is gone: the patch moved its buffer to the pin and routed only the changed nets, with
every other wire held. Recovery and hold are met in every mode and corner, and every one
of the project's own checks passes. Release 1.2 (run r16, setup -0.109 ns) is
superseded.

`make signoff` was run on r26 in two halves side by side (`signoff run
signoff/ancd.toml -D layout=build/flow --record` and the own checks that the target
lists), with the stages up to round 2 taken from r14 and r15C rather than rebuilt. That
run's verdict was `SIGNOFF FAIL` on `slack` (open), on `electrical`, only because the
pending row of release 1.2 was no longer needed, and on `rebuilt`, which only said that
`views/` in that clone was still r16's. DRC with the kit's extra rules, LVS, grid,
routing and antennas pass. With the views, `pending` and `runs/signoff.csv` of r26 committed (66e56e8), `signoff run
signoff/ancd.toml --release` on the same layout gives `SIGNOFF FAIL` on `slack` alone (30
items pass, `rebuilt`, `electrical`, `faults` and `record` among them).

Round 2 reproduces r15C's database only at 7 threads, because the router's result
depends on the thread count, so `make eco2` runs at `ECO2_CORES` (7) and `make patch` at
`PATCH_CORES` (8) whatever `NUM_CORES` is. Round 2's script has changed since f62b7cd (a
memory output's buffer moved to its pin, a changed-net route and a rebuffer switch, both
off by default, and its shared procedures moved to `flow/eco_common.tcl`), but none of
the changes acts on r14's database, which has no memory output over its limit; round 2
was not run again with the new script. `make grid` now sets its supply rules through
`add_supply_connections`, the same rules as before. Since eb9a1cf, `flow/patch.tcl` has
changed only in its header comment and in moving its open-driver stop into
`stop_on_open_drivers` (`flow/eco_common.tcl`); r26 was not run again with it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample period, busy cycles (`bench_sample_busy_cycles`) | at most 768 | 544 | `signoff --only bench`, commit d63e6ae |
| Sample overruns (`bench_sample_overruns`) | 0 | 0 | same |
| West-to-east latency (`bench_bus_latency_cycles`) | at most 3, same in every mode | 3 in func, capture and shift, on the RTL and on the synthesized and routed r26 netlists (run `modes`) | bench, sign-off's gatesim on r26 (24 of 24 runs pass) |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | every bench run passes; 96.3% of lines, 93.9% of branches; 29 of 30 and 19 of 20 mutants, survivors 11 and 97 (argued below) | `signoff --only bench,coverage,mutants`, commit 300c698, and sign-off on r26 |
| Row of four flushed by the minimum reset (16 cycles) | no valid beat after release | none | `make ci-row` |
| Scan shift, 8 internal and 116 bus chains | every pattern at its chain's end | r26: 8 chains of 1,046 registers, 116 bus chains of 3, all pass | `make netsim-final`, r26 |
| Outputs after a four-state reset | none unknown | none of 116 bus output bits unknown in the 50 cycles after release | `make netsim-final`, r26 |
| Setup, func, slow corner | WNS 0 | r26: **-0.078 ns**, 3 endpoints, TNS -0.17 ns; recovery met (r16: -0.109 ns; r14: -0.508 ns, recovery -0.021 ns) | sign-off, r26 |
| Hold, every mode and corner | WNS 0 | r26: met, worst 0.092 ns (mode shift, fast corner) | sign-off, r26 |
| Insertion delay, skew, port-register skew | 2.7 ns, 0.6 ns, 0.3 ns | r26: 2.132 ns, 0.497 ns, 0.194 ns (r14: 2.137, 0.497, 0.341 ns) | `make check-clock`, r26 |
| Memory clock ahead of its read registers | 0 to 0.3 ns | 8 of 8 memories within on r26 | `make check-clock`, r26 |
| Flow's last figures against sign-off's | within 25 ps | setup -0.078 ns in both (sign-off -0.078177 ns); hold at the fast corner 0.092 ns in both | `make final` and sign-off, r26 |
| Starting utilization, aspect ratio, die | 53%, 1.6, at most 3,477,300 um2 | r26: 53.13%, 1.6000, die 2,358.72 x 1,474.20 um | `make check-floorplan`, sign-off `goals`, r26 |
| Region density at synthesis | below 60% | 39.9%, 41.1%, 38.5%, 49.0% | `make check-floorplan`, r26 |
| Logic cells | about 60,000 planned (72,000 with the flow's synthesis); size check allows 96,000 | 73,225 in the synthesized netlist of r14, r16 and r26 without its buffers, 58,437 (plain Yosys) | r14, run r01 |
| Abutted timing, two instances | setup and hold met across the joint | r26 flat: 3.303 ns setup (slow), 0.267 ns hold (fast); on the models 3.466 ns (slow), 0.332 ns (fast); row of four and single instance met on both | `make abut-timing`, `make abut-models`, r26 |
| Liberty models against the routed netlist | within 3% or 30 ps | setup and hold exact, clock to output within 1.1 ps at every corner | `make check-models`, r26 |
| Power, static IR drop | IR drop at most 3% per rail | 104.2 mW (sum of sign-off's instance table, typical corner, workload run); 0.17% on VDD (1.99 mV), 0.16% on VSS (1.93 mV) | sign-off `power`, `ir`, r26 |
| Slew, capacitance, fanout | the libraries' limits | r26: none over (r16: `A_DOUT[34]` 71.93 fF against 64 fF) | sign-off `electrical`, r26 |
| DRC, LVS, antennas | clean | r16: DRC passes with the kit's extra rules, LVS clean (12 of 12), router 0 violations, 0 antenna nets (sign-off); on r14 the stricter antenna deck found 4 gates over 200 (below) | sign-off, r16 |

## Open items

- Setup misses by 0.078 ns on r26 (3 endpoints, TNS -0.17 ns). The two worst ends are
  `identifier.lanes[2].lane.tap_sum[21]`, where `_128324_` (`sg13g2_nand3_1`, which has
  no stronger twin in the library) drives 46 fF of wire to a buffer at the register in
  0.58 ns (read on r23, whose cells r26 repeats), and `band_stats.divider.remainder[35]`, at the end of the divider's 37-bit
  remainder compare, about 35 stages of `nand3_1` and `nor3_2`. Every ECO round that
  routed again lost 0.17 to 0.25 ns on the route (`runs/r15_eco_rounds.rst`,
  `runs/r17_eco_round3.rst`); the held-wire patch routes only the changed nets and the
  nets that cross a changed cell, and in r24 ended 14 ps below its estimate, but its
  sizing is small (four cells in r26). A second patch round (`make patch2`, not in
  the chain) moved the buffer to its driver and swapped 12 cells to stronger twins: -0.065
  ns with the move (r24) and -0.074 ns without (r25), the divider then worst, and each
  route left 3 antenna nets among the rerouted ones, which the patch cannot repair
  (`runs/r23_patch.rst`). What limits setup is the divider's compare chain; a faster
  compare is an RTL change.
- The patch route holds every other net as fixed special shapes and has no antenna
  repair: a rerouted net that breaks the antenna rule stops the stage (seen on r25).
  Clock nets that cross a changed cell stay held.
- Synthesis with constants carried across module ports (`SYNTH_OPT_HIER`) is slightly
  slower on the netlist than r12c's (evaluator partial products 4.92 against 4.70 ns),
  and the global route read -0.833 ns against r12c's -0.712 ns.
- The identifier lanes' accumulate enable and the gated branches' skew inside units
  (`runs/r12_module_synthesis.rst`) are still as they were.
- The kit's antenna deck made stricter (a driver that only a higher metal joins, or a
  diode, does not protect a gate), run on r26's GDS (21 min at 4 threads), finds 6 gates
  over the ratio of 200. Two are standard-cell inputs at 200.1 and 200.5 (`_087915_` and
  `_111273_`, within the 220 that may stand). The other four lie inside the four TAP
  memories, one in each, at 256.5 (lane 1), 254.9 (lane 2), 252.8 (lane 0) and 207.7
  (lane 3), so they look like the memory's own layout; that was not confirmed on a memory
  alone. r16 gave the same 6 gates; on r14 the deck found 4 (those of lanes 1 and 2 and
  two cell inputs), on r12c 10. Sign-off's and the flow's antenna checks pass on r26.
- A scan shift can write the memories, and the `inst_tag` register is on a chain
  (review rows V-1 and V-2); the user resets the row after a shift.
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
| `make signoff NUM_CORES=8` | every stage from a clean checkout to GDS and the views, then `signoff run signoff/ancd.toml` and every own check below; it fails if any fails (`SIGNOFF_ARGS=--record` records the figures) |
| `make synth`, `floorplan`, `grid`, `place`, `repair-place`, `cts`, `hold`, `global-route`, `detail-route`, `eco`, `eco2`, `patch`, `final` | the flow stages, each saving a database under `build/flow/`; `eco` sizes for setup and repairs hold, slew and capacitance on the extracted routed database, then routes the whole design again and stops on open nets; `eco2` (and the optional `eco3`, not in the chain) takes delay cells off failing setup paths, buffers an early port register's clock, moves an over-limit memory output's buffer to its pin, sizes for setup, mends hold at register inputs and routes the whole design again (`ANCD_ECO_ROUTE=changed` routes only the changed nets, then the clock nets that the route left open); `patch` (8 threads, `PATCH_CORES`) moves an over-limit memory output's buffer to its pin and sizes up cells on the failing setup paths on the extracted round-2 database, then routes only the changed nets with every other wire held as fixed special shapes (`flow/patch_route.py`) and stops on a driver left open or an antenna net; the optional `patch2` (not in the chain) moves buffers to weak far drivers and swaps cells to stronger twins one at a time; `final` takes the patch's database and writes the netlist, DEF, SPEF at each corner and GDS |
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
| `signoff/` | the sign-off configuration and the locked limits |
| `views/` | the released LEF abstract and Liberty models, generated by `make views` (`flow/views.tcl`) |
| `runs/` | the table of runs and the records of runs that decided something |

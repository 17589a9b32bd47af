# akita-ancd

`ancd` is the occlusion, wind and howling-margin detector with feedback gain scheduler of an
ANC processor. It identifies the speaker-to-error and feedforward-to-error paths with a
joint normalized LMS over 2 x 512 taps, keeps smoothed spectra of the two microphones for
wind detection, evaluates the identified path against the running feedback filter for fit
and howling margin, and morphs the feedback filter between two coefficient sets at a
limited rate. It runs at 147.456 MHz (768 cycles per 192 kHz sample) and is hardened on
IHP SG13G2 as one flat, abuttable macro with eight SRAMs, so that four instances abut in a
row on a headset die and one stands alone on an earbud die.

![Routed layout](runs/r14_route.png)

The picture is the routed design of run r14: memories TAP0/TAP1 on the north edge,
HIST_SPK/SPEC and HIST_FF/COEF in the inner rows, TAP2/TAP3 on the south edge, the bus
pins on the west and east edges of the centre band, clock and test pins on the north edge,
and the TopMetal1 supply stripes over the whole height.

## Status

Release 1.1 is **not signed off**. Its layout is run r14 (commit 3055eb3, recorded in
`runs/r14_outline_eco.rst`), and the views in `views/` (LEF abstract and Liberty at three
corners) are r14's. r14 is the first layout on the frozen outline (2,358.72 x 1,474.20
um) and the first whose GDS comes from the ECO stage. Sign-off passes every item on it
but `slack` and `faults`: setup misses by 0.508 ns (82 endpoints) and recovery by 0.021
ns (9 endpoints) at the slow corner in mode `func`, and the clock check's fault entry
cannot tell its late memory clock from r14 itself, on which the check already fails. Hold is met
in every mode and corner, and the antenna, slew and capacitance misses of earlier runs
are gone. Of the project's own checks, only the clock check fails, on the port registers
(0.341 ns apart, at most 0.3). Release 1.0 (run r09c) is superseded.

The flow now has a second ECO round after the first (`make eco2`, `flow/eco2.tcl`), which
`make final` takes. It has not yet been carried to a GDS, views or a sign-off run, so the
release stays on r14. Run on r14's ECO database (runs r15A to r15E,
`runs/r15_eco_rounds.rst`, the flow's own extraction with sign-off's rules), it took out
the delay cell that made r14's worst path (`hold36856`, 0.68 ns at
`identifier.position[8]`), gave the early port register `bus_if.smp_west[57]` a clock
buffer of its own, sized for setup and routed the design again. Run r15C ended at setup
-0.109 ns (4 endpoints, `band_stats.divider.remainder[35]`,
`identifier.lanes[2].lane.tap_sum[21]`, `scheduler.factor[3]`), recovery met, hold
+0.092 ns, 0 router violations and antenna nets, and `scripts/check_clock.tcl` passes
every item (port registers within 0.194 ns). A third round on r15C ended at -0.163 ns
and is not in the chain.

`make signoff` was run on r14 in two halves side by side (`signoff run
signoff/ancd.toml -D layout=build/flow --record` and the own checks that the target
lists), after `make views` had built every stage from a clean clone. That run's verdict
was `SIGNOFF FAIL`: `slack` open, `faults` (the clock check, which must fail on a late
memory clock, already fails on r14's port registers), and `antenna`, `electrical` and
`rebuilt`, which only said that `signoff/pending` and `views/` in that clone were still
r12c's and r09c's. With the `pending`, views and `runs/signoff.csv` of commit 774f257,
`signoff run signoff/ancd.toml --release` on the same layout gives `SIGNOFF FAIL` on
`slack` and `faults` alone (29 items pass, `record` among them). DRC with the kit's extra
rules and LVS pass.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample period, busy cycles (`bench_sample_busy_cycles`) | at most 768 | 544 | `signoff --only bench`, commit d63e6ae |
| Sample overruns (`bench_sample_overruns`) | 0 | 0 | same |
| West-to-east latency (`bench_bus_latency_cycles`) | at most 3, same in every mode | 3 in func, capture and shift, on the RTL and on the synthesized and routed r14 netlists (run `modes`) | bench, sign-off's gatesim on r14 (24 of 24 runs pass) |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | every bench run passes; 96.3% of lines, 93.9% of branches; 29 of 30 and 19 of 20 mutants, survivors 11 and 97 (argued below) | `signoff --only bench,coverage,mutants`, commit 300c698, and sign-off on r14 |
| Row of four flushed by the minimum reset (16 cycles) | no valid beat after release | none | `make ci-row` |
| Scan shift, 8 internal and 116 bus chains | every pattern at its chain's end | r14: 8 chains of 1,046 registers, 116 bus chains of 3, all pass | `make netsim-final`, r14 |
| Outputs after a four-state reset | none unknown | none of 116 bus output bits unknown in the 50 cycles after release | `make netsim-final`, r14 |
| Setup, func, slow corner | WNS 0 | r14: -0.508 ns, 82 endpoints, TNS -9.5 ns; recovery -0.021 ns (r12c: -0.946 ns, recovery -0.190 ns) | sign-off, r14 |
| Hold, every mode and corner | WNS 0 | r14: met, worst 0.085 ns (mode `shift`, fast corner) | sign-off, r14 |
| Insertion delay, skew, port-register skew | 2.7 ns, 0.6 ns, 0.3 ns | r14: 2.137 ns, 0.497 ns, **0.341 ns** (open; 0.346 ns before the ECO); r12c: 2.164, 0.482, 0.216 ns | `make check-clock`, r14 |
| Memory clock ahead of its read registers | 0 to 0.3 ns | 8 of 8 memories within on r14 (0.102 to 0.181 ns) | `make check-clock`, r14 |
| Flow's last figures against sign-off's | within 25 ps | setup -0.508 ns and recovery -0.021 ns in both; hold at the fast corner 0.085 ns in the flow (test pins free), 0.0847 ns in sign-off's mode `shift` | `make final` and sign-off, r14 |
| Starting utilization, aspect ratio, die | 53%, 1.6, at most 3,477,300 um2 | r14: 53.13%, 1.6000, die 2,358.72 x 1,474.20 um | `make check-floorplan`, sign-off `goals`, r14 |
| Region density at synthesis | below 60% | 39.9%, 41.1%, 38.5%, 49.0% | `make check-floorplan`, r14 |
| Logic cells | about 60,000 planned (72,000 with the flow's synthesis); size check allows 96,000 | 73,225 in r14's synthesized netlist without its buffers, 58,437 (plain Yosys) | r14, run r01 |
| Abutted timing, two instances | setup and hold met across the joint | r14 flat: 3.236 ns setup (slow), 0.269 ns hold (fast); on the models 3.400 ns (slow), 0.335 ns (fast); row of four and single instance met on both | `make abut-timing`, `make abut-models`, r14 |
| Liberty models against the routed netlist | within 3% or 30 ps | setup and hold exact, clock to output within 1.4 ps at every corner | `make check-models`, r14 |
| Power, static IR drop | IR drop at most 3% per rail | 104.2 mW (sum of sign-off's instance table, typical corner, workload run); 0.17% on VDD (1.99 mV), 0.16% on VSS (1.93 mV) | sign-off `power`, `ir`, r14 |
| DRC, LVS, antennas | clean | r14: DRC passes with the kit's extra rules, LVS clean (12 of 12), router 0 violations, 0 antenna nets (sign-off); the stricter antenna deck finds 4 gates over 200 (below) | sign-off, r14 |

## Open items

- Setup misses by 0.508 ns on r14 (82 endpoints), recovery by 0.021 ns; the port
  registers of r14 are 0.341 ns apart (at most 0.3 ns). The second ECO round (run
  r15C, not signed off) reads -0.109 ns on 4 endpoints with recovery met and the port
  registers within 0.194 ns. Each full route leaves the worst paths 0.17 to 0.24 ns
  below what the sizing read on the old wires, partly because the resized cells' nets
  are read without wires, and the worst endpoints move between rounds
  (`runs/r15_eco_rounds.rst`). Routing only the changed nets left 470 drivers partly
  unconnected (r15B), so every round routes the whole design. The chain with round 2
  still needs its GDS, views and sign-off run.
- In r15C and r15E `scheduler.coef_memory.macro/A_DOUT[34]` reads 0.07 pF against the
  library's 0.06 pF after sizing took its buffer `wire36653` to `sg13g2_buf_8`; taking
  it back to `buf_4` in round 3 (r15E) routed to 0.07 pF again. Sign-off's electrical
  item was not run on either.
- Synthesis with constants carried across module ports (`SYNTH_OPT_HIER`) is slightly
  slower on the netlist than r12c's (evaluator partial products 4.92 against 4.70 ns),
  and the global route read -0.833 ns against r12c's -0.712 ns.
- The identifier lanes' accumulate enable and the gated branches' skew inside units
  (`runs/r12_module_synthesis.rst`) are still as they were.
- The kit's antenna deck made stricter (a driver that only a higher metal joins, or a
  diode, does not protect a gate), run once on r14's GDS (20 min at 4 threads), finds 4
  gates over the ratio of 200. Two are standard-cell inputs at 200.2 and 200.5 (`_087176_`
  and `_111273_`, within the 220 that may stand). The two above 220 (254.9 and 256.5)
  lie inside the TAP memories of lanes 2 and 1, 15 um from the nearest pin of the
  memory, so they look like the memory's own layout; that was not confirmed on a memory
  alone. On r12c the deck found 10 gates, 5 of them above 220. Sign-off's and the
  flow's antenna checks pass on r14.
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
| `make synth`, `floorplan`, `grid`, `place`, `repair-place`, `cts`, `hold`, `global-route`, `detail-route`, `eco`, `eco2`, `final` | the flow stages, each saving a database under `build/flow/`; `eco` sizes for setup and repairs hold, slew and capacitance on the extracted routed database, then routes the whole design again and stops on open nets; `eco2` (and the optional `eco3`, not in the chain) takes delay cells off failing setup paths, buffers an early port register's clock, sizes for setup, mends hold at register inputs and routes the whole design again; `final` takes round 2's database and writes the netlist, DEF, SPEF at each corner and GDS |
| `NETLIST=file openroad -exit scripts/time_netlist.tcl` | times a synthesized netlist alone (slow corner, no wires) and prints its cell area and the worst arithmetic ends |
| `make views` | Liberty and SPEF at the slow, typical and fast corners (one corner a session), the SDC of each mode, the LEF abstract, the netlist, the pin table and the GDS, in `build/flow/views/` |
| `make check-models`, `make test-check-models` | every port arc of the three models against the routed netlist with its SPEF, and the check's failure on a model from scaled parasitics |
| `make abut-models`, `make test-abut-models` | two instances, the row of four and the earbud timed on the models at the slow and fast corners, and the failure on a model with a missing arc |
| `make test-pin-order` | the pin table's failure on a bus pin moved off its twin's offset |
| `make check-floorplan`, `make test-check-floorplan` | floorplan and scan targets on the placed database, and the check's failure on a turned memory |
| `make netsim`, `make netsim-final`, `make netsim-self-test` | scan shift, bus latency and four-state reset simulations of the placed or the final netlist, and their failure on a broken netlist |
| `make check-clock`, `make test-check-clock` | insertion delay, skew, port registers, memory clocks and hold buffers on the routed database (`ANCD_SPEF=placement` judges a tree on placement wires), and the check's failure on a late memory clock |
| `make test-eco-guard` | the ECO stage's open-net check, and its failure on a routed design with one register moved off its wires |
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

# akita-ancd

`ancd` is the occlusion, wind and howling-margin detector with feedback gain scheduler of an
ANC processor. It identifies the speaker-to-error and feedforward-to-error paths with a
joint normalized LMS over 2 x 512 taps, keeps smoothed spectra of the two microphones for
wind detection, evaluates the identified path against the running feedback filter for fit
and howling margin, and morphs the feedback filter between two coefficient sets at a
limited rate. It runs at 147.456 MHz (768 cycles per 192 kHz sample) and is hardened on
IHP SG13G2 as one flat, abuttable macro with eight SRAMs, so that four instances abut in a
row on a headset die and one stands alone on an earbud die.

![Routed layout](runs/r28_route.png)

The picture is the routed design of release 1.4 (run r28): memories TAP0/TAP1 on the
north edge, HIST_SPK/SPEC and HIST_FF/COEF in the inner rows, TAP2/TAP3 on the south
edge, the bus pins on the west and east edges of the centre band, clock and test pins on
the north edge, and the TopMetal1 supply stripes over the whole height.

## Status

Release 1.4 passes sign-off on its layout, run r28 (the flow of commit 9fc0448, recorded
in `runs/r28_release.rst`): r14's first ECO round, the second round of run r15C
(`runs/r15_eco_rounds.rst`), the held-wire patch (`make patch`, `runs/r23_patch.rst`)
and its second round (`make patch2`), taken through `make final` and `make views`.
`signoff run signoff/ancd.toml -D layout=build/flow --record` on r28 gave `SIGNOFF PASS`
(30 checks pass; lock, frozen, levels and record not applicable), and every one of the
project's own checks that `make signoff` lists passed. The views in `views/`, the figures
in `runs/signoff.csv` are r28's, and `signoff/pending` is gone, since nothing is left to
fail.
With these files committed (2c7060b), `signoff run signoff/ancd.toml --release` on the
same layout gives `SIGNOFF PASS ancd: 31 passed; not applicable: lock, frozen, levels`:
the figures equal the recorded ones (`record`, 18 of 18), `rebuilt` passes and DRC passes
in release mode.

The second patch round closed setup: the three failing ends of r26 were registers whose
own outputs had 4.4 to 5.3 ns to spare, and seven such registers now take their clock
through a buffer or delay cell beside them (useful skew, kept under the latest register
clock, so insertion delay and skew are unchanged). It also puts an antenna diode at each
address input of the four TAP memories, whose gates the stricter antenna deck found over
the ratio from the top's wiring. Setup is met by 0.024 ns (sign-off 0.023592 ns), hold by
0.082 ns (fast corner).

What this is not: the layout was not rebuilt from a clean checkout. The stages up to
round 2 (`5_4_eco2.odb`) are r14's and r15C's, built by earlier commits of the same stage
scripts, and the patch round 1 database is r26's. A clean rebuild of commit 9fc0448
(`make signoff NUM_CORES=8` in an empty build folder) gave the same floorplan,
placement and placement repair figures as r14, but its clock tree stage read a hold TNS
of -48.81 ns at the fast corner against r14's -48.92 ns (every other figure equal), and
from there the layout is its own: global route -0.793 ns against r14's -0.833 ns. The
cause was the clock tree script's order of memories and registers, taken from odb handles
that carry memory addresses; the floorplan, clock tree and round 2 scripts now order them
by name, and two runs of the clock tree stage then gave equal databases. No committed
script reproduces r14's tree, so a clean rebuild lays out a design of its own, whose
sign-off figures are not known yet (`runs/r28_release.rst`).

Round 2 reproduces r15C's database only at 7 threads, because the router's result
depends on the thread count, so `make eco2` runs at `ECO2_CORES` (7), and `make detail-route`, `make eco`,
`make patch` and `make patch2` at 8 (`ROUTE_CORES`, `ECO_CORES`, `PATCH_CORES`,
`PATCH2_CORES`), whatever `NUM_CORES` is. Round 2's
script has changed since f62b7cd (a memory output's buffer moved to its pin, a
changed-net route and a rebuffer switch, both off by default, and its shared procedures
moved to `flow/eco_common.tcl`, and its port registers taken in name order), but none
of the changes acts on r14's database, which has no memory output over its limit and one
port register to buffer. `make grid` now sets its supply rules through
`add_supply_connections`, the same rules as before. Round 1 of the patch behaves as it
did for r26: the changes to `flow/patch.tcl` since act only in round 2.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample period, busy cycles (`bench_sample_busy_cycles`) | at most 768 | 544 | `signoff --only bench`, commit d63e6ae |
| Sample overruns (`bench_sample_overruns`) | 0 | 0 | same |
| West-to-east latency (`bench_bus_latency_cycles`) | at most 3, same in every mode | 3 in func, capture and shift, on the RTL and on the synthesized and routed r28 netlists (run `modes`) | bench, sign-off's gatesim on r28 (24 of 24 runs pass) |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | every bench run passes; 96.3% of lines, 93.9% of branches; 29 of 30 and 19 of 20 mutants, survivors 11 and 97 (argued below) | `signoff --only bench,coverage,mutants`, commit 300c698, and sign-off on r28 |
| Row of four flushed by the minimum reset (16 cycles) | no valid beat after release | none | `make ci-row` |
| Scan shift, 8 internal and 116 bus chains | every pattern at its chain's end | r28: 8 chains of 1,046 registers, 116 bus chains of 3, all pass | `make netsim-final`, r28 |
| Outputs after a four-state reset | none unknown | none of 116 bus output bits unknown in the 50 cycles after release | `make netsim-final`, r28 |
| Setup, func, slow corner | WNS 0 | r28: met, 0.024 ns (0.023592 ns), no endpoint misses; recovery met (r26: -0.078 ns, 3 endpoints; r16: -0.109 ns; r14: -0.508 ns) | sign-off, r28 |
| Hold, every mode and corner | WNS 0 | r28: met, worst 0.082 ns (0.081782 ns, mode func, fast corner, a TAP memory address pin; r26: 0.092 ns) | sign-off, r28 |
| Insertion delay, skew, port-register skew | 2.7 ns, 0.6 ns, 0.3 ns | r28: 2.132 ns, 0.497 ns, 0.194 ns, as r26 (r14: 2.137, 0.497, 0.341 ns) | `make check-clock`, r28 |
| Memory clock ahead of its read registers | 0 to 0.3 ns | 8 of 8 memories within on r28 (0.102 to 0.181 ns) | `make check-clock`, r28 |
| Flow's last figures against sign-off's | within 25 ps | setup +0.024 ns (sign-off 0.023592 ns); hold at the fast corner 0.082 ns (sign-off 0.081782 ns) | `make final` and sign-off, r28 |
| Starting utilization, aspect ratio, die | 53%, 1.6, at most 3,477,300 um2 | r28: 53.13%, 1.6000, die 2,358.72 x 1,474.20 um | `make check-floorplan`, sign-off `goals`, r28 |
| Region density at synthesis | below 60% | 39.9%, 41.1%, 38.5%, 49.0% | `make check-floorplan`, r28 |
| Logic cells | about 60,000 planned (72,000 with the flow's synthesis); size check allows 96,000 | 73,225 in the synthesized netlist of r14, r16, r26 and r28 without its buffers, 58,437 (plain Yosys) | r14, run r01 |
| Abutted timing, two instances | setup and hold met across the joint | r28 flat: 3.303 ns setup (slow), 0.267 ns hold (fast); on the models 3.466 ns (slow), 0.332 ns (fast); row of four and single instance met on both | `make abut-timing`, `make abut-models`, r28 |
| Liberty models against the routed netlist | within 3% or 30 ps | setup and hold exact, clock to output within 1.1 ps at every corner | `make check-models`, r28 |
| Power, static IR drop | IR drop at most 3% per rail | 104.2 mW (sum of sign-off's instance table, typical corner, workload run); 0.17% on VDD (1.99 mV), 0.16% on VSS (1.93 mV) | sign-off `power`, `ir`, r28 |
| Slew, capacitance, fanout | the libraries' limits | r28: none over (r16: `A_DOUT[34]` 71.93 fF against 64 fF) | sign-off `electrical`, r28 |
| DRC, LVS, antennas | clean | r28: DRC passes with the kit's extra rules (density not checked, memories as black boxes), LVS clean (12 of 12), router 0 violations, 0 antenna nets (sign-off); the stricter antenna deck finds 3 gates over 200, at most 203.6, within the 220 that may stand (r26: 6, up to 256.5) | sign-off, r28; stricter deck on r28's GDS |

## Open items

- The released layout does not rebuild from a clean checkout as it stands: its stages up
  to round 2 are stored databases of r14 and r15C (see Status). Setup is met by 0.024 ns
  only; the margin rests on the seven later clocks, and the divider's 37-bit remainder
  compare (about 35 stages of `nand3_1` and `nor3_2`, `band_stats.divider.remainder[36]`
  at 0.02 ns) is still the slowest logic. A faster compare is an RTL change.
- The patch route holds every other net as fixed special shapes and has no antenna
  repair: a rerouted net that breaks the antenna rule stops the stage (seen on r25).
  Clock nets that cross a changed cell stay held; only leaf nets that the stage itself
  changes are routed again. The optional sizing of round 2 (`ANCD_PATCH_SIZE=1`; r24,
  r25) left 3 antenna nets and is not in the chain.
- Synthesis with constants carried across module ports (`SYNTH_OPT_HIER`) is slightly
  slower on the netlist than r12c's (evaluator partial products 4.92 against 4.70 ns),
  and the global route read -0.833 ns against r12c's -0.712 ns.
- The identifier lanes' accumulate enable and the gated branches' skew inside units
  (`runs/r12_module_synthesis.rst`) are still as they were.
- The kit's antenna deck made stricter as the closing guide gives it (a diffusion
  protects a gate only at and above the layer that joins it; limit 200 throughout), run
  on r28's GDS, finds 3 gates over 200, all within the 220 that may stand: two
  standard-cell inputs (`_111273_` 200.5, `_087915_` 200.1) and the gate behind lane 2's
  `B_ADDR[4]` at 203.6, whose diode joins its net above Metal2. On r26 it found one gate
  behind an address input of each TAP memory, up to 256.5; the memory's own GDS is clean
  under the same deck, so those came from the top's wires, which the memories' LEF (no
  gate area on inputs) hides from the flow and from sign-off (`runs/r28_release.rst`).
  The other memories' inputs have no diode; the deck found none of them over the ratio.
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
| `make synth`, `floorplan`, `grid`, `place`, `repair-place`, `cts`, `hold`, `global-route`, `detail-route`, `eco`, `eco2`, `patch`, `patch2`, `final` | the flow stages, each saving a database under `build/flow/`; `eco` sizes for setup and repairs hold, slew and capacitance on the extracted routed database, then routes the whole design again and stops on open nets; `eco2` (and the optional `eco3`, not in the chain) takes delay cells off failing setup paths, buffers an early port register's clock, moves an over-limit memory output's buffer to its pin, sizes for setup, mends hold at register inputs and routes the whole design again (`ANCD_ECO_ROUTE=changed` routes only the changed nets, then the clock nets that the route left open); `patch` (8 threads, `PATCH_CORES`) moves an over-limit memory output's buffer to its pin and sizes up cells on the failing setup paths on the extracted round-2 database, then routes only the changed nets with every other wire held as fixed special shapes (`flow/patch_route.py`) and stops on a driver left open or an antenna net; `patch2` (8 threads, `PATCH2_CORES`) gives registers at failing setup ends whose outputs have slack a later clock through a cell beside them and puts an antenna diode at each address input of the TAP memories, routing only their nets in the same way (with `ANCD_PATCH_SIZE=1` it also moves buffers to weak far drivers and swaps cells to stronger twins, which is not in the chain); `final` takes the second patch round's database and writes the netlist, DEF, SPEF at each corner and GDS |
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

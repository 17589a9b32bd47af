# akita-ancd

`ancd` is the occlusion, wind and howling-margin detector with feedback gain scheduler of an
ANC processor. It identifies the speaker-to-error and feedforward-to-error paths with a
joint normalized LMS over 2 x 512 taps, keeps smoothed spectra of the two microphones for
wind detection, evaluates the identified path against the running feedback filter for fit
and howling margin, and morphs the feedback filter between two coefficient sets at a
limited rate. It runs at 147.456 MHz (768 cycles per 192 kHz sample) and is hardened on
IHP SG13G2 as one flat, abuttable macro with eight SRAMs, so that four instances abut in a
row on a headset die and one stands alone on an earbud die.

![Routed layout](runs/r09c_route.png)

The picture is the routed design of run r09c: memories TAP0/TAP1 on the north edge,
HIST_SPK/SPEC and HIST_FF/COEF in the inner rows, TAP2/TAP3 on the south edge, the bus
pins on the west and east edges of the centre band, clock and test pins on the north edge,
and the TopMetal1 supply stripes over the whole height.

## Status

Release 1.0 is **not signed off**. Its layout is run r09c (RTL of commit 92e8a00, flow of
commit 8e59f2a, records in `runs/r09_signoff_corners.rst`), the best routed database:
the planned clock structure meets every clock target, and the flow times every stage
with sign-off's corners, so that its last figures equal sign-off's. Setup, recovery, a
45 ps hold miss, five antenna nets and a few electrical misses stay open; each is listed
in `signoff/pending` with its figure. The committed views in `views/` (LEF abstract and
Liberty at three corners) are r09c's, and sign-off's `rebuilt` check holds them equal
to the ones that `make views` builds. The sign-off of release 1.0 (`runs/r09c_release.rst`)
passed every check that it reached but `slack`, `electrical`
and `antenna`, which fail as pending; LVS, DRC, power, IR drop and the bench on the
routed netlist pass. Neither run reached the `faults` check or a verdict (both were
stopped together), so `runs/signoff.csv` still holds r09c's figures of the earlier
partial run. The project's own checks
(floorplan, clock, netlist simulations, abutted timing, model checks) pass on r09c.

The ECO stage on r09c (run r09e, `runs/r09e_eco.rst`) took setup to -0.941 ns and
cleared the antenna and electrical misses, but its route left 501 nets partly
unconnected, so it is not in the chain to the GDS. Run r10 (`runs/r10_slew_limit.rst`)
judged the flow's new 1.0 ns slew limit at the global route (-1.288 ns against -1.617 ns,
recovery met) and left the arithmetic paths as the limit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample period, busy cycles (`bench_sample_busy_cycles`) | at most 768 | 544 | `signoff --only bench`, commit d63e6ae |
| Sample overruns (`bench_sample_overruns`) | 0 | 0 | same |
| West-to-east latency (`bench_bus_latency_cycles`) | at most 3, same in every mode | 3 in func, capture and shift, on the RTL and on the synthesized and routed r09c netlists (run `modes`) | bench, sign-off's gatesim on r09c (24 of 24 runs pass) |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | 12 runs pass; 96.2% of lines, 94.0% of branches; 29 of 30 and 19 of 20 mutants, survivors 11 and 97 (argued below) | `signoff --only bench,coverage,mutants`, commit d63e6ae |
| Row of four flushed by the minimum reset (16 cycles) | no valid beat after release | none | `make ci-row` |
| Scan shift, 8 internal and 116 bus chains | every pattern at its chain's end | 7 chains of 1,048 and one of 1,042 registers, 116 bus chains of 3, all pass | `make netsim-final` on r09c |
| Outputs after a four-state reset | none unknown | none of 124 output bits unknown | `make netsim-final` on r09c |
| Setup, func, slow corner | WNS 0 | -2.442 ns, 910 endpoints; recovery -0.869 ns | sign-off, r09c |
| Hold, every mode and corner | WNS 0 | -0.045 ns at the fast corner (one memory data pin) | sign-off, r09c |
| Insertion delay, skew, port-register skew | 2.7 ns, 0.6 ns, 0.3 ns | 1.991 ns, 0.290 ns, 0.225 ns | `make check-clock`, r09c |
| Memory clock ahead of its read registers | 0 to 0.3 ns | 8 of 8 memories within (0.101 to 0.193 ns) | `make check-clock`, r09c |
| Clock-pin slew at typical, port skew | 150 ps, 0.5 ns | 95.7 ps, 0.128 ns | sign-off, r09c |
| Flow's last figures against sign-off's | within 25 ps | setup and fast hold equal to 1 ps | r09c |
| Starting utilization, aspect ratio | 53%, 1.6 | 53.04%, 1.6000 (die 2,358.72 x 1,474.20 um, 3.477 mm2) | `make check-floorplan` |
| Region density at synthesis | below 60% | 40.1%, 44.6%, 38.1%, 49.0% | r06 |
| Logic cells | about 60,000 planned (72,000 with the flow's synthesis); size check allows 96,000 | 71,475 to 72,715 (flow synthesis), 58,437 (plain Yosys) | runs r01, r03 |
| Abutted timing, two instances | setup and hold met across the joint | flat: 2.872 ns setup (slow), 0.255 ns hold (fast); on the models: 2.962 ns, 0.321 ns; row of four and single instance met | `make abut-timing`, `make abut-models`, r09c |
| Liberty models against the routed netlist | within 3% or 30 ps | setup and hold exact, clock to output within 0.9 ps at every corner | `make check-models`, r09c |
| Power, static IR drop | IR drop at most 3% per rail | 103.9 mW (sum of sign-off's instance table, typical corner, workload run); 0.20% on VDD (2.36 mV), 0.15% on VSS (1.84 mV) | sign-off `power`, `ir`, r09c |
| DRC, LVS, antennas | clean | LVS clean (12 of 12), router 0 violations, 5 antenna nets (worst ratio 245.8); DRC passes (`--release` run; the kit's extra rules and density not run) | sign-off, r09c |

## Open items

- Setup misses by 2.442 ns at sign-off on r09c. The worst path runs through the bus
  interface's result queue, where undersized cells drive long routed nets at slews of
  1.1 to 2.2 ns (`runs/r09e_eco.rst`); the flow now holds slews to 1.0 ns, which r10
  judged at the global route. Beyond that the limit is arithmetic: the evaluator's
  18 x 9 partial products (5.4 ns without wires, a ripple carry at their end), the
  identifier lanes, its reciprocal, the band divider and the evaluator's logarithm.
  Hierarchical synthesis makes the products 0.7 ns faster for 2.9% more area and renames
  every register (`runs/r10_slew_limit.rst`); it has not been tried in a layout.
- Recovery misses by 0.869 ns on the synchronized reset's tree (buf_1 stages at 1.4 to
  1.6 ns of slew), and one memory data pin misses hold by 45 ps. In r10 recovery has
  +0.81 ns at the global route.
- The ECO stage (`flow/eco.tcl`, `make eco`) repairs on sign-off's parasitics and
  routes clean, but on r09c its incremental route left 501 nets partly unconnected
  (found by sign-off's `parasitics` check), and a second round stopped with RSZ-0074.
  It is outside the chain to the GDS. Five nets break the antenna ratio, two memory data
  pins their slew limit and 15 pins their capacitance limit on r09c.
- Five tree buffers of r09c drive 9 to 16 loads against the fanout limit of 8; the
  structure now splits them (run r10c, the tree stage only), not yet routed.
- A scan shift can write the memories, and the `inst_tag` register is on a chain
  (review rows V-1 and V-2); the user resets the row after a shift.
- Mutant 11 (lane 1's clock-gate test enable stuck at 1) cannot change an output: it
  only adds clock edges while the lane is idle, when its accumulator holds, its operand
  registers are reloaded before use and its memory write needs the write enable that only
  an enabled lane raises. The gate still saves power. Mutant 97 (the idle-phase test in
  the load of `log_ok` stuck at 1) cannot either: band finishes are at least about 588
  evaluator cycles apart and the log sequence takes about 60, so the phase is idle at
  every load (review row V-3).
- `make signoff` has not been run from a clean checkout (it rebuilds every stage, about
  five hours); release 1.0 was judged on the layout folder of r09c with the same
  commands. The strict antenna deck has not been run.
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
| `make synth`, `floorplan`, `grid`, `place`, `repair-place`, `cts`, `hold`, `global-route`, `detail-route`, `final` | the flow stages, each saving a database under `build/flow/`; `final` also writes the netlist, DEF, SPEF at each corner and GDS |
| `make eco` | repairs on the routed database with sign-off's parasitics and routes the changes (outside the chain to the GDS; `ANCD_FINAL_INPUT=build/flow/5_3_eco.odb make final` takes its database) |
| `NETLIST=file openroad -exit scripts/time_netlist.tcl` | times a synthesized netlist alone (slow corner, no wires) and prints its cell area and the worst arithmetic ends |
| `make views` | Liberty and SPEF at the slow, typical and fast corners (one corner a session), the SDC of each mode, the LEF abstract, the netlist, the pin table and the GDS, in `build/flow/views/` |
| `make check-models`, `make test-check-models` | every port arc of the three models against the routed netlist with its SPEF, and the check's failure on a model from scaled parasitics |
| `make abut-models`, `make test-abut-models` | two instances, the row of four and the earbud timed on the models at the slow and fast corners, and the failure on a model with a missing arc |
| `make test-pin-order` | the pin table's failure on a bus pin moved off its twin's offset |
| `make check-floorplan`, `make test-check-floorplan` | floorplan and scan targets on the placed database, and the check's failure on a turned memory |
| `make netsim`, `make netsim-final`, `make netsim-self-test` | scan shift, bus latency and four-state reset simulations of the placed or the final netlist, and their failure on a broken netlist |
| `make check-clock`, `make test-check-clock` | insertion delay, skew, port registers, memory clocks and hold buffers on the routed database (`ANCD_SPEF=placement` judges a tree on placement wires), and the check's failure on a late memory clock |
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

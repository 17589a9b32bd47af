# akita-ancd

`ancd` is the occlusion, wind and howling-margin detector with feedback gain scheduler of an
ANC processor. It identifies the speaker-to-error and feedforward-to-error paths with a
joint normalized LMS over 2 x 512 taps, keeps smoothed spectra of the two microphones for
wind detection, evaluates the identified path against the running feedback filter for fit
and howling margin, and morphs the feedback filter between two coefficient sets at a
limited rate. It runs at 147.456 MHz (768 cycles per 192 kHz sample) and is hardened on
IHP SG13G2 as one flat, abuttable macro with eight SRAMs, so that four instances abut in a
row on a headset die and one stands alone on an earbud die.

![Routed layout](runs/r12c_route.png)

The picture is the routed design of run r12c: memories TAP0/TAP1 on the north edge,
HIST_SPK/SPEC and HIST_FF/COEF in the inner rows, TAP2/TAP3 on the south edge, the bus
pins on the west and east edges of the centre band, clock and test pins on the north edge,
and the TopMetal1 supply stripes over the whole height.

## Status

Release 1.0 is **not signed off**. Its layout is run r09c (RTL of commit 92e8a00, flow of
commit 8e59f2a, `runs/r09_signoff_corners.rst`, `runs/r09c_release.rst`), and the views in
`views/` (LEF abstract and Liberty at three corners) are r09c's. Setup (-2.442 ns),
recovery, a 45 ps hold miss, five antenna nets and a few electrical misses stay open on it.

The sources have moved on since. Synthesis maps each module by itself and flattens the
result, the reciprocal divides without restoring, and the flow's wire estimates use layer
capacitances fitted to an extracted route (`runs/r12_module_synthesis.rst`,
`runs/r11_clean_signoff.rst`). Run r12c, built from these sources (commit 1f0040a), is the
best routed database so far: setup -0.946 ns (339 endpoints), recovery -0.190 ns, hold
-0.003 ns, one antenna net and three memory pins just over their slew limit, each in
`signoff/pending`. Sign-off passes everything else on it, DRC with the kit's extra rules,
LVS and all seven `[[fault]]` entries included, but one goal: its die is 3,512,840 um2,
over the frozen outline's 3,477,300 um2, because the floorplan sizes the die from the
synthesized area, which module-by-module synthesis raised by 1.4%. r12c is therefore not a
release candidate. The project's own checks all pass on it.

`make signoff` has been run from a clean checkout (run r11, commit f423bea, the flat
synthesis): every stage rebuilt, sign-off reached its verdict (`SIGNOFF FAIL`: `rebuilt`,
since the committed views are r09c's, `faults`, since the clock check fails on r11 itself,
and the open slack, electrical and antenna items), and `runs/signoff.csv` holds its
figures. The ECO stage now routes the whole design again and stops on open nets; on r11
(run r11e, `runs/r11e_eco.rst`) it took setup from -2.855 to -1.733 ns, cleared the hold,
antenna and most electrical misses and left no net open. It is still outside the chain
to the GDS.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample period, busy cycles (`bench_sample_busy_cycles`) | at most 768 | 544 | `signoff --only bench`, commit d63e6ae |
| Sample overruns (`bench_sample_overruns`) | 0 | 0 | same |
| West-to-east latency (`bench_bus_latency_cycles`) | at most 3, same in every mode | 3 in func, capture and shift, on the RTL and on the synthesized and routed r09c netlists (run `modes`) | bench, sign-off's gatesim on r09c (24 of 24 runs pass) |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of mutants | 12 runs pass; 96.3% of lines, 93.9% of branches; 29 of 30 and 19 of 20 mutants, survivors 11 and 97 (argued below) | `signoff --only bench,coverage,mutants`, commit 300c698 |
| Row of four flushed by the minimum reset (16 cycles) | no valid beat after release | none | `make ci-row` |
| Scan shift, 8 internal and 116 bus chains | every pattern at its chain's end | r12c: 7 chains of 1,055 and one of 1,051 registers, 116 bus chains of 3, all pass (r09c: 1,048 and 1,042, all pass) | `make netsim-final` on r12c and r09c |
| Outputs after a four-state reset | none unknown | none of 124 output bits unknown | `make netsim-final` on r12c and r09c |
| Setup, func, slow corner | WNS 0 | r12c: -0.946 ns, 339 endpoints; recovery -0.190 ns (release r09c: -2.442 ns, recovery -0.869 ns) | sign-off, r12c and r09c |
| Hold, every mode and corner | WNS 0 | r12c: -0.003 ns at the fast corner (one bus output register); r09c: -0.045 ns | sign-off, r12c and r09c |
| Insertion delay, skew, port-register skew | 2.7 ns, 0.6 ns, 0.3 ns | r12c: 2.164 ns, 0.482 ns, 0.216 ns; r09c: 1.991 ns, 0.290 ns, 0.225 ns | `make check-clock`, r12c and r09c |
| Memory clock ahead of its read registers | 0 to 0.3 ns | 8 of 8 memories within on r12c and on r09c (0.101 to 0.193 ns) | `make check-clock`, r12c and r09c |
| Clock-pin slew at typical, port skew | 150 ps, 0.5 ns | 95.7 ps, 0.128 ns | sign-off, r09c |
| Flow's last figures against sign-off's | within 25 ps | setup and fast hold equal to 1 ps | r09c |
| Starting utilization, aspect ratio | 53%, 1.6 | r09c: 53.04%, 1.6000 (die 2,358.72 x 1,474.20 um, 3.477 mm2); r12c: 53%, 1.6, but its die is 3.513 mm2, over the frozen outline (open) | `make check-floorplan`, sign-off `goals` |
| Region density at synthesis | below 60% | 40.1%, 44.6%, 38.1%, 49.0% | r06 |
| Logic cells | about 60,000 planned (72,000 with the flow's synthesis); size check allows 96,000 | 71,475 to 72,715 (flow synthesis), 58,437 (plain Yosys) | runs r01, r03 |
| Abutted timing, two instances | setup and hold met across the joint | r09c flat: 2.872 ns setup (slow), 0.255 ns hold (fast); on the models: 2.962 ns, 0.321 ns; r12c flat: 3.889 ns, 0.210 ns, on the models 3.991 ns (slow), 0.285 ns (fast); row of four and single instance met on both | `make abut-timing`, `make abut-models`, r09c and r12c |
| Liberty models against the routed netlist | within 3% or 30 ps | setup and hold exact, clock to output within 0.9 ps at every corner | `make check-models`, r09c |
| Power, static IR drop | IR drop at most 3% per rail | 103.9 mW (sum of sign-off's instance table, typical corner, workload run); 0.20% on VDD (2.36 mV), 0.15% on VSS (1.84 mV) | sign-off `power`, `ir`, r09c |
| DRC, LVS, antennas | clean | r12c: LVS clean (12 of 12), DRC passes with the kit's extra rules, router 0 violations, 1 antenna net (ratio 243.5); r09c: LVS clean, DRC passes without the extra rules, 5 antenna nets | sign-off, r12c and r09c |

## Open items

- The die of the current sources is over the frozen outline (r12c: 3,512,840 um2, at most
  3,477,300). The floorplan sizes the die for 53% of the synthesized area, and synthesis
  module by module raised that area by 1.4%. The floorplan must hold the frozen outline
  (2,358.72 x 1,474.20 um). On that core this netlist starts at 53.505% (1,057,333 um2
  of cells and 715,097 um2 of memories), 0.005 points over the floorplan check's
  tolerance. Part of the added area is registers that synthesis module by module no
  longer sees as constant, 55 of them in `bus_if.hold_payload` (about 3,500 um2), whose
  sources never drive those payload bits.
- Setup misses by 0.946 ns on r12c (339 endpoints, worst `bus_if.head_valid` to
  `scheduler.set_payload`), recovery by 0.190 ns and hold by 3 ps. On the way there:
  the identifier lanes' accumulate enable reaches four lanes through 1.2 ns of buffers
  before a 24-bit ripple adder, and gated branches of the tree arrive up to 0.2 ns apart
  inside one unit (`runs/r12_module_synthesis.rst`). Registering the accumulate controls
  in each lane (trial r13) fixed the lanes on the netlist but the placement then spread
  the identifier's multiplier, and the cause was not found.
- The flow's wire estimates at the global route now use capacitances fitted to r11's
  extraction; on r12c the global route's -0.712 ns became -0.946 ns extracted. Nets in
  the crowded centre band still carry 25 to 35% more than the fit.
- The ECO stage (`make eco`) routes the whole design again and stops on open nets
  (run r11e: no net open, setup -2.855 to -1.733 ns on r11). It has not been run with the
  fitted capacitances, on r12c or in the chain to the GDS, and its repair read 0.9 ns
  better than the extraction on r11e.
- On r12c one net breaks the antenna ratio (243.5 on Metal3) and three memory data pins
  are just over their slew limit (0.611 ns, at most 0.595).
- A scan shift can write the memories, and the `inst_tag` register is on a chain
  (review rows V-1 and V-2); the user resets the row after a shift.
- Mutant 11 (lane 1's clock-gate test enable stuck at 1) cannot change an output: it
  only adds clock edges while the lane is idle, when its accumulator holds, its operand
  registers are reloaded before use and its memory write needs the write enable that only
  an enabled lane raises. The gate still saves power. Mutant 97 (the idle-phase test in
  the load of `log_ok` stuck at 1) cannot either: band finishes are at least about 588
  evaluator cycles apart and the log sequence takes about 60, so the phase is idle at
  every load (review row V-3).
- The strict antenna deck has not been run. A `--release` run on release 1.0's layout
  has not reached its verdict; on r12c it did (`SIGNOFF FAIL`, the pending items and the
  die).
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
| `make eco` | repairs on the routed database with sign-off's parasitics, routes the whole design again and stops on open nets (outside the chain to the GDS; `ANCD_FINAL_INPUT=build/flow/5_3_eco.odb make final` takes its database) |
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

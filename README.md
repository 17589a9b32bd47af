# akita-ancd

`ancd` is the occlusion, wind and howling-margin detector with feedback gain scheduler of an
ANC processor. It identifies the speaker-to-error and feedforward-to-error paths with a
joint normalized LMS over 2 x 512 taps, keeps smoothed spectra of the two microphones for
wind detection, evaluates the identified path against the running feedback filter for fit
and howling margin, and morphs the feedback filter between two coefficient sets at a
limited rate. It runs at 147.456 MHz (768 cycles per 192 kHz sample) and is hardened on
IHP SG13G2 as one flat, abuttable macro with eight SRAMs, so that four instances abut in a
row on a headset die and one stands alone on an earbud die.

![Placed layout](runs/r05_place.png)

The picture is the placed design of run r05 (commit 92e8a00): memories TAP0/TAP1 on the north
edge, HIST_SPK/SPEC and HIST_FF/COEF in the inner rows, TAP2/TAP3 on the south edge, the bus
pins on the west and east edges of the centre band, clock and test pins on the north edge.

## Status

This is the trial netlist. RTL, reference model, testbench and the flow through placement
are complete at full size. Clock tree, routing, GDS, the whole sign-off run and the hand-off
views have not been built yet, so the design is **not signed off**.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sample period, busy cycles (`bench_sample_busy_cycles`) | at most 768 | 544 | bench workload, `make ci-signoff` at commit 92e8a00 |
| Sample overruns (`bench_sample_overruns`) | 0 | 0 | same run |
| West-to-east latency (`bench_bus_latency_cycles`) | at most 3, same in every mode | 3, in func, capture and shift (run `modes`) | same run |
| Bench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught | 12 runs pass; coverage passes; mutants pass with 3 survivors | same run |
| Row of four flushed by the minimum reset (16 cycles) | no valid beat after release | none | `make ci-row` |
| Setup, func, slow corner, 5% OCV, 0.2 ns uncertainty | WNS 0 at sign-off | WNS -3.331 ns, TNS -341.2 ns after placement (estimate from placement parasitics, before repair and clock tree); -0.412 ns at placement density 0.70, which overfills the east centre band | runs r05, r05b |
| Hold at the fast corner, both modes | 0 | not measured, no clock tree yet | |
| Starting utilization, aspect ratio | 53%, 1.6 | 53.04%, 1.6000 (die 2,358.72 x 1,474.20 um) | run r05, `make check-floorplan` |
| Region density of the placed design | below 60% | 50.0%, 48.6%, 52.4%, 53.6% | run r05 |
| Logic cells | about 32,000 planned; size check allows 96,000 | 71,475 to 72,715 (flow synthesis), 58,437 (plain Yosys) | runs r01, r03 |
| Insertion delay, skew, port-register skew | 2.7 ns, 0.6 ns, 0.3 ns | not measured, no clock tree yet | |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run, no routing yet | |
| Liberty models, abutted timing | 3% or 30 ps; setup and hold met | not built | |

## Open items

- Timing after placement misses the trial target of -0.34 ns (runs/r05). The units spread
  over the whole core at the committed placement density; a fence that keeps the
  evaluator in the west half of the centre band is the next step, then the 18 x 9 partial
  products of the band statistics and the evaluator.
- The lane count: the plan's sizing rule points to three lanes, and the design keeps four
  (runs/r01).
- Not built yet: clock tree, routing, antenna repair, fill, GDS, the whole `signoff run`,
  the scan shift simulation, the four-state reset simulation, the clock script, flat
  timing of two abutted instances and the hand-off views. RTL freeze has not been
  declared.
- Three mutants survive the bench: a lane clock gate's test enable stuck at 1 and a
  stuck evaluator validity step, which do not change the outputs, and one bit of a
  morphed coefficient's low partial product, which the margin's resolution hides.
- `signoff/pending` lists the sign-off checks that cannot pass before routing, with the
  placement slack as the one measured figure.
- The first placement has no congestion map yet (no global route); the region densities
  stand in for it.

## Using it

Tools that the project needs, all on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Python 3 with pytest, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci NUM_CORES=8` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the row test and the flow through placement with its checks and `signoff run --early` |
| `make synth`, `make floorplan`, `make grid`, `make place` | the flow stages, each saving a database under `build/flow/` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `python3 tests/gen_cases.py` | regenerates the bench vectors in `tests/cases/` from the reference model |

`build/` holds everything that is built and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `specification.rst` (the specification with floorplan, clocking and budgets), `interface.rst` (ports, beats, registers, results), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, with `files.f` |
| `model/` | bit-exact reference model and its tests |
| `tb/`, `tests/` | the testbench, the vector generator and vectors, the row test |
| `flow/` | ORFS synthesis settings, the SDC and the own Tcl stages |
| `scripts/` | the floorplan check |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and the records of runs that decided something |

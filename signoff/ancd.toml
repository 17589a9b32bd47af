include = "signoff/ancd.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "$layout/orfs/results/ihp-sg13g2/ancd/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ancd.sdc"]
vars = { ANCD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/ancd.sdc"]
vars = { ANCD_MODE = "shift" }

# instance strap, static while the clock runs, timed from the clock edge
[[timing.port]]
name = "inst_tag*"
input_ns = [0.0, 0.5]
driver = "sg13g2_buf_4"
load_ff = 15

# scan ports carry no data in func, and keep the bus budget there
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The bench may list twelve runs in design.json, and these six are more. Coverage and
# mutants run them, and each must pass with no mutant on. A release run leaves them out.
[[extra_bench]]
top = "ancd_tb"
files = ["tb/ancd_tb.sv"]
plusargs = ["+test=pair_spacing", "+test=release_send", "+test=cut_set", "+test=factor_wait",
            "+test=form_restart", "+test=reset_commit"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so scan_in is unread and scan_out tied low in the RTL"

# equiv and rtl hold scan_en at 0, so they prove mode func only. With scan_en at 0 each
# memory enable gate passes its enable, and the gates are proved by the netlist shift
# simulation (make netsim-final).

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_sync.stage1"]
modes = ["func"]
reason = "an outside pin that may change at any time, sampled on both edges by the two-stage synchronizer, whose first stage alone takes it: neither stage has an asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer, so that the tester drives the reset directly"

# The released views, committed under views/, equal the ones that make views just built
[[rebuilt]]
committed = "views/ancd.lef"
built = "$layout/views/ancd.lef"

[[rebuilt]]
committed = "views/ancd_slow.lib"
built = "$layout/views/ancd_slow.lib"

[[rebuilt]]
committed = "views/ancd_typ.lib"
built = "$layout/views/ancd_typ.lib"

[[rebuilt]]
committed = "views/ancd_fast.lib"
built = "$layout/views/ancd_fast.lib"

# The project's own checks, each failing on a bad input
[[fault]]
name = "turned_macro"
build = "openroad -exit -no_init tests/cases/floorplan_turned_macro.tcl && mv build/flow/bad_turned_macro.odb build/flow/3_place.odb"
command = "openroad -exit -no_init scripts/check_floorplan.tcl"
says = "FAIL COEF orientation"
needs = ["build/flow/3_place.odb"]

[[fault]]
name = "late_memory_clock"
build = "openroad -exit -no_init tests/cases/clock_late_memory.tcl && mv build/flow/bad_late_memory_clock.odb build/flow/6_final.odb"
command = "openroad -exit -no_init scripts/check_clock.tcl"
says = "FAIL memory clock scheduler.coef_memory.macro/A_CLK"
needs = ["build/flow/6_final.odb", "build/flow/6_final.slow.spef"]

[[fault]]
name = "scaled_joint"
build = "python3 tests/cases/scale_spef.py build/flow/6_final.slow.spef build/flow/scaled.spef 100 && mv build/flow/scaled.spef build/flow/6_final.slow.spef"
command = "ANCD_CORNER=slow sta -exit scripts/abut_timing.tcl"
says = "FAIL setup across the joint"
needs = ["build/flow/6_final.v", "build/flow/6_final.slow.spef"]

[[fault]]
name = "broken_chain"
build = "NETSIM_DATABASE=build/flow/6_final.odb NETSIM_BROKEN=build/flow/broken.odb openroad -exit -no_init tests/netlist/break.tcl && mv build/flow/broken.odb build/flow/6_final.odb"
command = "bash tests/netlist/run.sh build/flow/6_final.odb build/flow/3_place.log"
says = "FAIL"
needs = ["build/flow/6_final.odb", "build/flow/3_place.log"]

[[fault]]
name = "dropped_model_arc"
build = "python3 tests/cases/drop_model_arc.py build/flow/views/ancd_slow.lib build/flow/views/dropped.lib 'res_in[5]' && mv build/flow/views/dropped.lib build/flow/views/ancd_slow.lib"
command = "ANCD_CORNER=slow sta -exit scripts/check_models.tcl"
says = "arc missing from the model"
needs = ["build/flow/6_final.v", "build/flow/views/ancd_slow.lib", "build/flow/views/ancd_slow.spef"]

[[fault]]
name = "dropped_joint_arc"
build = "python3 tests/cases/drop_model_arc.py build/flow/views/ancd_fast.lib build/flow/views/dropped.lib 'res_in[5]' && mv build/flow/views/dropped.lib build/flow/views/ancd_fast.lib"
command = "ANCD_CORNER=fast ANCD_ROW=2 sta -exit scripts/abut_models.tcl"
says = "FAIL setup across the joint"
needs = ["build/flow/views/ancd_fast.lib"]

[[fault]]
name = "moved_pin"
build = "openroad -exit -no_init tests/cases/pin_moved.tcl && mv build/flow/bad_moved_pin.odb build/flow/6_final.odb"
command = "openroad -exit -no_init -python scripts/pin_order.py"
says = "faces res_out[5]"
needs = ["build/flow/6_final.odb"]

# bus_if.own_tag[0] put back on chain 0 as its scan twin: the shift simulation sees the
# tag change, and the locked bench's run modes sees a slot of tag 3 filled after the shift.
# The build writes the faulted chains over the placement log, so that the command reads
# the placement's chains on the clean copy.
[[fault]]
name = "strap_on_chain"
build = "ANCD_ODB=build/flow/6_final.odb ANCD_BAD_ODB=build/flow/strap.odb ANCD_CHAIN_LOG=build/flow/3_place.log ANCD_BAD_CHAIN_LOG=build/flow/strap_chains.log openroad -exit -no_init tests/cases/strap_on_chain.tcl && mv build/flow/strap.odb build/flow/6_final.odb && mv build/flow/strap_chains.log build/flow/3_place.log"
command = "bash tests/netlist/run.sh build/flow/6_final.odb build/flow/3_place.log"
says = "scan: bus_if.own_tag[0] differs from inst_tag[0]"
needs = ["build/flow/6_final.odb", "build/flow/3_place.log"]

[[fault]]
name = "strap_on_chain_slot_fill"
build = "ANCD_ODB=build/flow/6_final.odb ANCD_BAD_ODB=build/flow/strap.odb ANCD_CHAIN_LOG=build/flow/3_place.log ANCD_BAD_CHAIN_LOG=build/flow/strap_chains.log openroad -exit -no_init tests/cases/strap_on_chain.tcl && mv build/flow/strap.odb build/flow/6_final.odb"
fails = "gatesim:final/test=modes"
needs = ["build/flow/6_final.odb", "build/flow/3_place.log"]

# TAP2's port-B enable put back on its ungated net, the case that equiv and rtl cannot see
[[fault]]
name = "ungated_tap2_write"
build = "ANCD_ODB=build/flow/6_final.odb ANCD_BAD_ODB=build/flow/ungated.odb openroad -exit -no_init tests/cases/ungated_memory.tcl && mv build/flow/ungated.odb build/flow/6_final.odb"
command = "bash tests/netlist/run.sh build/flow/6_final.odb build/flow/3_place.log"
says = "scan: MEN of identifier.lanes[2].lane.memory.macro/B_MEN high"
needs = ["build/flow/6_final.odb", "build/flow/3_place.log"]

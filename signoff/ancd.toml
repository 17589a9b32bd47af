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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so scan_in is unread and scan_out tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_sync.stage1", "reset_sync.stage2"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the two-stage synchronizer"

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

include = "signoff/ancd.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/ancd/base/1_2_yosys.v"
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

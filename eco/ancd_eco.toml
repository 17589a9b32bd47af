include = "signoff/ancd.limits.toml"
design = "build/eco/src/design.json"

[vars]
layout = "build/eco/flow"
start = "build/flow"

[files]
synth = "build/eco/synth/orfs/results/ihp-sg13g2/ancd/base/1_2_yosys.v"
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

# equiv and rtl hold scan_en at 0, so they prove mode func only: with scan_en at 0 each
# new enable gate passes its enable, and the gates are proved by the netlist shift
# simulation (make eco-netsim)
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

# Release 1.5's final database, built by make in this checkout, is the start
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.6 changes release 1.5's routed layout by an ECO: enable gates and a tie-off added, the chains rewired"

# The change adds 12 enable gates (one for each memory enable in use), a tie cell for
# each of the two own_tag registers and at most a few antenna diodes, moves and removes
# nothing but fill, and routes only the nets of the gates, of the enables and scan_en
# branches that they join, of the own_tag registers' chain links and tie-offs, and those
# whose low wires cross a new cell
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 120

# The release 1.6 views, committed under eco/views/, equal the ones that make eco-views built
[[rebuilt]]
committed = "eco/views/ancd.lef"
built = "$layout/views/ancd.lef"

[[rebuilt]]
committed = "eco/views/ancd_slow.lib"
built = "$layout/views/ancd_slow.lib"

[[rebuilt]]
committed = "eco/views/ancd_typ.lib"
built = "$layout/views/ancd_typ.lib"

[[rebuilt]]
committed = "eco/views/ancd_fast.lib"
built = "$layout/views/ancd_fast.lib"

# The ECO's own checks, each failing on a bad input
# Release 1.5's final database in the ECO's place: its enables toggle during the shift
# and its own_tag registers shift chain data
[[fault]]
name = "release_layout_shift"
build = "cp build/flow/6_final.odb build/eco/flow/6_final.odb"
command = "bash build/eco/src/tests/netlist/run.sh build/eco/flow/6_final.odb build/eco/flow/7_eco_chains.log"
says = "memory ports not held low in shift"
needs = ["build/flow/6_final.odb", "build/eco/flow/6_final.odb", "build/eco/flow/7_eco_chains.log"]

# TAP2's port-B enable put back on its ungated net (the case that equiv and rtl cannot see)
[[fault]]
name = "ungated_tap2_write"
build = "ANCD_ECO_ODB=build/eco/flow/6_final.odb ANCD_BAD_ODB=build/eco/flow/ungated.odb openroad -exit -no_init build/eco/src/tests/cases/ungated_memory.tcl && mv build/eco/flow/ungated.odb build/eco/flow/6_final.odb"
command = "bash build/eco/src/tests/netlist/run.sh build/eco/flow/6_final.odb build/eco/flow/7_eco_chains.log"
says = "scan: MEN of identifier.lanes[2].lane.memory.macro/B_MEN high"
needs = ["build/eco/flow/6_final.odb", "build/eco/flow/7_eco_chains.log"]

# Release 1.5's final database again: its own_tag register fills a slot of tag 3 at the
# first edge after the shift in run modes
[[fault]]
name = "release_layout_slot_fill"
build = "cp build/flow/6_final.odb build/eco/flow/6_final.odb"
fails = "gatesim:final/test=modes"
needs = ["build/flow/6_final.odb", "build/eco/flow/6_final.odb"]

# ancd global route

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
load_stage $build/4_2_hold.odb
set_propagated_clock [all_clocks]

# Route globally on Metal2 to Metal5
# Metal2 and Metal3 keep most of their tracks free for the detailed router,
# which then needs far fewer passes to clear the cell pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose

# Report timing from the global route
estimate_parasitics -global_routing
report_slack "global route"

# Repair slew and capacitance, then setup, on the routed estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt

# Repair antennas with diodes beside the gates
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_slack "antennas repaired"

global_connect
write_guides $build/5_1_route.guide
write_stage 5_1_grt

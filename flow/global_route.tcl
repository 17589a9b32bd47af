# ancd global route

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
load_stage $build/4_2_hold.odb
set_propagated_clock [all_clocks]

# Route globally on Metal2 to Metal5
# A third of Metal2 and Metal3 is kept free for the detailed router. Reserving
# 65% and 50% instead sent nets up to 2 mm round the spine to clear overflow,
# and setup before repair read -8.6 ns against -2.6 ns (run r08).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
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

# Repair hold in func on the routed estimate
# The tree's hold repair saw placement parasitics, and the global route left
# hold misses of up to 0.87 ns at the fast corner in func (run r08).
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_hold.rpt

# Repair antennas with diodes beside the gates
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_slack "antennas repaired"

global_connect
write_guides $build/5_1_route.guide
write_stage 5_1_grt

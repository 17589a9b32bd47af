# ancd detailed route

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
load_stage $build/5_1_grt.odb
set_propagated_clock [all_clocks]

# Fill the rows before routing
# Decap cells are left out, since some break the Metal1 rules beside their neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Route on Metal2 to Metal5 from the global route kept in the database
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
    -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair the antennas that the routed wires break, and route the diodes in
# The first routed run left 28 nets over the ratio after the global route's repair.
# The fill comes out first, so that the diodes find room beside their gates.
check_antennas -report_file $build/5_2_antennas.rpt
remove_fillers
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_antennas -report_file $build/5_2_antennas.rpt

global_connect
write_stage 5_2_route

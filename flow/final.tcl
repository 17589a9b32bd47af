# ancd final database, netlist and DEF

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
set_propagated_clock [all_clocks]

# Check the routed design
check_placement -verbose
check_antennas -report_file $build/6_antennas.rpt
check_constrained
global_connect
foreach net {VDD VSS} {
    puts "Checking the grid of $net"
    check_power_grid -net $net
}

# Write the database and DEF first, because extraction drops the router's patches
write_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract and report the routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
report_slack "routed, extracted"

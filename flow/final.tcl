# ancd final database, netlist and DEF

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
set input [expr {[info exists ::env(ANCD_FINAL_INPUT)] ? $::env(ANCD_FINAL_INPUT) : "$build/5_6_patch2.odb"}]
load_stage $input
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

# Extract and report the routed timing at sign-off's corners
extract_signoff_rc $build/6_final
report_slack "routed, extracted"
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay min -corner slow -format end -group_path_count 5

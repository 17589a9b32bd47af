# ancd parasitics of the routed design

# Extraction drops the router's patches, so this session writes no database.
source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_2_route.spef
report_slack "routed, extracted"

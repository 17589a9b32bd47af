# Time a synthesized netlist alone: slow corner, no wires, 5% OCV, buffers removed.
# NETLIST=path openroad -exit scripts/time_netlist.tcl prints the cell count and area
# without the memories and the worst ends of the evaluator, lane and band paths.
set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach s {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} { read_lef $sram_dir/lef/$s.lef }
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach s {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} { read_liberty $sram_dir/lib/${s}_slow_1p08V_125C.lib }
read_verilog $env(NETLIST)
link_design ancd
remove_buffers
create_clock -name clk -period 6.781 [get_ports clk]
set_timing_derate -late 1.05
set_load 0.005 [all_outputs]
set_max_fanout 8 [current_design]
set area 0
set count 0
foreach inst [[ord::get_db_block] getInsts] { set m [$inst getMaster]; if {![$m isBlock]} { set area [expr {$area + [$m getWidth]*[$m getHeight]/1e6}]; incr count } }
puts [format "cells %d area %.0f um2" $count $area]
report_checks -path_delay max -to [get_pins -hierarchical {*partial_a_high[2*]*/D}] -format end -group_path_count 3
report_checks -path_delay max -to [get_pins -hierarchical {*partial_b_high[2*]*/D}] -format end -group_path_count 2
report_checks -path_delay max -to [get_pins -hierarchical {*morph_diff*/D}] -format end -group_path_count 2
report_checks -path_delay max -to [get_pins -hierarchical {*acc_high*/D}] -format end -group_path_count 2
report_checks -path_delay max -to [get_pins -hierarchical {*pair_fi*/D}] -format end -group_path_count 2
report_checks -path_delay max -format end -group_path_count 15
report_tns
report_wns

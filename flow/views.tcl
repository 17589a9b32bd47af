# ancd hand-off views

# One corner a session, so that each model carries only its own corner's delays.
source flow/common.tcl
set corner $::env(ANCD_CORNER)
set views {
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view memory_view
read_liberty $platform_dir/lib/sg13g2_$cell_view.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$memory_view.lib
}
read_db $build/6_final.odb

# Read the constraints without a driver on the clock, and the routed parasitics
set ::ANCD_MODE func
set ::ANCD_VIEW 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Write the timing model, and the abstract once
write_timing_model -library_name ancd_$corner $build/ancd_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/ancd.lef
}

# Shared setup of the ancd stages

set platform_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set build [expr {[info exists ::env(ANCD_BUILD)] ? $::env(ANCD_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Read the slow and fast corners, the database and the constraints
proc load_stage {odb} {
    global platform_dir sram_dir srams threads
    set_thread_count $threads
    define_corners slow fast
    read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach sram $srams {
        read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
    }
    read_db $odb
    read_constraints
    source $platform_dir/setRC.tcl
}

# Read the SDC and stop on any name in it that matches nothing
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "SDC: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc flow/ancd.sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# Stop on unconstrained endpoints, unclocked registers, inputs without delays and loops
proc check_constrained {} {
    puts "Checking the constraints"
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked paths"
    }
}

# Write the stage's database
proc write_stage {name} {
    global build
    file mkdir $build
    write_db $build/$name.odb
    puts "Wrote $build/$name.odb"
}

# Print setup at the slow corner and hold at the fast corner
proc report_slack {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts [format "%s: setup WNS %.3f ns, TNS %.1f ns (slow); hold WNS %.3f ns, TNS %.2f ns (fast)" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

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
    set_signoff_rc
    set_max_transition $::flow_max_slew [current_design]
}

# The flow's slew limit, tighter than the library's
# The slow library allows 2.507 ns. In r09c, cells on long routed nets ran at
# 1.1 to 2.2 ns of slew and took 1.1 to 2.0 ns a stage on the worst setup path
# (bus_if.stored[3] to bus_if.store[9][5]) and on the reset tree (recovery -0.869 ns),
# because repair_design left every slew under 80% of the library's limit alone.
# The limit holds in the flow's stages only; sign-off and the views keep the library's.
set ::flow_max_slew 1.0

# Give each corner sign-off's wire capacitance for the estimates
# Sign-off extracts with the kit's nominal rules and scales the capacitance by 1.12
# at the slow corner and 0.88 at the fast one. Its cuts keep the technology's
# resistance (20 ohm a via), ten times the platform's estimate. The layers'
# capacitance is fitted to the extracted nets of run r11 (scripts/fit_layer_rc.py,
# 19,670 nets over 50 um, median error 12%). The platform's figure for Metal5
# was half of that, and r11's long Metal5 nets came out of the router with twice the
# capacitance that its global-route estimate had given them.
proc set_signoff_rc {} {
    set layers {
        Metal1 8.54576E-03 1e-10
        Metal2 2.53519E-03 1.6072E-04
        Metal3 1.54329E-03 1.6333E-04
        Metal4 6.31424E-04 1.7742E-04
        Metal5 6.84051E-04 1.5941E-04
    }
    set cuts {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
    foreach {corner scale} $::signoff_cap_scale {
        foreach {layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * $scale}]
        }
        foreach {via resistance} $cuts {
            set_layer_rc -corner $corner -via $via -resistance $resistance
        }
        set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
    }
}
set ::signoff_cap_scale {slow 1.12 fast 0.88}

# The rules that tie the supply pins of cells and memories to VDD and VSS
# The database keeps them for global_connect in later stages; a database read from DEF
# (flow/patch.tcl) does not, and gets them again here.
proc add_supply_connections {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
}

# Extract the routed design and annotate each corner with its scaled parasitics
proc extract_signoff_rc {prefix} {
    global platform_dir
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # Each adjustment scales the extracted values, not the last adjustment
    foreach {corner scale} [concat $::signoff_cap_scale typ 1.0] {
        adjust_rc -cc_factor $scale -gndc_factor $scale -res_factor 1.0
        write_spef $prefix.$corner.spef
    }
    foreach {corner scale} $::signoff_cap_scale {
        read_spef -corner $corner $prefix.$corner.spef
    }
}

# Count the drivers whose extracted wires reach only some of their loads
# Database objects, without repeats, in the order of their names
# A plain lsort of odb objects orders them by their handles, which carry memory
# addresses that change from one run to the next: the clock tree stage took its memory
# taps in another order in a clean rebuild than in r14, and its tree came out different
# (runs/r28_release.rst).
proc unique_by_name {objects} {
    set by_name [dict create]
    foreach object $objects {
        dict set by_name [$object getName] $object
    }
    return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

proc partially_annotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $report -> count]} {
        error "report_parasitic_annotation gave no count of partially annotated drivers"
    }
    return $count
}

# Stop on a route that left a driver partly unconnected, and remove its database
# The router counts no open among its violations.
proc check_open_drivers {odb} {
    set count [partially_annotated_drivers]
    if {$count > 0} {
        file delete $odb
        error "the route left $count drivers partly unconnected; $odb removed"
    }
    puts "Every routed driver reaches all of its loads"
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

# Print setup and hold at both corners
proc report_slack {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    puts [format "%s: setup WNS %.3f ns, TNS %.1f ns (slow), %.3f ns (fast); hold WNS %.3f ns, TNS %.2f ns (fast), %.3f ns (slow)" $label \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
        [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
}

# Repair setup, then take out the chains of buffers that the repair strings up
# repair_timing can put dozens of single-fanout rebuffer cells in series on a path and
# then fail on it. After the tree of run r09 such chains, up to 47 long, held 895 cells,
# and taking them out moved the worst setup from -1.919 to -1.164 ns. The second pass
# sizes, swaps, clones and splits but adds no buffer, so it strings up no new chain.
proc repair_setup {margin passes} {
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes $passes
    remove_buffer_chains
    repair_timing -setup -setup_margin $margin -repair_tns 100 -max_passes $passes \
        -sequence "unbuffer,sizeup,swap,clone,split"
}

# Remove every chain of four or more rebuffer cells that each drive one rebuffer cell
proc remove_buffer_chains {} {
    set block [ord::get_db_block]
    set removed {}
    foreach inst [$block getInsts] {
        if {![string match {rebuffer*} [$inst getName]] || [chain_next_buffer [chain_driver $inst]] eq $inst} {
            continue
        }
        set chain [list $inst]
        while {[set next [chain_next_buffer [lindex $chain end]]] ne ""} {
            lappend chain $next
        }
        if {[llength $chain] >= 4} {
            lappend removed {*}[lmap cell $chain {$cell getName}]
        }
    }
    puts "Removing [llength $removed] buffers in chains of four or more"
    # remove_buffers with no names would strip every buffer, the clock tree too
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
    }
}

proc chain_driver {inst} {
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The rebuffer cell that a buffer alone drives, or nothing
proc chain_next_buffer {inst} {
    if {$inst eq "" || ![string match {rebuffer*} [$inst getName]]} {
        return ""
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return ""
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        return ""
    }
    set next [[lindex $loads 0] getInst]
    if {[string match {rebuffer*} [$next getName]] && [string match {sg13g2_buf_*} [[$next getMaster] getName]]} {
        return $next
    }
    return ""
}


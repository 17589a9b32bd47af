# ancd reset assertion check

set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set build [expr {[info exists ::env(ANCD_BUILD)] ? $::env(ANCD_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(ANCD_RESET_ODB)] ? $::env(ANCD_RESET_ODB) : "$build/3_place.odb"}]

if {![file exists $database]} {
    puts "check_reset: FAIL, $database is missing"
    exit 1
}
puts "check_reset: reading $database"
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $database

# Hold the test pins as in mode func
create_clock -name clk -period 6.781 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
puts "check_reset: mode func, test_mode and scan_en at 0"

# Collect the cells that sample their inputs: registers, clock gates and memories
set sampling [dict create]
foreach cell [all_registers -cells] {
    dict set sampling [get_full_name $cell] register
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set sampling [$inst getName] memory
    } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
        dict set sampling [$inst getName] "clock gate"
    }
}
puts "check_reset: [dict size $sampling] registers, clock gates and memories"

# Sort the pins where a signal's fanout ends. An asynchronous clear or set makes
# its register a new source, since its outputs then change between clock edges.
# A scan register samples SCD only with SCE at 1 and D only with SCE at 0.
proc sort_endpoints {pins label} {
    global sampling cleared samples new_sources
    foreach pin $pins {
        if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} {
            continue
        }
        set name [get_full_name $cell]
        if {![dict exists $sampling $name]} {
            continue
        }
        set port [get_property $pin lib_pin_name]
        if {$port in {RESET_B SET_B}} {
            if {![dict exists $cleared $name]} {
                dict set cleared $name $label
                foreach output {Q Q_N} {
                    set output_pin [get_pins -quiet $name/$output]
                    if {$output_pin ne ""} {
                        lappend new_sources $output_pin
                    }
                }
            }
            continue
        }
        set enable [get_pins -quiet $name/SCE]
        if {$enable ne ""} {
            set enable_value [sta::pin_sim_logic_value $enable]
            if {($port eq "SCD" && $enable_value eq "0") || ($port eq "D" && $enable_value eq "1")} {
                continue
            }
        }
        if {![dict exists $samples $name]} {
            dict set samples $name [list $port $label]
        }
    }
}

proc source_name {pin} {
    if {[catch {get_nets -of_objects $pin} net] || $net eq ""} {
        return [get_full_name $pin]
    }
    return [get_full_name $net]
}

# Trace rst_n through combinational cells, then through every register that it
# clears asynchronously, until no new register is found. Small rounds are traced
# source by source to name the source of each sample.
set cleared [dict create]
set samples [dict create]
set sources [list [get_ports rst_n]]
set round 0
while {[llength $sources] > 0} {
    incr round
    set new_sources {}
    set clears_before [dict size $cleared]
    set samples_before [dict size $samples]
    if {$round == 1} {
        sort_endpoints [get_fanout -from $sources -flat -endpoints_only] rst_n
    } elseif {[llength $sources] <= 16} {
        foreach source $sources {
            set label "[source_name $source], which rst_n clears asynchronously"
            sort_endpoints [get_fanout -from $source -flat -endpoints_only] $label
        }
    } else {
        set label "one of [llength $sources] register outputs that rst_n clears asynchronously"
        sort_endpoints [get_fanout -from $sources -flat -endpoints_only] $label
    }
    puts "check_reset: round $round from [llength $sources] sources,\
        [expr {[dict size $cleared] - $clears_before}] asynchronous clears or sets,\
        [expr {[dict size $samples] - $samples_before}] sampling cells"
    set sources $new_sources
}

# Allow the synchronizer's first stage to sample rst_n, and nothing else
set failures 0
set allowed 0
set listed 0
set units [dict create]
dict for {name sample} $samples {
    lassign $sample port source
    if {[dict exists $cleared $name]} {
        continue
    }
    if {$source eq "rst_n" && [string match reset_sync.stage1* $name] && $port eq "D"} {
        puts "PASS $name/$port samples rst_n as the synchronizer's first stage"
        incr allowed
        continue
    }
    incr failures
    set unit [lindex [split $name .] 0]
    dict incr units [expr {[string match _* $unit] ? "unnamed" : $unit}]
    if {$listed < 60 || ![string match "one of *" $source]} {
        puts "FAIL [dict get $sampling $name] $name/$port samples $source"
        incr listed
    }
}
if {$failures > $listed} {
    puts "check_reset: [expr {$failures - $listed}] more sampling cells not listed"
}

# Summary
set clears [dict size $cleared]
puts "check_reset: rst_n clears or sets $clears registers asynchronously, directly or through others"
if {$clears == 0 && [dict size $samples] == 0} {
    puts "check_reset: FAIL, rst_n reaches no register"
    exit 1
}
if {$failures > 0} {
    puts "check_reset: sampling cells by unit: [lsort -stride 2 -index 0 $units]"
    puts "check_reset: FAIL, $failures cells sample rst_n or a register that it clears asynchronously"
    exit 1
}
puts "check_reset: PASS, only the synchronizer's first stage samples rst_n or a register that it clears"

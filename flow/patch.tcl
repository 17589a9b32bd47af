# ancd held-wire patch on the routed database (stage 5_5_patch)
#
# ECO rounds that route again move wires that they were not asked to route: every full
# route of rounds 2 and 3 ended 0.20 to 0.25 ns below its sized figure, and a route of
# the changed nets alone left 483 clock nets partly open (runs/r17_eco_round3.rst).
# This stage changes a few cells on round 2's routed database and routes only their
# nets, with every other wire held where it is:
#  - it moves the buffer of a memory output that is over its capacitance limit to the
#    pin (move_memory_loads, flow/eco_common.tcl),
#  - in round 1 it sizes up cells on the failing setup paths (ANCD_PATCH_SIZE, on by
#    default there), on sign-off's extracted parasitics, registers and memory loads held,
#  - in round 2 it gives each register at a failing setup end whose own outputs have
#    slack a later clock through a cell beside it (ANCD_PATCH_SKEW, on by default there;
#    delay_captures below), and routes the leaf clock nets that this changes,
#  - in round 3 it sizes the buffers between scan_en and the memory enable gates with
#    the test pins free (ANCD_PATCH_SCAN_ENABLE, on by default there),
#  - it legalizes the changed cells alone, takes the wires off their nets and writes
#    the layout as DEF,
#  - flow/patch_route.py routes those nets in a session of its own, with the signal
#    nets whose low wires cross a changed cell, and holds every other net as fixed
#    special shapes; it copies the new wiring into the DEF,
#  - a further session reads that DEF into the stage's database, and a last one
#    extracts it: the stage stops if any driver is left partly unconnected or any net
#    breaks the antenna rule.

source flow/common.tcl
source flow/eco_common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
# ANCD_PATCH_ROUND 1 (the default) reads round 2's 5_4_eco2 and writes 5_5_patch, sizing
# with the resizer; round 3 reads 5_6_patch2 and writes 5_7_patch3, sizing the scan_en
# buffers; round 2 reads 5_5_patch and writes 5_6_patch2, delaying the clocks of
# failing ends' registers, and with ANCD_PATCH_SIZE=1 also moving buffers to weak far
# drivers (unless ANCD_PATCH_RELOCATE=0) and sizing with swap_sizing below
set round [expr {[info exists ::env(ANCD_PATCH_ROUND)] ? $::env(ANCD_PATCH_ROUND) : 1}]
set rounds {1 {5_4_eco2 5_5_patch} 2 {5_5_patch 5_6_patch2} 3 {5_6_patch2 5_7_patch3}}
if {![dict exists $rounds $round]} {
    error "patch round $round is not defined"
}
lassign [dict get $rounds $round] input_stage stage

# Read the spliced DEF into the stage's database (a session of its own)
if {[info exists ::env(ANCD_PATCH_LOAD)]} {
    set_thread_count $threads
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
    read_def $::env(ANCD_PATCH_LOAD)
    # DEF carries no supply-connection rules: without them the fill that the patch
    # placed stayed off VDD and VSS in r23 (sign-off's grid check: 240,944 pins)
    add_supply_connections
    global_connect
    write_stage $stage
    exit
}

set input [expr {[info exists ::env(ANCD_PATCH_INPUT)] ? $::env(ANCD_PATCH_INPUT) : "$build/$input_stage.odb"}]
# An antenna pass (ANCD_PATCH_ANTENNA_PASS 1 to $antenna_passes, set by the stage itself
# when its route leaves nets over the antenna ratio) reads the stage's own patched
# database and only puts a diode at each gate over the ratio; nothing else changes
set antenna_pass [expr {[info exists ::env(ANCD_PATCH_ANTENNA_PASS)] ? $::env(ANCD_PATCH_ANTENNA_PASS) : 0}]
set antenna_passes 3
# Round 1 sizes cells; round 2 delays the clocks of failing ends' registers
# (ANCD_PATCH_SKEW) and sizes only with ANCD_PATCH_SIZE=1
set size [expr {[info exists ::env(ANCD_PATCH_SIZE)] ? $::env(ANCD_PATCH_SIZE) : ($round == 1)}]
set skew [expr {[info exists ::env(ANCD_PATCH_SKEW)] ? $::env(ANCD_PATCH_SKEW) : ($round == 2)}]
if {$antenna_pass > 0} {
    set size 0
    set skew 0
}
set skew_margin [expr {[info exists ::env(ANCD_PATCH_SKEW_MARGIN)] ? $::env(ANCD_PATCH_SKEW_MARGIN) : 0.03}]
set ::clock_nets_changed [dict create]
# Round 3 sizes the buffers from scan_en to the memory enable gates (ANCD_PATCH_SCAN_ENABLE)
set scan_enable [expr {[info exists ::env(ANCD_PATCH_SCAN_ENABLE)] ? $::env(ANCD_PATCH_SCAN_ENABLE) : ($round == 3)}]
if {$antenna_pass > 0} {
    set scan_enable 0
}
set scan_enable_margin 0.2
# Round 2 also puts antenna diodes beside the TAP memories' address inputs (ANCD_PATCH_DIODES)
set diodes [expr {[info exists ::env(ANCD_PATCH_DIODES)] ? $::env(ANCD_PATCH_DIODES) : ($round == 2 && $antenna_pass == 0)}]
set margin [expr {[info exists ::env(ANCD_PATCH_MARGIN)] ? $::env(ANCD_PATCH_MARGIN) : 0.05}]
set sequence [expr {[info exists ::env(ANCD_PATCH_SEQUENCE)] ? $::env(ANCD_PATCH_SEQUENCE) : "sizeup"}]
file delete $build/$stage.odb

load_stage $input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Annotate sign-off's parasitics and report the input
extract_apart $input $build/${stage}_input
report_slack "routed input, extracted"
report_flow_hold "routed input, extracted"
report_electrical "routed input" $build/${stage}_input_electrical.rpt

# Load the routed design's guides into the global router
# Without it, resizing a cell stopped the session with signal 11 in
# grt::GlobalRouter::addDirtyNet (first trial of this stage). Its incremental routes
# are never used: the changed nets are routed in flow/patch_route.py.
# Round 2 reads a database built from DEF, which has no guides, and changes cells
# through odb alone, which needs no global router.
if {$round == 1 && $antenna_pass == 0} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    if {![grt::have_routes]} {
        error "the routed database has nets without guides"
    }
    global_route -start_incremental -allow_congestion
    est::set_parasitics_src detailed_routing
}

# Free the rows and record the cells and their places before the changes
remove_fillers
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [$inst getLocation]
}

# The stage delay of each cell output on a path end's data path: {pin delay} pairs, in ns
# (point arrivals and pin slacks are in ns; path-end and scene slacks in seconds)
proc path_stages {path_end} {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            lappend stages [list $pin [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return $stages
}

# The failing setup path ends at the slow corner, worst first (with ::patch_ends_filter
# set, only those of the paths that its -from and -to arguments select)
proc failing_ends {margin count} {
    set filter {}
    if {[info exists ::patch_ends_filter]} {
        set filter $::patch_ends_filter
    }
    return [sta::find_timing_paths -path_delay max -corner slow -group_path_count $count \
        -endpoint_path_count 1 -slack_max $margin {*}$filter]
}

# Move a buffer that a weak cell drives over a long wire to beside that cell
# On r23 the worst path ended in identifier.lanes[2].lane.tap_sum[21], whose
# _128324_ (sg13g2_nand3_1, which has no stronger twin) took 0.581 ns to drive 46 fF of
# wire to place21933 (sg13g2_buf_4) at the register. A buffer on a path under the
# margin moves to its driver where it is the driver's only load, more than 50 um away,
# and the driver's stage takes over 0.3 ns; one weaker than sg13g2_buf_4 becomes
# sg13g2_buf_4, as it now drives the wire. Its wires are routed again with the others.
proc relocate_buffers {margin held} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set held_names [lmap cell $held {get_full_name $cell}]
    set moved {}
    foreach path_end [failing_ends $margin 200] {
        foreach stage [path_stages $path_end] {
            lassign $stage pin delay
            if {$delay < 0.3} {
                continue
            }
            set driver [sta::sta_to_db_pin $pin]
            set net [$driver getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} {
                continue
            }
            set buffer [[lindex $loads 0] getInst]
            set name [$buffer getName]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || $name in $held_names || $name in $moved} {
                continue
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            lassign [[lindex $loads 0] getAvgXY] found load_x load_y
            set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
            if {$distance <= 50} {
                continue
            }
            set master [[$buffer getMaster] getName]
            if {[regexp {_(\d+)$} $master -> drive] && $drive < 4} {
                $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
            }
            lassign [[$driver getInst] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend moved $name
            puts [format "Buffer %s (%s) moved %.1f um to its driver %s, whose stage took %.3f ns (path end %s, slack %.3f ns)" \
                $name $master $distance [get_full_name $pin] $delay \
                [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
        }
    }
    puts "Buffers moved to their drivers: [llength $moved]"
    return $moved
}

# Size up cells on failing setup paths, one swap at a time, on the routed parasitics
# The resizer's sizing judges each trial on estimated wires: in round 1 it read -0.189
# ns after its four swaps, and the route gave -0.078 ns. Here each swap is timed on the
# extracted parasitics of the unchanged wires, kept only if the worst and total setup
# slack do not get worse, the path's own end gains, and hold at both corners stays
# above 0.05 ns (or no worse than it was). A cell takes the next stronger cell of its
# family (sg13g2_NAME_N) that the libraries have; registers, memory loads, clock gates
# and the platform's excluded cells are left.
proc stronger_master {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $lib_cell]
        if {$name in {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}} {
            continue
        }
        if {[regexp "^${family}_(\\d+)\$" $name -> other] && $other > $drive
            && ($best eq "" || $other < [lindex $best 1]) && [[ord::get_db] findMaster $name] ne "NULL"} {
            set best [list $name $other]
        }
    }
    return [lindex $best 0]
}

proc worst_hold {} {
    return [expr {min([sta::worst_slack_scene [sta::find_scene fast] min], [sta::worst_slack_scene [sta::find_scene slow] min])}]
}

proc swap_sizing {margin held} {
    set block [ord::get_db_block]
    set held_names [lmap cell $held {get_full_name $cell}]
    set slow [sta::find_scene slow]
    set tried {}
    set swaps {}
    set hold_floor [expr {min(0.05e-9, [worst_hold])}]
    for {set pass 1} {$pass <= 60} {incr pass} {
        set progress 0
        # Read every path before the first swap: a swap retimes the design and leaves
        # the path objects invalid (an STA assertion in the first trial of round 2)
        set work {}
        foreach path_end [failing_ends $margin 20] {
            set end_name [get_full_name [$path_end pin]]
            set candidates {}
            foreach stage [path_stages $path_end] {
                lassign $stage pin delay
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL" || [$inst getName] in $held_names} {
                    continue
                }
                set master [[$inst getMaster] getName]
                set stronger [stronger_master $master]
                if {$stronger ne ""} {
                    lappend candidates [list $delay [$inst getName] $master $stronger]
                }
            }
            lappend work [list $end_name $candidates]
        }
        foreach item $work {
            lassign $item end_name candidates
            foreach candidate [lsort -real -decreasing -index 0 $candidates] {
                lassign $candidate delay name master stronger
                set inst [$block findInst $name]
                if {$name in $tried || [[$inst getMaster] getName] ne $master} {
                    continue
                }
                set wns [sta::worst_slack_scene $slow max]
                set tns [sta::total_negative_slack_scene_cmd $slow max]
                set own [get_property [get_pins $end_name] slack_max]
                $inst swapMaster [[ord::get_db] findMaster $stronger]
                set new_wns [sta::worst_slack_scene $slow max]
                set new_tns [sta::total_negative_slack_scene_cmd $slow max]
                set new_own [get_property [get_pins $end_name] slack_max]
                set hold [worst_hold]
                if {$new_wns >= $wns - 0.5e-12 && $new_tns >= $tns - 0.5e-12 && $new_own > $own + 0.0005
                    && $hold >= $hold_floor} {
                    lappend swaps $name
                    set progress 1
                    puts [format "Swap %s %s -> %s: end %s %.3f -> %.3f ns, WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
                        $name $master $stronger $end_name $own $new_own \
                        [expr {$new_wns * 1e9}] [expr {$new_tns * 1e9}] [expr {$hold * 1e9}]]
                    break
                }
                $inst swapMaster [[ord::get_db] findMaster $master]
                lappend tried $name
            }
        }
        if {!$progress} {
            break
        }
    }
    puts "Cells swapped to a stronger twin: [llength $swaps] ($swaps)"
    return $swaps
}

# Delay the clock of a register at a failing setup end (useful skew)
# On r26 the three failing ends were registers whose own outputs had 4.4 to 5.3 ns of
# setup slack: identifier.lanes[2].lane.tap_sum[21] (-0.078 ns), whose last gate is a
# nand3_1 with no stronger twin, and band_stats.divider.remainder[35] and [34] (-0.075,
# -0.012 ns) at the end of the 37-bit remainder compare, where sizing was exhausted.
# A cell between the register's leaf clock net and its clock pin makes its clock later:
# sg13g2_buf_1 (about 0.09 ns at the slow corner) and, where that is not enough,
# sg13g2_dlygate4sd1_1 (about 0.19 ns). A delay is kept only if the end gains, the worst
# and total setup slack do not get worse, hold at both corners stays above 0.05 ns (or
# no worse than it was), every input of the register keeps 0.1 ns of hold, and its clock
# comes no later than the latest register clock before the change, so that the tree's
# insertion delay and skew stay as they were. Registers on ports and memory outputs are
# left, as their clock windows are targets of their own (scripts/check_clock.tcl).
proc through_buffers {net direction} {
    # direction "in": the cell that drives the net, through buffers; "out": whether the
    # net reaches a port through buffers
    if {$direction eq "in"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                    return [through_buffers [[$inst findITerm A] getNet] in]
                }
                return $inst
            }
        }
        return ""
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
            && [through_buffers [[$inst findITerm X] getNet] out]} {
            return 1
        }
    }
    return 0
}

proc register_hold {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
            set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Try a cell on the clock of the registers in regs (a list of {name end_name} pairs, all on
# one leaf clock net), buf_1 and then the delay cell, and keep the first that fits; a cell
# that fits no rule is taken out again. Returns the master kept, or "".
proc try_later_clock {regs cell_name net_name margin wns tns latest hold_floor} {
    set block [ord::get_db_block]
    set slow [sta::find_scene slow]
    set first [$block findInst [lindex $regs 0 0]]
    set leaf [[$first findITerm CLK] getNet]
    set own {}
    foreach reg $regs {
        lappend own [get_property [get_pins [lindex $reg 1]] slack_max]
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $cell_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    # The connections are made (and taken back below) in the order of the first form of
    # this stage, which placed one register's cell, so that its trials repeat
    set clocks {}
    foreach reg $regs {
        lappend clocks [[$block findInst [lindex $reg 0]] findITerm CLK]
    }
    foreach clock $clocks {
        $clock disconnect
    }
    [$cell findITerm A] connect $leaf
    [$cell findITerm X] connect $net
    foreach clock $clocks {
        $clock connect $net
    }
    lassign [[$first findITerm CLK] getAvgXY] found x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set kept ""
    foreach delay_master {sg13g2_buf_1 sg13g2_dlygate4sd1_1} {
        if {[[$cell getMaster] getName] ne $delay_master} {
            $cell swapMaster [[ord::get_db] findMaster $delay_master]
        }
        set fits [expr {[sta::worst_slack_scene $slow max] >= $wns - 0.5e-12
            && [sta::total_negative_slack_scene_cmd $slow max] >= $tns - 0.5e-12
            && [worst_hold] >= $hold_floor}]
        set all_met 1
        foreach reg $regs old $own {
            lassign $reg name end_name
            set inst [$block findInst $name]
            set new_own [get_property [get_pins $end_name] slack_max]
            set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
            set fits [expr {$fits && $new_own > $old + 0.0005 && [register_hold $inst] >= 0.1
                && $arrival <= $latest}]
            if {$new_own < $margin} {
                set all_met 0
            }
            puts [format "Register %s: %s on its clock%s, clock %.3f ns (latest %.3f), end %.3f -> %.3f ns, out %.3f ns, inputs' hold %.3f ns" \
                $name $delay_master [expr {[llength $regs] > 1 ? " (shared by [llength $regs] registers)" : ""}] \
                $arrival $latest $old $new_own [get_property [sta::find_pin "$name/Q"] slack_max] [register_hold $inst]]
        }
        if {!$fits} {
            puts "  not kept"
        }
        if {$fits} {
            set kept $delay_master
            if {$all_met} {
                break
            }
        }
    }
    if {$kept eq ""} {
        foreach clock $clocks {
            $clock disconnect
        }
        [$cell findITerm A] disconnect
        foreach clock $clocks {
            $clock connect $leaf
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        return ""
    }
    if {[[$cell getMaster] getName] ne $kept} {
        $cell swapMaster [[ord::get_db] findMaster $kept]
    }
    dict set ::clock_nets_changed [$leaf getName] 1
    dict set ::clock_nets_changed $net_name 1
    return $kept
}

# Registers at failing ends are tried one at a time, worst end first. A cell on one
# register's clock pin changes the leaf clock net that it shares with others, and with
# it their clocks: in round 2 of r37, identifier.reciprocal.q[8] and q[5] (one leaf net,
# ends at -0.029 and -0.030 ns) each gained 0.08 ns from a buf_1 on its clock, and
# neither was kept; on the patched database a buf_1 on q[8]'s clock took q[5] from
# -0.027 to -0.028 ns, so the worst slack got worse. The registers
# that the first pass refuses are then tried again in groups of those on one leaf net,
# with one cell driving all their clock pins and the same rules for each.
proc delay_captures {margin} {
    set block [ord::get_db_block]
    set slow [sta::find_scene slow]
    set latest 0
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    set hold_floor [expr {min(0.05e-9, [worst_hold])}]
    set delayed {}
    set refused {}
    set index 0
    set ends {}
    foreach path_end [failing_ends $margin 100] {
        lappend ends [get_full_name [$path_end pin]]
    }
    foreach end_name $ends {
        set pin [sta::sta_to_db_pin [get_pins $end_name]]
        set inst [$pin getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set clock [$inst findITerm CLK]
        if {![string match {sg13g2_*df*} $master] || $clock eq "NULL" || [[$pin getMTerm] getName] ne "D"
            || $name in $delayed} {
            continue
        }
        set source [through_buffers [$pin getNet] in]
        if {$source eq "" || [string match {RM_IHPSG13_*} [[$source getMaster] getName]]
            || [through_buffers [[$inst findITerm Q] getNet] out]} {
            puts "Register $name: on a port or memory output, its clock is left"
            continue
        }
        set wns [sta::worst_slack_scene $slow max]
        set tns [sta::total_negative_slack_scene_cmd $slow max]
        set kept [try_later_clock [list [list $name $end_name]] patch_clock_$index patch_clock_net_$index \
            $margin $wns $tns $latest $hold_floor]
        incr index
        if {$kept eq ""} {
            dict lappend refused [[$clock getNet] getName] [list $name $end_name]
        } else {
            lappend delayed $name
        }
    }
    dict for {leaf regs} $refused {
        if {[llength $regs] < 2} {
            continue
        }
        puts "Registers on leaf clock net $leaf tried together: [llength $regs]"
        set wns [sta::worst_slack_scene $slow max]
        set tns [sta::total_negative_slack_scene_cmd $slow max]
        set kept [try_later_clock $regs patch_clock_$index patch_clock_net_$index \
            $margin $wns $tns $latest $hold_floor]
        incr index
        if {$kept ne ""} {
            foreach reg $regs {
                lappend delayed [lindex $reg 0]
            }
        }
    }
    puts "Registers given a later clock: [llength $delayed] ($delayed)"
    return $delayed
}

# Put an antenna diode beside each address input of the TAP memories
# The memories' LEF gives their input pins no gate area, so neither the flow's antenna
# repair nor sign-off's antenna check counts the gate behind them. The kit's antenna
# deck made stricter (a diffusion that only a higher metal joins does not protect a
# gate) found one address input of each TAP memory over the ratio of 200 on r26 and r27
# (256.5, 254.9, 252.8 and 207.7: lanes 1, 2, 0 and 3), and none on the memory's own
# layout: each gate behind those pins has 0.201 um2, and 0.182 um2 of Metal1 and 15 to
# 51 um2 of Metal2 with the wire that reaches the pin. A sg13g2_antennanp (2.0 um2 of
# diffusion) on the net protects every layer that joins it. Each diode goes to the
# pin and is legalized with the other new cells; its net is routed again.
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc protect_memory_inputs {masters pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set added {}
    set index 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![matches_any $master $masters]} {
            continue
        }
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![matches_any $pin $pins]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            # Start beside the pin, outside the memory, in the direction that its pins face
            if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
                set y [expr {[$box yMin] - 4 * $dbu}]
            } else {
                set y [expr {[$box yMax] + 1 * $dbu}]
            }
            set cell [odb::dbInst_create $block $diode patch_diode_$index]
            incr index
            [$cell findITerm A] connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend added [list $cell $iterm]
        }
    }
    puts "Antenna diodes put beside memory inputs: [llength $added]"
    return $added
}

# Move the diodes that the patch route's violations name
# The diodes go beside their memory pins without regard to the wires held there. In r37's
# round 2, patch_diode_51 (TAP3's B_ADDR[1]) was legalized with its pin 0.1 um from a
# held Metal2 wire of a memory clock net, and the route left 2 Metal2 spacing
# violations between the two nets, which the router cannot mend with the clock wire
# fixed. Each diode whose net a violation names goes to the nearest free place in its
# row at least 4 sites (1.92 um) from where it was, towards the side of the cell's centre
# that the violation is not on (then in the rows above and below), and is legalized with every other cell locked;
# the stage stops if the legalizer moves it from that place, since a legalizer that
# puts it back where it was (as it did beside a tie cell in the first trial) would
# repeat the route. The stage then routes again; it stops if a violation names no
# diode of its own.
proc box_free {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 0
        }
    }
    return 1
}

proc move_diodes_off_violations {report added} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set diode_of [dict create]
    foreach item $added {
        set cell [lindex $item 0]
        dict set diode_of [[[$cell findITerm A] getNet] getName] $cell
    }
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set moves [dict create]
    set violations 0
    set nets {}
    foreach line $lines {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source [regexp -all -inline {net:\S+} $sources] {
                lappend nets [string range $source 4 end]
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            incr violations
            set named 0
            foreach net $nets {
                if {[dict exists $diode_of $net]} {
                    dict set moves [[dict get $diode_of $net] getName] \
                        [list [expr {round($x1 * $dbu)}] [expr {round($x2 * $dbu)}]]
                    set named 1
                }
            }
            if {!$named} {
                error "a violation of the patch route names no diode of the stage ($line; nets $nets)"
            }
        }
    }
    if {$violations == 0 || [dict size $moves] == 0} {
        error "the patch route's report $report lists no violation to move a diode off"
    }
    remove_fillers
    # The row segments, and every cell within 60 um and 3 rows of a diode to move
    set reach [expr {60 * $dbu}]
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set windows {}
    dict for {name span} $moves {
        set box [[$block findInst $name] getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - 3 * $height}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + 3 * $height}]]
    }
    set nearby {}
    foreach inst [$block getInsts] {
        if {[dict exists $moves [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach window $windows {
            if {![box_free [list $window] {*}$cell_box]} {
                lappend nearby $cell_box
                break
            }
        }
    }
    set targets [dict create]
    dict for {name span} $moves {
        set cell [$block findInst $name]
        lassign $span v1 v2
        lassign [$cell getLocation] x y
        set width [[$cell getMaster] getWidth]
        set height [[$cell getMaster] getHeight]
        # Left if the violation lies right of the cell's centre, else right
        set direction [expr {($v1 + $v2) / 2 >= $x + $width / 2 ? -1 : 1}]
        set found 0
        foreach row_y [list $y [expr {$y + $height}] [expr {$y - $height}]] {
            foreach segment $segments {
                lassign $segment seg_y seg_x1 seg_x2 seg_y2 site orient
                if {$seg_y != $row_y} {
                    continue
                }
                for {set steps 4} {$steps <= 80} {incr steps} {
                    set new_x [expr {$x + $direction * $steps * $site}]
                    if {$new_x < $seg_x1 || $new_x + $width > $seg_x2} {
                        continue
                    }
                    if {[box_free $nearby $new_x $row_y [expr {$new_x + $width}] [expr {$row_y + $height}]]} {
                        set found 1
                        break
                    }
                }
                if {$found} {
                    break
                }
            }
            if {$found} {
                break
            }
        }
        if {!$found} {
            error "no free place for diode $name within 80 sites of its place"
        }
        $cell setOrient $orient
        $cell setLocation $new_x $row_y
        lappend nearby [list $new_x $row_y [expr {$new_x + $width}] [expr {$row_y + $height}]]
        dict set targets $name [list $new_x $row_y]
        puts [format "Diode %s moved from (%.2f, %.2f) to (%.2f, %.2f) um, off %d violations of the patch route" \
            $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {$new_x / double($dbu)}] [expr {$row_y / double($dbu)}] $violations]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $moves [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name target} $targets {
        if {[[$block findInst $name] getLocation] ne $target} {
            error "the legalizer moved diode $name from its free place $target to [[$block findInst $name] getLocation]"
        }
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    return [dict keys $moves]
}

proc report_diode_distances {added} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set worst 0
    foreach item $added {
        lassign $item cell iterm
        lassign [$iterm getAvgXY] found px py
        lassign [[$cell findITerm A] getAvgXY] found dx dy
        set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
        if {$distance > $worst} {
            set worst $distance
        }
    }
    puts [format "Antenna diodes: %d, the farthest %.1f um from its memory pin" [llength $added] $worst]
}

# Put an antenna diode beside each gate that an antenna report finds over the ratio
# The report (check_antennas -report_file) gives each net, then each of its gate pins,
# then the pin's layers, with (VIOLATED) on a layer over the ratio. Stops if a
# violating pin is not found in the database or the report names none.
proc protect_antenna_pins {report prefix} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set violating [dict create]
    set net ""
    set pin ""
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq "" || $pin eq ""} {
                error "antenna report $report: a violation outside a net's pin"
            }
            dict set violating $pin $net
        }
    }
    close $channel
    if {[dict size $violating] == 0} {
        error "antenna report $report names no pin over the ratio"
    }
    set added {}
    set index 0
    dict for {pin net} $violating {
        set slash [string last "/" $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "antenna report $report: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string map {\\ ""} [[$iterm getNet] getName]] ne [string map {\\ ""} $net]} {
            error "antenna report $report: pin $pin is not on net $net"
        }
        lassign [$iterm getAvgXY] found x y
        set cell [odb::dbInst_create $block $diode ${prefix}_$index]
        incr index
        [$cell findITerm A] connect [$iterm getNet]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend added [list $cell $iterm]
        puts "Antenna diode ${prefix}_[expr {$index - 1}] at $pin (net $net)"
    }
    return $added
}

# Keep the memories' outputs under their capacitance limit
set memory_over [memory_outputs_over $build/${stage}_input_electrical.rpt]
set moved [move_memory_loads $memory_over]
puts "Memory outputs over their capacitance limit: [llength $memory_over] ($memory_over); buffers moved: $moved"

# Size up cells on the failing setup paths
# The registers keep their cells, so that no clock net is routed again, and so do the
# memories' loads, whose wires the memory outputs' limit is about.
if {$size && $round == 2} {
    set held [concat [all_registers -cells] [memory_loads]]
    if {![info exists ::env(ANCD_PATCH_RELOCATE)] || $::env(ANCD_PATCH_RELOCATE)} {
        relocate_buffers $margin $held
    }
    swap_sizing $margin $held
    report_slack "sized, on the routed parasitics (moved buffers' nets as routed before)"
    report_flow_hold "sized, on the routed parasitics"
} elseif {$size && $round == 1} {
    set held [concat [all_registers -cells] [memory_loads]]
    set_dont_touch $held
    puts "Sizing: margin $margin ns, moves $sequence, [llength $held] cells held"
    repair_timing -setup -setup_margin $margin -max_passes 1 -sequence $sequence
    unset_dont_touch $held
    report_slack "sized, estimated on the routed parasitics"
    report_flow_hold "sized, estimated on the routed parasitics"
}
set added_diodes {}
if {$diodes} {
    set added_diodes [protect_memory_inputs {RM_IHPSG13_2P_256x32_*} {A_ADDR* B_ADDR*}]
}
if {$antenna_pass > 0} {
    set added_diodes [concat $added_diodes \
        [protect_antenna_pins $build/${stage}_input.antennas.rpt patch_antenna_${round}_${antenna_pass}]]
}
if {$skew} {
    delay_captures $skew_margin
    report_slack "clocks delayed, on the routed parasitics (new clock nets without wires)"
    report_flow_hold "clocks delayed, on the routed parasitics"
}

# Size the buffers between scan_en and the memory enable gates
# The gates put scan_en on the path to each MEN pin, which the specification times in
# the flow's mode (scan_en changing 0 ns after the clock, at the func period;
# scripts/check_scan_enable.tcl). The ECO and patch rounds time mode func, where scan_en
# is held at 0, so they do not see these paths. On r37's final database 6 of the 12
# failed at the slow corner (worst -0.227 ns, scheduler.coef_memory's A_MEN): scan_en
# reaches the gates through ten buffers of its fan-out tree to the scan cells, five of
# them sg13g2_buf_1 at 0.43 to 0.60 ns each, and a buf_4 that the ECO left driving
# 0.22 pF (0.99 ns). With the test pins free, this round swaps the buffers on those
# paths to stronger twins (swap_sizing, above) until each path has the margin, keeping
# a swap only where the end gains and no setup or hold figure gets worse. Registers and
# memory loads, the enable gates among them, keep their cells. The scan enable pins of
# the scan cells that these buffers also drive are held constant in both sign-off modes.
# The paths from scan_en to the memory enables; scan_en also reaches the bus slot fill,
# whose paths the specification does not time in this mode, and which this round leaves
proc scan_enable_filter {} {
    return [list -from [get_ports scan_en] \
        -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_MEN"]]
}
proc scan_enable_slack {} {
    set worst ""
    foreach path_end [sta::find_timing_paths -path_delay max -corner slow {*}[scan_enable_filter] \
            -group_path_count 12 -endpoint_path_count 1] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
if {$scan_enable} {
    test_pins free
    puts [format "scan_en paths to the memory enables before sizing: worst setup %.3f ns (slow corner, test pins free)" [scan_enable_slack]]
    set ::patch_ends_filter [scan_enable_filter]
    set swaps [swap_sizing $scan_enable_margin [concat [all_registers -cells] [memory_loads]]]
    unset ::patch_ends_filter
    puts [format "scan_en paths to the memory enables after sizing: worst setup %.3f ns (slow corner, test pins free)" [scan_enable_slack]]
    test_pins held
    if {[llength $swaps] == 0} {
        error "no buffer between scan_en and the memory enable gates could be sized"
    }
    report_slack "scan_en buffers sized, on the routed parasitics"
    report_flow_hold "scan_en buffers sized, on the routed parasitics"
}

# Legalize only the resized and moved cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [dict get $places_before $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {[llength $added_diodes] > 0} {
    report_diode_distances $added_diodes
}

# Take the wires off every net of a new, resized or moved cell
set changed [dict create]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
        continue
    }
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [dict get $places_before $name] eq [$inst getLocation]} {
        continue
    }
    lappend touched $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
if {[dict size $changed] == 0} {
    error "the patch changed no cell"
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" && ![dict exists $::clock_nets_changed $name]} {
        error "the patch touches clock net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Cells resized or moved: [llength $touched] ($touched); their nets: [dict size $changed]"

# Add the nets that the sizing's trials left without wires
# The incremental global router takes the wires off each net of a cell that the sizing
# tries, also where the move is taken back (22 such nets in the second trial).
set unwired {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $changed [$net getName]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        if {[$net getSigType] eq "CLOCK"} {
            error "clock net [$net getName] has no wire"
        }
        dict set changed [$net getName] 1
        lappend unwired [$net getName]
    }
}
puts "Nets of unchanged cells left without wires by the sizing: [llength $unwired] ($unwired); nets to route: [dict size $changed]"

# Write the layout and the nets, and route them with the other wires held
set open_def $build/${stage}_open.def
set nets_file $build/${stage}_nets.txt
set cells_file $build/${stage}_cells.txt
write_def $open_def
set channel [open $nets_file w]
puts $channel [join [dict keys $changed] "\n"]
close $channel
set channel [open $cells_file w]
puts $channel [join $touched "\n"]
close $channel
# A route whose violations all name diodes of this stage runs again with those diodes
# moved (move_diodes_off_violations), at most twice
set diode_retries 2
for {set attempt 1} {1} {incr attempt} {
    puts "Routing the changed nets in a separate session (attempt $attempt)"
    if {![catch {exec env ANCD_PATCH_DEF=$open_def ANCD_PATCH_NETS=$nets_file ANCD_PATCH_CELLS=$cells_file \
            ANCD_PATCH_OUT=$build/${stage}.def ANCD_PATCH_WORK=$build/${stage}_route NUM_CORES=$threads \
            openroad -exit -no_init -threads $threads -python flow/patch_route.py >@ stdout 2>@ stderr} message]} {
        break
    }
    set report $build/${stage}_route/drc.rpt
    if {$attempt > $diode_retries || [llength $added_diodes] == 0 || ![file exists $report]} {
        error "the patch route failed ($message)"
    }
    file copy -force $report $build/${stage}_route_drc_$attempt.rpt
    move_diodes_off_violations $report $added_diodes
    write_def $open_def
}
exec env ANCD_PATCH_LOAD=$build/${stage}.def openroad -exit -no_init -threads $threads flow/patch.tcl >@ stdout 2>@ stderr

# Extract the written design and stop if any net is left partly open
extract_apart $build/$stage.odb $build/${stage}_check
stop_on_open_drivers $build/${stage}_check.annotation.rpt $build/$stage.odb
set channel [open $build/${stage}_check.antennas.count]
set antennas [string trim [read $channel]]
close $channel
if {![string is integer -strict $antennas]} {
    error "the antenna check gave no count ($build/${stage}_check.antennas.count)"
}
puts "Antenna nets over the ratio in the patched layout: $antennas ($build/${stage}_check.antennas.rpt)"
# The patch route has no antenna repair of its own (3 nets over the ratio in the first
# trial of round 2, r24; 1 net in round 2 of the clean rebuild of 4cedade, r29): the
# stage then runs an antenna pass on its own database, in a session of its own, which
# puts a diode at each gate over the ratio and routes those nets with the rest held,
# and checks again. It stops after $antenna_passes passes that leave nets over the ratio.
if {$antennas > 0} {
    file rename -force $build/$stage.odb $build/${stage}_antennas.odb
    file copy -force $build/${stage}_check.antennas.rpt $build/${stage}_antennas_[expr {$antenna_pass + 1}].rpt
    if {$antenna_pass >= $antenna_passes} {
        error "the patched layout has $antennas antenna nets over the ratio after $antenna_pass antenna passes; database kept as $build/${stage}_antennas.odb"
    }
    puts "Antenna pass [expr {$antenna_pass + 1}]: diodes for $antennas nets over the ratio, in a separate session"
    exec env ANCD_PATCH_INPUT=$build/${stage}_antennas.odb ANCD_PATCH_ANTENNA_PASS=[expr {$antenna_pass + 1}] \
        openroad -exit -no_init -threads $threads flow/patch.tcl >@ stdout 2>@ stderr
    if {![file exists $build/$stage.odb]} {
        error "antenna pass [expr {$antenna_pass + 1}] wrote no $build/$stage.odb"
    }
    # The pass reports the patched layout itself
    exit
}

# Report the patched layout: this session holds the same cells, and the parasitics
# just read are the patched layout's
report_slack "patched, extracted"
report_flow_hold "patched, extracted"
test_pins free
puts [format "patched, extracted: scan_en paths to the memory enables, worst setup %.3f ns (slow corner, test pins free)" [scan_enable_slack]]
test_pins held
report_electrical "patched" $build/${stage}_electrical.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

# ancd release 1.6 functional ECO (stage 7_eco)
#
# The stage reads release 1.5's final database and changes it in place:
#  - a gate (MEN = enable and not scan_en) beside each memory enable pin in use, in the
#    free sites nearest to the pin, with its scan_en input from the nearest net of the
#    scan_en buffer tree,
#  - the two bus_if.own_tag registers taken off their chain: the next chain element
#    takes the net that fed them, and their SCD and SCE go to a tie-low cell of their
#    own in the free sites nearest to each, so they load inst_tag in every mode,
#  - only the changed nets routed, with every other wire held (flow/patch_route.py),
#  - extraction, the open-driver and antenna checks, an antenna pass if needed,
#  - timing at both corners in func and shift, and the chain lengths for the netlist
#    simulations.
# No start cell is moved, resized or removed, except the fill cells in the sites that
# the new gates take.

source flow/common.tcl
source flow/eco_common.tcl
set ::ANCD_MODE [expr {[info exists ::env(ANCD_ECO_MODE)] ? $::env(ANCD_ECO_MODE) : "func"}]
set ::clock_tree_built 1
set stage 7_eco
set start [expr {[info exists ::env(ANCD_ECO_START)] ? $::env(ANCD_ECO_START) : "build/flow/6_final.odb"}]
set antenna_pass [expr {[info exists ::env(ANCD_ECO_ANTENNA_PASS)] ? $::env(ANCD_ECO_ANTENNA_PASS) : 0}]
set antenna_passes 3
set gate_master sg13g2_nor2b_1
set tie_master sg13g2_tielo
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the routed DEF into the stage's database (a session of its own)
if {[info exists ::env(ANCD_ECO_LOAD)]} {
    set_thread_count $threads
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
    read_def $::env(ANCD_ECO_LOAD)
    add_supply_connections
    global_connect
    write_stage $stage
    exit
}

# The worst setup (slow) and hold (fast) slack at each memory enable pin, in ns
proc enable_slacks {} {
    set slacks {}
    set pins [lmap object [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_MEN"] {get_full_name $object}]
    foreach pin [lsort $pins] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq ""} {
            continue
        }
        set drivers [lmap object [get_pins -quiet -of_objects $net -filter "direction == output"] {get_full_name $object}]
        if {[llength $drivers] == 1 && [string match "*/L_LO" [lindex $drivers 0]]} {
            continue
        }
        # A search frees the path ends of the one before, so read each slack at once
        set pair {}
        foreach {delay corner} {max slow min fast} {
            set paths [sta::find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin]]
            if {[llength $paths] == 0} {
                error "memory enable $pin has no timed $delay path"
            }
            lappend pair [get_property [lindex $paths 0] slack]
        }
        dict set slacks $pin $pair
    }
    return $slacks
}

proc report_enable_slacks {label} {
    set slacks [enable_slacks]
    dict for {pin pair} $slacks {
        puts [format "%s: enable %-48s setup %7.3f ns (slow), hold %7.3f ns (fast)" $label $pin {*}$pair]
    }
    set worst_setup [tcl::mathfunc::min {*}[lmap pair [dict values $slacks] {lindex $pair 0}]]
    set worst_hold [tcl::mathfunc::min {*}[lmap pair [dict values $slacks] {lindex $pair 1}]]
    puts [format "%s: %d memory enables, worst setup %.3f ns, worst hold %.3f ns" $label [dict size $slacks] $worst_setup $worst_hold]
}

# Follow the scan chains from scan_in through buffers and SCD pins, and count registers
proc trace_chains {} {
    set block [ord::get_db_block]
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set count 0
        set seen [dict create]
        while 1 {
            set found {}
            set ports {}
            set nets [list $net]
            while {[llength $nets] > 0} {
                set nets [lassign $nets current]
                foreach bterm [$current getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} {
                        lappend ports [$bterm getName]
                    }
                }
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                        lappend nets [[$inst findITerm X] getNet]
                    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                        lappend found $inst
                    }
                }
            }
            if {[llength $found] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} {
                break
            }
            if {[llength $found] != 1 || [llength $ports] > 0} {
                error "chain $chain forks or ends early after $count registers: [llength $found] scan inputs, ports {$ports}"
            }
            set register [lindex $found 0]
            if {[dict exists $seen [$register getName]]} {
                error "chain $chain loops at [$register getName]"
            }
            dict set seen [$register getName] 1
            incr count
            set net [[$register findITerm Q] getNet]
        }
        lappend lengths $count
    }
    return $lengths
}

file mkdir $build

# Report a written database in mode shift (a session of its own)
if {[info exists ::env(ANCD_ECO_REPORT)]} {
    load_stage $::env(ANCD_ECO_REPORT)
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ANCD_ECO_SPEF).$corner.spef
    }
    report_slack "ECO, extracted, mode $::ANCD_MODE"
    report_checks -path_delay max -corner slow -format end -group_path_count 5
    report_checks -path_delay min -corner fast -format end -group_path_count 5
    exit
}

set input [expr {[info exists ::env(ANCD_ECO_INPUT)] ? $::env(ANCD_ECO_INPUT) : $start}]
file delete $build/$stage.odb
load_stage $input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Annotate sign-off's parasitics and report the start
extract_apart $input $build/${stage}_input
report_slack "start, extracted"
report_flow_hold "start, extracted"
if {$antenna_pass == 0} {
    report_enable_slacks "start"
    file copy -force $build/${stage}_input.antennas.rpt $build/${stage}_start.antennas.rpt
}

# Record the cells and their places before the change
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [$inst getLocation]
}
set changed_nets [dict create]
set new_cells {}
set removed_fill {}

# The fill cells of each row, by their left edge
proc fill_rows {} {
    global fill_masters
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_masters} {
            lassign [$inst getLocation] x y
            dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
        }
    }
    dict for {y cells} $rows {
        dict set rows $y [lsort -integer -index 0 $cells]
    }
    return $rows
}

# The run of abutting fill cells nearest to a point that is at least WIDTH wide
# Returns {x y cells}: the run's left edge, its row and the fill cells to take out.
proc nearest_fill_run {rows px py width} {
    set best {}
    set best_distance ""
    dict for {y cells} $rows {
        if {$best_distance ne "" && abs($y - $py) >= $best_distance} {
            continue
        }
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $cells $first] x0 x1
            set taken [list [lindex [lindex $cells $first] 2]]
            set last $first
            while {$x1 - $x0 < $width && $last + 1 < $count && [lindex [lindex $cells [expr {$last + 1}]] 0] == $x1} {
                incr last
                set x1 [lindex [lindex $cells $last] 1]
                lappend taken [lindex [lindex $cells $last] 2]
            }
            if {$x1 - $x0 < $width} {
                continue
            }
            set distance [expr {abs($x0 + $width / 2 - $px) + abs($y - $py)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best [list $x0 $y $taken]
            }
        }
    }
    if {$best eq ""} {
        error "no run of fill cells $width wide"
    }
    return $best
}

# The orientation of the row at a height
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] rx ry
        if {$ry == $y} {
            return [$row getOrient]
        }
    }
    error "no row at y $y"
}

# The nets of the scan_en buffer tree, from the port through buffers
proc scan_enable_nets {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set found {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# The net, among NETS, whose nearest pin is closest to a point
proc nearest_net {nets px py} {
    set best ""
    set best_distance ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                continue
            }
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return [list $best $best_distance]
}

# Move one pin to another net and mark both nets for routing
proc move_pin {iterm net} {
    global changed_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
}

# The nets that an antenna report (check_antennas -report_file) lists
proc antenna_nets {report} {
    set nets {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

# Put a diode beside each gate pin that an antenna report finds over the ratio, on the
# nets that the start did not have over it
proc protect_antenna_pins {report prefix start_nets} {
    global new_cells changed_nets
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
            if {$net ni $start_nets} {
                dict set violating $pin $net
            }
        }
    }
    close $channel
    if {[dict size $violating] == 0} {
        error "antenna report $report names no pin over the ratio on a net that the ECO routed"
    }
    set index 0
    dict for {pin net} $violating {
        set slash [string last "/" $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "antenna report $report: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "antenna report $report: pin $pin is not connected"
        }
        lappend new_cells [list ${prefix}_$index sg13g2_antennanp $iterm]
        dict set changed_nets [[$iterm getNet] getName] 1
        puts "Antenna diode ${prefix}_$index for $pin (net $net)"
        incr index
    }
}

set start_antenna_nets [antenna_nets $build/${stage}_start.antennas.rpt]
puts "Antenna nets over the ratio in the start: [llength $start_antenna_nets] $start_antenna_nets"

if {$antenna_pass == 0} {
    # Gate each memory enable with scan_en
    # MEN alone is gated: REN and WEN share the enable's net on some ports and keep it,
    # since a port with MEN low neither reads nor writes.
    set scan_nets [scan_enable_nets]
    puts "scan_en tree: [llength $scan_nets] nets"
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
            continue
        }
        foreach pin {A_MEN B_MEN} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set enable [$iterm getNet]
            set tied 0
            foreach driver [$enable getITerms] {
                if {[$driver isOutputSignal] && [string match "sg13g2_tielo" [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                puts "[$inst getName]/$pin is tied off: not gated"
                continue
            }
            lappend new_cells [list eco_enable_gate_$index $gate_master $iterm $enable]
            incr index
        }
    }
    if {[llength $new_cells] != 12} {
        error "expected 12 memory enables in use, found [llength $new_cells]"
    }

    # Take the own_tag registers off their chain
    # The chain element that followed a register (a scan input, or a buffer or delay
    # cell before one) takes the net that fed the register's SCD. The registers' SCD
    # and SCE are tied low below, once the gates are placed.
    set own_tag_registers {}
    set taken_off 0
    foreach inst [$block getInsts] {
        if {![string match {bus_if.own_tag\\\[*\\\]*} [$inst getName]] || ![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
            continue
        }
        set scan_in_net [[$inst findITerm SCD] getNet]
        set output [[$inst findITerm Q] getNet]
        set followers {}
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_pin [[$iterm getMTerm] getName]
            if {$load_pin eq "SCD"} {
                lappend followers $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
                # a buffer whose whole fanout is chain inputs
                set net [[$load findITerm X] getNet]
                set pins [lmap load_iterm [$net getITerms] {expr {[$load_iterm isInputSignal] ? [[$load_iterm getMTerm] getName] : [continue]}}]
                if {[llength $pins] > 0 && [lsort -unique $pins] eq "SCD" && [llength [$net getBTerms]] == 0} {
                    lappend followers $iterm
                }
            }
        }
        if {[llength $followers] != 1 || [llength [$output getBTerms]] > 0} {
            error "[$inst getName]: expected one chain element after it, found [llength $followers] and [llength [$output getBTerms]] ports"
        }
        set follower [lindex $followers 0]
        puts [format "%s: chain joined from %s to %s/%s" [$inst getName] \
            [$scan_in_net getName] [[$follower getInst] getName] [[$follower getMTerm] getName]]
        move_pin $follower $scan_in_net
        dict set changed_nets [$output getName] 1
        lappend own_tag_registers $inst
        incr taken_off
    }
    if {$taken_off != 2} {
        error "expected two own_tag registers on the chains, found $taken_off"
    }

    # Place the gates in the fill nearest to their pins and connect them
    set rows [fill_rows]
    set width [[[ord::get_db] findMaster $gate_master] getWidth]
    set placed {}
    foreach item $new_cells {
        lassign $item name master iterm enable
        lassign [$iterm getAvgXY] ok px py
        lassign [nearest_fill_run $rows $px $py $width] x y taken
        foreach fill $taken {
            lappend removed_fill [$fill getName]
            odb::dbInst_destroy $fill
        }
        set rows [fill_rows]
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $gate setOrient [row_orient $y]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lassign [nearest_net $scan_nets $x $y] scan_net scan_distance
        set output [odb::dbNet_create $block ${name}_out]
        move_pin $iterm $output
        [$gate findITerm Y] connect $output
        [$gate findITerm B_N] connect $enable
        [$gate findITerm A] connect $scan_net
        dict set changed_nets [$enable getName] 1
        dict set changed_nets [$scan_net getName] 1
        puts [format "%s (%s) at (%.2f, %.2f) for %s/%s, %.1f um from the pin; scan_en from %s (%.1f um)" $name $master \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}] [$scan_net getName] [expr {$scan_distance / double($dbu)}]]
        lappend placed $name
    }

    # Tie each own_tag register's SCD and SCE low by a tie cell of its own beside it
    # A tie-low net elsewhere in the design would bring a long new wire onto the gates
    # that it already feeds, such as a memory's BIST input, whose gate area no LEF gives.
    set width [[[ord::get_db] findMaster $tie_master] getWidth]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $own_tag_registers] {
        set name eco_own_tag_tie_$index
        lassign [[$inst findITerm SCE] getAvgXY] ok px py
        lassign [nearest_fill_run $rows $px $py $width] x y taken
        foreach fill $taken {
            lappend removed_fill [$fill getName]
            odb::dbInst_destroy $fill
        }
        set rows [fill_rows]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
        $tie setOrient [row_orient $y]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set low [odb::dbNet_create $block ${name}_lo]
        [$tie findITerm L_LO] connect $low
        move_pin [$inst findITerm SCD] $low
        move_pin [$inst findITerm SCE] $low
        puts [format "%s (%s) at (%.2f, %.2f) ties %s/SCD and SCE low, %.1f um from SCE" $name $tie_master \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName] \
            [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
        lappend placed $name
        incr index
    }
} else {
    # An antenna pass changes nothing but the diodes
    protect_antenna_pins $build/${stage}_input.antennas.rpt eco_antenna_$antenna_pass $start_antenna_nets
    set rows [fill_rows]
    set width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]
    set placed {}
    foreach item $new_cells {
        lassign $item name master iterm
        lassign [$iterm getAvgXY] ok px py
        lassign [nearest_fill_run $rows $px $py $width] x y taken
        foreach fill $taken {
            lappend removed_fill [$fill getName]
            odb::dbInst_destroy $fill
        }
        set rows [fill_rows]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $diode setOrient [row_orient $y]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend placed $name
    }
}
puts "Fill cells taken out for the new cells: [llength $removed_fill]"
puts "Scan chains as changed: [trace_chains]"

# Fill the rest of the freed sites and check the placement
filler_placement $fill_masters
check_placement -verbose
global_connect

# Every start cell keeps its master and place
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && ([dict get $masters_before $name] ne [[$inst getMaster] getName]
        || [dict get $places_before $name] ne [$inst getLocation])} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "start cells moved or resized: $moved"
}

# Take the wires off the changed nets
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the design"
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "the ECO touches clock net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && ![dict exists $changed_nets [$net getName]]} {
        error "net [$net getName] has no wire and is not a changed net"
    }
}
puts "New cells: [llength $placed] ($placed); nets to route: [dict size $changed_nets]"

# Route the changed nets with every other wire held
set open_def $build/${stage}_open.def
set nets_file $build/${stage}_nets.txt
set cells_file $build/${stage}_cells.txt
write_def $open_def
set channel [open $nets_file w]
puts $channel [join [lsort [dict keys $changed_nets]] "\n"]
close $channel
set channel [open $cells_file w]
puts $channel [join $placed "\n"]
close $channel
puts "Routing the changed nets in a separate session"
exec env ANCD_PATCH_DEF=$open_def ANCD_PATCH_NETS=$nets_file ANCD_PATCH_CELLS=$cells_file ANCD_PATCH_OUT=$build/${stage}.def \
    ANCD_PATCH_WORK=$build/${stage}_route NUM_CORES=$threads \
    openroad -exit -no_init -threads $threads -python flow/patch_route.py >@ stdout 2>@ stderr
exec env ANCD_ECO_LOAD=$build/${stage}.def openroad -exit -no_init -threads $threads eco/eco.tcl >@ stdout 2>@ stderr

# Extract the written design and stop on an open driver
extract_apart $build/$stage.odb $build/${stage}_check
stop_on_open_drivers $build/${stage}_check.annotation.rpt $build/$stage.odb
set channel [open $build/${stage}_check.antennas.count]
set count [string trim [read $channel]]
close $channel
set checked [antenna_nets $build/${stage}_check.antennas.rpt]
if {![string is integer -strict $count] || $count != [llength $checked]} {
    error "the antenna check gave no count or one that its report does not list ($build/${stage}_check.antennas.count)"
}
set antennas [llength [lmap net $checked {expr {$net in $start_antenna_nets ? [continue] : $net}}]]
puts "Antenna nets over the ratio after the ECO route: $count, of which $antennas not over it in the start ($build/${stage}_check.antennas.rpt)"

# Put diodes at the gates over the ratio in a pass of its own, and check again
if {$antennas > 0} {
    file rename -force $build/$stage.odb $build/${stage}_antennas.odb
    set pass [expr {$antenna_pass + 1}]
    file copy -force $build/${stage}_check.antennas.rpt $build/${stage}_antennas_$pass.rpt
    if {$pass > $antenna_passes} {
        error "$antennas antenna nets over the ratio after $antenna_pass antenna passes; database kept as $build/${stage}_antennas.odb"
    }
    puts "Antenna pass $pass: diodes for $antennas nets over the ratio, in a separate session"
    exec env ANCD_ECO_INPUT=$build/${stage}_antennas.odb ANCD_ECO_ANTENNA_PASS=$pass \
        openroad -exit -no_init -threads $threads eco/eco.tcl >@ stdout 2>@ stderr
    if {![file exists $build/$stage.odb]} {
        error "antenna pass $pass wrote no $build/$stage.odb"
    }
    exit
}

# Report the changed layout in both modes
report_slack "ECO, extracted"
report_flow_hold "ECO, extracted"
report_enable_slacks "ECO"
report_electrical "ECO" $build/${stage}_electrical.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
exec env ANCD_ECO_REPORT=$build/$stage.odb ANCD_ECO_SPEF=$build/${stage}_check ANCD_ECO_MODE=shift \
    openroad -exit -no_init -threads $threads eco/eco.tcl >@ stdout 2>@ stderr

# Write the chain lengths for the netlist simulations
set lengths [trace_chains]
set channel [open $build/${stage}_chains.log w]
for {set chain 0} {$chain < 8} {incr chain} {
    puts $channel "Scan chain $chain: [lindex $lengths $chain] registers"
}
close $channel
puts "Scan chains after the ECO: $lengths, [tcl::mathop::+ {*}$lengths] registers ($build/${stage}_chains.log)"

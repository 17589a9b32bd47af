# ancd further ECO rounds on the first round's routed database
#
# The first round (flow/eco.tcl) sizes for setup on the extracted parasitics, repairs
# hold and routes every net again. Its hold repair judges setup on the resizer's
# estimate, and the new route moves wires: on r14 the round left setup at -0.508 ns,
# all of it behind one delay cell (hold36856, 0.68 ns) that the hold repair put at
# identifier.position[8]/Q ahead of a buffer tree of 48 loads, and about -0.2 ns on
# paths that the route lengthened (scheduler.factor, scheduler.set_payload). Each
# further round starts from the last routed database and changes only what its own
# extraction shows:
#  - it takes out each delay cell that sits on a failing setup path,
#  - it gives a port register whose clock comes far ahead of the others a clock buffer
#    of its own, so that the port registers' clock arrivals agree,
#  - it moves the buffer of a memory output that is over its capacitance limit to the
#    pin, and holds the memory outputs' buffers from the sizing,
#  - it sizes for setup, with a margin for the route that follows,
#  - it mends hold at register inputs alone, where the input's own setup slack pays
#    for the delay cell, so that no delay cell lands on a shared driver,
# and routes every net again from the guides, or with ANCD_ECO_ROUTE=changed only the
# changed nets and then the nets that extraction finds partly open (below).

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
# ANCD_ECO_ROUND 2 (the default) reads 5_3_eco and writes 5_4_eco2; round 3 reads
# 5_4_eco2 and writes 5_5_eco3
set round [expr {[info exists ::env(ANCD_ECO_ROUND)] ? $::env(ANCD_ECO_ROUND) : 2}]
set rounds {2 {5_3_eco 5_4_eco2} 3 {5_4_eco2 5_5_eco3}}
if {![dict exists $rounds $round]} {
    error "ECO round $round is not defined"
}
lassign [dict get $rounds $round] input_stage stage
set input $build/$input_stage.odb
set prefix eco$round

source flow/eco_common.tcl

load_stage $input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Annotate sign-off's parasitics and report the input
extract_apart $input $build/${stage}_input
report_slack "routed input, extracted"
report_flow_hold "routed input, extracted"
report_electrical "routed input" $build/${stage}_input_electrical.rpt

# Load the routed design's guides into the global router (RSZ-0074 otherwise, see eco.tcl)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
if {![grt::have_routes]} {
    error "the routed database has nets without guides"
}

# Free the rows and record the cells, their places and their clock nets before the changes
remove_fillers
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [$inst getLocation]
}
set changed_nets [dict create]
proc mark_net {net} {
    global changed_nets
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
    }
}

global_route -start_incremental -allow_congestion
est::set_parasitics_src detailed_routing

# Take out the delay cells that sit on failing setup paths
# The hold endpoints behind each one are mended at their own inputs below.
# ANCD_ECO_UNBUFFER=1 takes out the placement's rebuffers on such paths as well (r22).
set candidates [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
if {[info exists ::env(ANCD_ECO_UNBUFFER)] && $::env(ANCD_ECO_UNBUFFER)} {
    set candidates [concat $candidates [get_cells -quiet -filter "ref_name =~ sg13g2_buf_* && name =~ rebuffer*"]]
}
set failing {}
foreach inst $candidates {
    set name [get_full_name $inst]
    set slack [get_property [get_pins $name/X] slack_max]
    if {$slack < 0} {
        lappend failing $name
        puts [format "Cell %s on a failing setup path: slack %.3f ns at its output" $name $slack]
    }
}
foreach name $failing {
    # Note the driver, whose net takes the cell's loads
    set driver_net [[[$block findInst $name] findITerm A] getNet]
    set driver {}
    foreach iterm [$driver_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "cell $name has no driving cell"
    }
    # remove_buffers with no match strips every buffer, the clock tree too, so it gets
    # one name at a time, each checked to exist
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
        error "remove_buffers left $name in place"
    }
    set net [$driver getNet]
    mark_net $net
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Cells taken out: [llength $failing] ($failing)"

# Put a cell ahead of one input pin, at the pin
# The resizer's insert_buffer stopped this session with signal 8 in
# dpl::Opendp::pointOffMacro, as the detailed placer is not set up here, so the
# cell and its net are made in the database and legalized with the others below.
proc insert_cell_before {iterm master_name name net_name} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
        error "$name or $net_name already exists"
    }
    set old [$iterm getNet]
    mark_net $old
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    $iterm disconnect
    [$cell findITerm A] connect $old
    [$cell findITerm X] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    mark_net $net
    return $net
}

# Give an early port register a clock buffer of its own
# The clock tree script gives port registers that placement left far from their edge
# to the taps of their regions, and the builder can hang such a register on a net above
# the leaves. On r14, bus_if.smp_west[57] (at x = 1,895 um) sat on
# clknet_3_1_0_clock_centre_east_tap_net at 1.646 ns, while the other 231 port
# registers came at 1.819 to 1.987 ns: 0.341 ns of spread against at most 0.3 ns.
# Moving it to a leaf with room would have taken a clock wire of 457 um, so a buffer
# beside the register delays its clock alone. Only a register more than 0.25 ns ahead
# of the latest port register gets one.
proc registers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
            lappend found {*}[registers_behind [[$inst findITerm X] getNet]]
        } elseif {[string match {sg13g2_*df*} $master]} {
            lappend found $inst
        }
    }
    return $found
}
proc driver_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
            return [driver_before [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return ""
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[string match {smp_in*} $name] || [string match {res_in*} $name]} {
        lappend port_registers {*}[registers_behind $net]
    } elseif {[string match {smp_out*} $name] || [string match {res_out*} $name]} {
        set inst [driver_before $net]
        if {$inst ne "" && [string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
            lappend port_registers $inst
        }
    }
}
set port_registers [unique_by_name $port_registers]
if {[llength $port_registers] != 232} {
    error "found [llength $port_registers] port registers, expected 232"
}
set arrivals [dict create]
foreach inst $port_registers {
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "no clock arrival at [$inst getName]/CLK"
    }
    dict set arrivals [$inst getName] $arrival
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set early_clocks {}
foreach inst $port_registers {
    set name [$inst getName]
    set arrival [dict get $arrivals $name]
    if {$arrival >= $latest - 0.25} {
        continue
    }
    set index [llength $early_clocks]
    mark_net [[$inst findITerm CLK] getNet]
    set net [insert_cell_before [$inst findITerm CLK] sg13g2_buf_1 ${prefix}_clock_$index ${prefix}_clock_net_$index]
    $net setSigType CLOCK
    mark_net $net
    lappend early_clocks $name
    puts [format "Port register %s: clock at %.3f ns, %.3f ns ahead of the latest; buffer %s_clock_%d put ahead of it" \
        $name $arrival [expr {$latest - $arrival}] $prefix $index]
}
puts "Port registers given a clock buffer: [llength $early_clocks]"
report_slack "delay cells out and clock buffers in, estimated"

# Keep the memories' outputs under their capacitance limit
# Where the extracted input shows a memory output over its limit, each buffer that it
# drives more than 20 um away moves to the pin (move_memory_loads in
# flow/eco_common.tcl) and is legalized with the new cells; the cells on memory outputs
# are held from the sizing below.
set memory_over [memory_outputs_over $build/${stage}_input_electrical.rpt]
move_memory_loads $memory_over
set memory_loads [memory_loads]
if {[llength $memory_over] > 0} {
    set_dont_touch $memory_loads
}
puts "Memory outputs over their capacitance limit: [llength $memory_over] ($memory_over)"

# Size for setup, with a margin for the route that follows
# The extraction after sizing reads the resized cells' nets without wires, since the
# incremental global router takes their wires off, and the full route moves the rest:
# on r14 the first round's sizing read -0.042 ns and its route gave -0.216 ns on
# scheduler.factor. With a margin of 0.15 ns this round read +0.025 ns and routed to
# -0.210 ns (r15A); with 0.3 ns, +0.068 and -0.109 ns (r15C). ANCD_ECO_MARGIN,
# ANCD_ECO_PASSES and ANCD_ECO_SEQUENCE override the margin, the passes and the moves.
set margin [expr {[info exists ::env(ANCD_ECO_MARGIN)] ? $::env(ANCD_ECO_MARGIN) : 0.3}]
set passes [expr {[info exists ::env(ANCD_ECO_PASSES)] ? $::env(ANCD_ECO_PASSES) : 1}]
set sequence [expr {[info exists ::env(ANCD_ECO_SEQUENCE)] ? $::env(ANCD_ECO_SEQUENCE) : "sizeup"}]
puts "Sizing: margin $margin ns, $passes passes, moves $sequence"
repair_timing -setup -setup_margin $margin -max_passes $passes -sequence $sequence
report_slack "setup sized, estimated"
if {[llength $memory_over] > 0} {
    unset_dont_touch $memory_loads
}

# Extract the sized design (the changed nets have no wires yet and read without them)
write_db $build/${stage}_sized.odb
extract_apart $build/${stage}_sized.odb $build/${stage}_sized
file delete $build/${stage}_sized.odb
report_slack "setup sized, extracted"
report_flow_hold "setup sized, extracted"

# Mend hold at register inputs whose own setup slack pays for the delay cell
# The endpoints are listed before the first insertion (see eco.tcl).
proc mend_hold {margin setup_reserve cell} {
    set pins {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 \
        -slack_max $margin -corner fast] {
        lappend pins [$path pin]
    }
    set mended {}
    set left {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [get_property $pin direction] ne "input"} {
            lappend left $name
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $setup_reserve} {
            puts [format "Hold at %s left: setup slack %.3f ns is under %.3f ns" $name $setup $setup_reserve]
            lappend left $name
            continue
        }
        set index [llength $mended]
        insert_cell_before [sta::sta_to_db_pin $pin] $cell ${::prefix}_hold_$index ${::prefix}_hold_net_$index
        lappend mended $name
    }
    puts "Delay cells put ahead of [llength $mended] register inputs: $mended"
    return $left
}
test_pins free
set left [mend_hold 0.1 1.0 sg13g2_dlygate4sd3_1]
test_pins held
report_slack "hold mended, estimated"
report_flow_hold "hold mended, estimated"
report_electrical "hold mended, estimated" $build/${stage}_repair_electrical.rpt

# Legalize only the new, resized and moved cells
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
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [dict get $places_before $name] eq [$inst getLocation]} {
        continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial]} {
            mark_net [$iterm getNet]
        }
    }
}
set destroyed 0
dict for {name flag} $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "Cells new, resized or moved: $touched; wires removed from $destroyed of their [dict size $changed_nets] nets"

# Choose the route: every net (full, the default), or only the nets of new, resized or
# moved cells (changed)
# The changed-net route keeps the signal wires, but it routes the broken clock nets
# again, so the clock arrivals move as well (r18).
set route_mode [expr {[info exists ::env(ANCD_ECO_ROUTE)] ? $::env(ANCD_ECO_ROUTE) : "full"}]
if {$route_mode ni {full changed}} {
    error "ANCD_ECO_ROUTE is $route_mode, not full or changed"
}
if {$route_mode eq "full"} {
    # Take the wires off every net and route the whole design again from its guides
    set destroyed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "Wires removed from $destroyed nets for a full route"
}

global_route -end_incremental -allow_congestion -congestion_report_file $build/${stage}_congestion.rpt

# List the signal nets that have no wires
proc unrouted_nets {} {
    global block
    set names {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Route the nets without wires, clearing the nets of pins that the router cannot reach
# (DRT-1231) and routing again, as the first round does
proc route_changed_nets {label} {
    global block build stage
    set open [llength [unrouted_nets]]
    set start [clock seconds]
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    for {set attempt 1} {1} {incr attempt} {
        utl::teeFileBegin $build/${stage}_route.log
        set failed [catch {detailed_route -output_drc $build/${stage}_drc.rpt -droute_end_iter 64 -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} {
            break
        }
        if {$message ne "DRT-1231" || $attempt == 3} {
            error $message
        }
        set channel [open $build/${stage}_route.log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
        close $channel
        set cleared {}
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "DRT-1231 on $pin, which names no instance"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend cleared [$net getName]
            }
        }
        if {[llength $cleared] == 0} {
            error "DRT-1231 on pins whose nets have no wires: [dict values $pins]"
        }
        puts "$label: DRT-1231, wires removed from [join $cleared {, }]; routing again"
    }
    set ::violations [drt::detailed_route_num_drvs]
    puts [format "%s: routed %d nets in %.1f min, %d violations" $label $open \
        [expr {([clock seconds] - $start) / 60.0}] $::violations]
}

# Repair antennas on the new global routes before the route (see eco.tcl)
proc repair_antennas_before_route {ratio_margin iterations} {
    global block
    set open_nets [unrouted_nets]
    repair_antennas sg13g2_antennanp -iterations $iterations -ratio_margin $ratio_margin -allow_congestion
    check_placement -verbose
    set cleared 0
    foreach name $open_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "Global-route wires removed from $cleared nets after the antenna repair"
}

# Find the net of a driver that the annotation report names
# The report escapes the brackets in names, and the database keeps some names with the
# escapes and some without.
proc driver_net {pin_name} {
    global block
    foreach name [list [string map {\\ ""} $pin_name] $pin_name] {
        set slash [string last / $name]
        if {$slash < 0} {
            set bterm [$block findBTerm $name]
            if {$bterm ne "NULL"} {
                return [$bterm getNet]
            }
            continue
        }
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            if {$iterm ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    return NULL
}

# Clear the wires of drivers that the route left reaching only some of their loads
# With the other wires kept, the first route of a round leaves some of the clock nets
# that it was not asked to route partly open (470 drivers on r15B, 483 on r17 and r18)
# and counts no open among its violations. Extraction in a session of its own finds
# them; their wires are removed and they are routed again, which on r18 left none open.
proc clear_open_drivers {} {
    global block build stage
    write_db $build/${stage}_check.odb
    extract_apart $build/${stage}_check.odb $build/${stage}_check
    file delete $build/${stage}_check.odb
    set channel [open $build/${stage}_check.annotation.rpt]
    set report [read $channel]
    close $channel
    if {![regexp {Found (\d+) partially unannotated drivers} $report -> count]} {
        error "report_parasitic_annotation gave no count of partially annotated drivers"
    }
    if {$count == 0} {
        return 0
    }
    set section [string range $report [string first "partially unannotated drivers" $report] end]
    set cleared {}
    set drivers 0
    foreach line [lrange [split $section "\n"] 1 end] {
        if {![regexp {^ (\S+)$} $line -> pin_name]} {
            continue
        }
        incr drivers
        set net [driver_net $pin_name]
        if {$net eq "NULL"} {
            error "partly unconnected driver $pin_name has no net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend cleared [$net getName]
        } elseif {[lsearch -exact $cleared [$net getName]] < 0} {
            puts "Partly unconnected driver $pin_name: net [$net getName] has no wire in this session"
        }
    }
    if {$drivers != $count || [llength $cleared] == 0} {
        error "found $count partly unconnected drivers, read $drivers, cleared [llength $cleared] nets"
    }
    puts "Partly unconnected drivers after the route: $count; wires removed from [llength $cleared] nets: $cleared"
    return $count
}

repair_antennas_before_route 30 3
route_changed_nets "ECO$round route"

# Repair the antennas that the routed wires still break
for {set antenna_round 1} {$antenna_round <= 3} {incr antenna_round} {
    if {[check_antennas -report_file $build/${stage}_antennas.rpt] == 0} {
        break
    }
    repair_antennas_before_route 10 1
    route_changed_nets "antenna round $antenna_round"
}

# Route again the nets that extraction finds partly open (changed-net route only)
if {$route_mode eq "changed"} {
    for {set attempt 1} {[clear_open_drivers] > 0} {incr attempt} {
        if {$attempt > 3} {
            error "the route still leaves drivers partly unconnected after three attempts"
        }
        route_changed_nets "open attempt $attempt"
    }
}

# Stop before writing if the route is not clean
if {$violations > 0} {
    error "the ECO route left $violations violations ($build/${stage}_drc.rpt)"
}

# Fill the rows and check the result
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
set antennas [check_antennas -report_file $build/${stage}_antennas.rpt]
global_connect
write_stage $stage

# Count the cells that the round added, removed and resized
set added [dict create]
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match "sg13g2_fill_*" $master]} {
        continue
    }
    if {![dict exists $masters_before $name]} {
        dict incr added $master
    } elseif {[dict get $masters_before $name] ne $master} {
        incr resized
    }
    dict unset masters_before $name
}
set removed {}
dict for {name master} $masters_before {
    if {![string match "sg13g2_fill_*" $master]} {
        lappend removed $name
    }
}
puts "Cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([lsort -stride 2 -index 1 -integer -decreasing $added])"
puts "Cells removed: [llength $removed] ($removed), resized: $resized"
puts "Hold endpoints under the margin left unmended: [llength $left] ($left)"
puts "Antenna nets over the ratio: $antennas"
puts "Router violations: $violations"

# Extract the written design and stop if any net is left partly open
extract_signoff_rc $build/$stage
check_open_drivers $build/$stage.odb
report_slack "ECO$round, extracted"
report_flow_hold "ECO$round, extracted"
report_electrical "ECO$round" $build/${stage}_electrical.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay min -corner slow -format end -group_path_count 5

# ancd ECO on the routed design

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1

# Extract the routed input in a session of its own
# Extraction re-encodes every wire and drops the router's patches (all 148,555 of
# them on the r08 layout). The input's figures are taken apart from the session that
# repairs, which routes every net again.
if {[info exists ::env(ANCD_ECO_EXTRACT)]} {
    load_stage $build/5_2_route.odb
    set_propagated_clock [all_clocks]
    extract_signoff_rc $build/5_3_eco_input
    exit
}
puts "Extracting $build/5_2_route.odb in a separate session"
exec env ANCD_ECO_EXTRACT=1 openroad -exit -no_init -threads $threads flow/eco.tcl >@ stdout 2>@ stderr

load_stage $build/5_2_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/eco_common.tcl

# Annotate sign-off's parasitics and report the input
foreach corner {slow fast} {
    read_spef -corner $corner $build/5_3_eco_input.$corner.spef
}
report_slack "routed input, extracted"
report_flow_hold "routed input, extracted"
report_electrical "routed input" $build/5_3_eco_input_electrical.rpt

# Load the routed design's guides into the global router
# On a routed design repair_timing rebuffers along the global router's routes,
# whatever parasitics are annotated. Without the guides loaded, the router holds
# routes only for the nets that it has rerouted in this session, and the first
# rebuffered net with a load outside its driver's cell stopped the stage with
# RSZ-0074 ("found route to 1 pins, expected 2").
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
if {![grt::have_routes]} {
    error "the routed database has nets without guides"
}

# Free the rows and record the cells before repair
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Route changed nets globally as the repair goes
# Congestion is allowed, because the routed wires fill the derated cells and the
# router would otherwise rip up every net that crosses one.
global_route -start_incremental -allow_congestion

# Repair setup in func by sizing on the extracted parasitics
# Timing repair runs before repair_design, which estimates every net again from its
# Steiner tree and drops the SPEF. The resizer estimates each net that it touches
# again, so its own figures drift from the extraction: on r12c one pass of sizing read
# -0.260 ns where the extraction of the sized design read +0.066 ns, and buffering
# (two buffers) took its estimate down to -0.391 ns, since a split net keeps the
# whole of its extracted wire. So setup is repaired by sizing alone, in one pass, and
# the sized design is extracted again before the hold repair.
est::set_parasitics_src detailed_routing
repair_timing -setup -setup_margin 0.05 -max_passes 1 -sequence "sizeup"
report_slack "setup sized, estimated"

# Extract the sized design
# Its wires are removed and routed again below, so extracting them here loses nothing.
extract_signoff_rc $build/5_3_eco_sized
report_slack "setup sized, extracted"

# Repair hold in func and shift together
# A margin of 0.05 ns left -0.03 ns at the fast corner once the ECO was extracted.
test_pins free
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 5

# Put a delay cell ahead of each register input that the hold repair left short
# On r09c the repair stopped at +0.049 ns on estimates (RSZ-0064, short of its margin),
# and two bus output registers (bus_if.smp_out[71] and [10]) read -0.056 ns once
# extracted. A delay cell at the data pin mends such an endpoint where the pin's setup
# slack pays for the cell.
# The endpoints are listed before the first insertion, which invalidates the paths
# (signal 11 in sta::Path::vertex on r12c).
proc mend_hold {margin setup_reserve cell} {
    set pins {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin -corner fast] {
        lappend pins [$path pin]
    }
    set mended {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string first / $name] < 0 || [get_property $pin direction] ne "input"} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $setup_reserve} {
            puts [format "Hold at %s left: setup slack %.3f ns is under %.3f ns" $name $setup $setup_reserve]
            continue
        }
        set index [llength $mended]
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        lappend mended $name
    }
    puts "Delay cells put ahead of [llength $mended] register inputs: $mended"
}
mend_hold 0.1 1.5 sg13g2_dlygate4sd3_1
test_pins held
report_slack "repaired, estimated"
report_flow_hold "repaired, estimated"

# Repair slew and capacitance on Steiner estimates
# This comes last, because repair_design drops the SPEF. With the global routes as
# source, repair_design builds its trees from the router's pin lists, which it does
# not update between edits, and it stopped with ODB-1200 on a load pin already moved
# to another net.
# The test pins are freed, because repair_design passes over the scan_en tree
# while it is held constant, and that tree had slews of 3.4 ns.
est::set_parasitics_src placement
test_pins free
repair_design -slew_margin 10 -cap_margin 10
test_pins held
report_electrical "slew and capacitance repaired, estimated" $build/5_3_eco_repair_electrical.rpt

# Buffer the drivers of the nets still over their limits
# repair_design judges each net by its Steiner tree, so it leaves alone the nets
# that the router sent the long way round (res_out[4] carries 0.70 pF over a
# 0.66 mm span). A strong buffer beside the driver takes the wire, and the net is
# routed again.
set over_limit [dict create]
set channel [open $build/5_3_eco_repair_electrical.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
        set net [get_nets -of_objects [get_pins [lindex $line 0]]]
        if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
            dict set over_limit [get_full_name $net] $net
        }
    }
}
close $channel
# Name the buffers, because insert_buffer crashes (signal 11) naming them itself, and
# give their nets names of their own: a net and a cell of one name (eco_drive39245 in
# r09e) stop Yosys reading the written netlist.
dict for {name net} $over_limit {
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco_drive -net_name eco_drive_net
}
puts "Buffered [dict size $over_limit] nets over their limits: [dict keys $over_limit]"
report_electrical "drivers buffered, estimated" $build/5_3_eco_repair_electrical.rpt
report_slack "slew and capacitance repaired, estimated"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net and route the whole design again from its guides
# On r09c an incremental route, which kept the wires of the unchanged nets, left 501
# nets partly open, nearly all of them clock nets that the ECO had not touched, and
# shortened the clock trunks (runs/r09e_eco.rst). The router rips up and reroutes kept
# wires near its changes, and nothing reports the opens that this leaves. A full route
# from the guides of the unchanged nets and the new guides of the changed ones costs
# about as long as the first detailed route.
set destroyed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "Wires removed from $destroyed nets for a full route"

global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_congestion.rpt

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

# Route the nets without wires
# The first call routes the whole design. After an antenna repair only the diodes'
# nets are without wires, and the router keeps the others through its first passes.
# It can stop with DRT-1231 on a pin that it cannot reach past kept wires. The
# wires of those pins' nets are then removed and the route is run again.
proc route_changed_nets {label} {
    global block build
    set open [llength [unrouted_nets]]
    set start [clock seconds]
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    for {set attempt 1} {1} {incr attempt} {
        utl::teeFileBegin $build/5_3_eco_route.log
        set failed [catch {detailed_route -output_drc $build/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} {
            break
        }
        if {$message ne "DRT-1231" || $attempt == 3} {
            error $message
        }
        set channel [open $build/5_3_eco_route.log]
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

# Repair antennas and route the diodes in
# repair_antennas judges an unrouted net on wires that it builds from the global
# route, and leaves them in place when other nets are routed. The router kept
# 2,372 such wires as routed and stopped with DRT-1231, so they are removed again.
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

# Repair antennas on the kept wires and the new global routes
# Each detailed route costs the whole die's pin access and first passes, so the
# diodes go in before the first one. On the r08 layout one iteration at a margin
# of 20% left 150 nets for a second route and 18 for a third (about 30 minutes
# each), so this repair iterates and keeps a wider margin.
repair_antennas_before_route 30 3
route_changed_nets "ECO route"

# Repair the antennas that the routed wires still break
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $build/5_3_eco_antennas.rpt] == 0} {
        break
    }
    repair_antennas_before_route 10 1
    route_changed_nets "antenna round $round"
}

# Stop before writing if the route is not clean
if {$violations > 0} {
    error "the ECO route left $violations violations ($build/5_3_eco_drc.rpt)"
}

# Fill the rows and check the result
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
set antennas [check_antennas -report_file $build/5_3_eco_antennas.rpt]
global_connect
write_stage 5_3_eco

# Count the cells that the ECO added, removed and resized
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
puts "Cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([lsort -stride 2 -index 1 -integer -decreasing $added])"
puts "Cells removed: [dict size $masters_before], resized: $resized"
puts "Antenna nets over the ratio: $antennas"
puts "Router violations: $violations"

# Extract the written design and stop if any net is left partly open
extract_signoff_rc $build/5_3_eco
check_open_drivers $build/5_3_eco.odb
report_slack "ECO, extracted"
report_flow_hold "ECO, extracted"
report_electrical "ECO" $build/5_3_eco_electrical.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay min -corner slow -format end -group_path_count 5

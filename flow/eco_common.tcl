# Shared procedures of the stages that work on the routed database
# (flow/eco.tcl, flow/eco2.tcl, flow/patch.tcl)

# Free or hold the test pins
# Free, the session times the flow's own mode, whose scan paths are the shift
# mode's hold paths. Held at 0, it times func.
proc test_pins {state} {
    foreach port {scan_en test_mode} {
        if {$state eq "free"} {
            unset_case_analysis [get_ports $port]
        } else {
            set_case_analysis 0 [get_ports $port]
        }
    }
}

# Print hold with the test pins free
proc report_flow_hold {label} {
    test_pins free
    puts [format "%s: hold WNS %.3f ns (fast), %.3f ns (slow) with scan_en and test_mode free" $label \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
    test_pins held
}

# Count the slew and capacitance misses over both corners against the flow's limits
proc report_electrical {label file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set counts {slew 0 capacitance 0}
    set section ""
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} {
            continue
        }
        if {[string match "*(VIOLATED)*" $line]} {
            dict incr counts $section
        }
    }
    close $channel
    puts "$label: [dict get $counts slew] slew and [dict get $counts capacitance] capacitance misses ($file)"
}

# Extract a database in a session of its own (flow/extract.tcl) and read its parasitics
# Extraction re-encodes the wires that it reads and drops the router's patches, so it
# never runs in a session that writes a database. The session also lists the drivers
# whose wires reach only some of their loads (PREFIX.annotation.rpt) and the antenna
# nets (PREFIX.antennas.rpt).
proc extract_apart {odb prefix} {
    global threads
    puts "Extracting $odb in a separate session"
    exec env ANCD_EXTRACT_ODB=$odb ANCD_EXTRACT_PREFIX=$prefix \
        openroad -exit -no_init -threads $threads flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $prefix.$corner.spef
    }
}

# List the memory outputs over their capacitance limit in an electrical report
proc memory_outputs_over {file} {
    set found {}
    set section ""
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> section]} {
            continue
        }
        if {$section eq "capacitance" && [string match "*(VIOLATED)*" $line]} {
            set pin [get_pins [lindex $line 0]]
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend found [get_full_name $pin]
            }
        }
    }
    close $channel
    return [lsort -unique $found]
}

# Move each buffer that a memory output drives more than 20 um away to the pin, just
# outside the memory's edge, for legalization with the other changed cells
# On r15C scheduler.coef_memory.macro/A_DOUT[34] read 0.07 pF once routed, over the
# library's 0.06 pF (sign-off: 71.93 fF against 64 at the slow corner), and taking its
# buffer wire36653 from sg13g2_buf_8 back to buf_4 routed to 0.07 pF again (r15E): the
# load is the wire, as the placer left wire36653 220 um east of the pin.
proc move_memory_loads {pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach name $pins {
        set db_pin [sta::sta_to_db_pin [get_pins $name]]
        set memory [$db_pin getInst]
        lassign [$db_pin getAvgXY] found pin_x pin_y
        if {!$found} {
            error "memory output $name has no pin shape"
        }
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
            set distance [expr {(abs($load_x - $pin_x) + abs($load_y - $pin_y)) / double($dbu)}]
            if {$distance <= 20} {
                continue
            }
            set box [$memory getBBox]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
                set y [$box yMax]
            } else {
                set y [expr {[$box yMin] - $height}]
            }
            $inst setLocation [expr {$pin_x - $width / 2}] $y
            $inst setPlacementStatus PLACED
            lappend moved [$inst getName]
            puts [format "Memory output %s over its limit: %s moved %.1f um to the pin" $name [$inst getName] $distance]
        }
    }
    return $moved
}

# The cells that the memories' outputs drive
proc memory_loads {} {
    set loads {}
    foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $memory -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && $net ne "NULL"} {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    lappend loads [get_cells -of_objects $load]
                }
            }
        }
    }
    return $loads
}

# Stop on a route that left a driver partly unconnected, as extraction apart reports it
# (PREFIX.annotation.rpt of flow/extract.tcl), and remove the database
proc stop_on_open_drivers {report_file odb} {
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    if {![regexp {Found (\d+) partially unannotated drivers} $report -> count]} {
        error "report_parasitic_annotation gave no count of partially annotated drivers ($report_file)"
    }
    if {$count > 0} {
        file delete $odb
        error "the patch left $count drivers partly unconnected; $odb removed"
    }
    puts "Every routed driver reaches all of its loads ($report_file)"
}

# ancd timing repair on the routed design

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
load_stage $build/5_2_route.odb
set_propagated_clock [all_clocks]
read_spef $build/5_2_route.spef
set block [ord::get_db_block]
report_slack "routed"

# Note every cell's place and master before the edits
foreach inst [$block getInsts] {
    set before([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Repair setup, then hold, against the extracted parasitics
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
detailed_placement
check_placement -verbose

# Take the wires off every net of a new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[info exists before([$inst getName])] && $before([$inst getName]) eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets, then fill again
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
    -output_drc $build/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_antennas -report_file $build/5_3_eco_antennas.rpt
global_connect
write_stage 5_3_eco

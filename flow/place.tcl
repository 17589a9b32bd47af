# ancd placement

source flow/common.tcl
load_stage $build/2_2_grid.odb
set block [ord::get_db_block]

# Global placement
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# Spread cells to the starting utilization. Runs r05 raised this target: the timing
# improves, but the east half of the centre band then fills past its bound.
set density [expr {[info exists ::env(ANCD_PLACE_DENSITY)] ? $::env(ANCD_PLACE_DENSITY) : 0.55}]
global_placement -timing_driven -density $density

# Stitch the scan registers into eight chains by location. The die is cut
# into eight upright stripes with equal numbers of registers, and each chain
# runs from its scan_in pin through its stripe, nearest register next.

set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set registers [lsort -integer -index 1 $registers]
set chains 8
set per_chain [expr {int(ceil([llength $registers] / double($chains)))}]
set scan_enable [[$block findBTerm scan_en] getNet]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $registers [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set input_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [$input_box xMin]
    set y [$input_box yMin]
    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    while {[llength $stripe] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $stripe {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $stripe $best] inst x y
        set stripe [lreplace $stripe $best $best]
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [output_net $inst Q]
        incr length
    }

    # Hand the chain's end to scan_out, which the RTL ties low
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        $output disconnect
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    $output connect $previous
    puts "Scan chain $chain: $length registers"
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Check constraints and supplies
check_constrained
global_connect
foreach net {VDD VSS} {
    puts "Checking the grid of $net"
    check_power_grid -net $net
}

write_stage 3_place

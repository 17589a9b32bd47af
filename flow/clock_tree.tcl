# ancd clock structure

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
# Space the trunk buffers 500 um apart, against the builder's 300 um, because
# each buffer on the way to the farthest tap adds 0.15 to 0.23 ns at the slow corner.
set ::clock_buffer_spacing [expr {500 * $micron}]
set ::clock_macro_margin [expr {15 * $micron}]
# Count a register as far from its group beyond this distance from the group's median
set far_limit [expr {500 * $micron}]
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Follow a net through buffers to the registers that it feeds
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

# Follow a net back through buffers to the cell that drives it
proc driver_before {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            return [driver_before [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $insts]
    return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Split registers into those near the group's median and those further than the limit
proc split_far {insts limit} {
    set xs [lsort -integer [lmap inst $insts {lindex [location $inst] 0}]]
    set ys [lsort -integer [lmap inst $insts {lindex [location $inst] 1}]]
    set middle [expr {[llength $insts] / 2}]
    set median_x [lindex $xs $middle]
    set median_y [lindex $ys $middle]
    set near {}
    set far {}
    foreach inst $insts {
        lassign [location $inst] x y
        if {abs($x - $median_x) + abs($y - $median_y) > $limit} {
            lappend far $inst
        } else {
            lappend near $inst
        }
    }
    return [list $near $far]
}

# Move a point that falls on a macro or its halo to the nearer free row above or below
proc clear_of_macros {point} {
    lassign $point x y
    set margin $::clock_macro_margin
    foreach box $::clock_macro_boxes {
        lassign $box left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
            set y [expr {$y - $bottom < $top - $y ? $bottom - $margin : $top + $margin}]
        }
    }
    return [list $x $y]
}

# Place a buffer centred on a point, driven by a net, and return its output net
proc add_buffer {master name point input} {
    set block [ord::get_db_block]
    lassign [clear_of_macros $point] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# Lay trunk buffers at even steps along an L-shaped path and return the net at its end
proc lay_route {net start end name {upright_first 1}} {
    lassign $start x0 y0
    lassign $end x1 y1
    set upright [expr {abs($y1 - $y0)}]
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$upright + $across}]
    set count [expr {int(ceil(double($length) / $::clock_buffer_spacing)) - 1}]
    set first [expr {$upright_first ? $upright : $across}]
    for {set step 1} {$step <= $count} {incr step} {
        set distance [expr {double($length) * $step / ($count + 1)}]
        if {$distance <= $first} {
            set along [expr {$distance / max($first, 1)}]
            set point [expr {$upright_first ?
                [list $x0 [expr {round($y0 + ($y1 - $y0) * $along)}]] :
                [list [expr {round($x0 + ($x1 - $x0) * $along)}] $y0]}]
        } else {
            set along [expr {($distance - $first) / max($length - $first, 1)}]
            set point [expr {$upright_first ?
                [list [expr {round($x0 + ($x1 - $x0) * $along)}] $y1] :
                [list $x1 [expr {round($y0 + ($y1 - $y0) * $along)}]]}]
        }
        set net [add_buffer $::trunk_master ${name}_$step $point $net]
    }
    return $net
}

proc tap_name {inst suffix} {
    regsub -all {[^A-Za-z0-9]+} [string map [list $suffix ""] [$inst getName]] _ name
    return $name
}

# Collect the sinks of the clock
set memory_pins {}
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend memory_pins $iterm
    } elseif {[string match {*.gate.gate} [$inst getName]]} {
        lappend gates $inst
    } elseif {[string match {sg13g2_*df*} [$master getName]]} {
        lappend registers $inst
    } elseif {[$iterm isInputSignal]} {
        error "clock sink [$inst getName]/[[$iterm getMTerm] getName] is no register, gate or memory"
    }
}
set memories [unique_by_name [lmap iterm $memory_pins {$iterm getInst}]]
puts [format "Clock sinks: %d registers, %d clock gates, %d memory clock pins on %d memories" \
    [llength $registers] [llength $gates] [llength $memory_pins] [llength $memories]]
foreach inst $registers {
    set free([$inst getName]) $inst
}

# Find the spine and the rows
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_inner [$core yMax]
set south_inner [$core yMin]
foreach box $::clock_macro_boxes {
    lassign $box left bottom right top
    if {$bottom > $middle_y && $bottom < $north_inner} {
        set north_inner $bottom
        set north_split [expr {($bottom + $top) / 2}]
    }
    if {$top < $middle_y && $top > $south_inner} {
        set south_inner $top
        set south_split [expr {($bottom + $top) / 2}]
    }
}
set hub_point [list $spine_x [expr {($north_inner + $south_inner) / 2}]]
set root_point [list $spine_x [expr {[$core yMax] - 10 * $micron}]]

proc branch_of {point} {
    global north_split south_split spine_x
    lassign $point x y
    if {$y > $north_split} {
        return north
    } elseif {$y < $south_split} {
        return south
    } elseif {$x < $spine_x} {
        return centre_west
    }
    return centre_east
}

# Take the port registers at the west and east edges for the mirror-image branches
# A port register that placement left far from its edge joins the taps of its region.
set taps {}
set ports(west) {}
set ports(east) {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    if {[string match {smp_in*} $name] || [string match {res_in*} $name]} {
        lappend ports(west) {*}[registers_behind $net]
    } elseif {[string match {smp_out*} $name] || [string match {res_out*} $name]} {
        set inst [driver_before $net]
        if {$inst ne "" && [string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
            lappend ports(east) $inst
        }
    }
}
foreach side {west east} {
    set port_registers [unique_by_name $ports($side)]
    foreach inst $port_registers {
        if {![info exists free([$inst getName])]} {
            error "port register [$inst getName] is not on the free-running clock"
        }
    }
    lassign [split_far $port_registers $far_limit] near far
    foreach inst $near {
        unset free([$inst getName])
    }
    lappend taps [dict create name port_$side leaves $near branch hub]
    puts [format "Port registers, %s: %d at the edge, %d left to their regions" $side [llength $near] [llength $far]]
}

# Give each memory's read registers a tap of their own
foreach memory $memories {
    set readers {}
    foreach iterm [$memory getITerms] {
        if {[string match {?_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend readers {*}[registers_behind [$iterm getNet]]
        }
    }
    set readers [unique_by_name $readers]
    set mine {}
    foreach inst $readers {
        if {[info exists free([$inst getName])]} {
            lappend mine $inst
            unset free([$inst getName])
        }
    }
    if {[llength $mine] != [llength $readers] || [llength $readers] == 0} {
        error "memory [$memory getName]: [llength $readers] read registers, [llength $mine] of them free for its tap"
    }
    lappend taps [dict create name [tap_name $memory .macro] leaves $mine memory $memory]
}

# Move each clock gate to the centre of its registers
# Registers that lie far away in another region get taps of their own behind the
# gate, so that the builder's tree for the gate spans only the main group.
set gated_taps {}
foreach gate $gates {
    set gated {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend gated [$iterm getInst]
        }
    }
    set name [tap_name $gate .gate.gate]
    set counts [dict create]
    foreach inst $gated {
        dict incr counts [branch_of [location $inst]]
    }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    lassign [split_far $gated $far_limit] near distant
    set far {}
    foreach inst $distant {
        if {[branch_of [location $inst]] eq $main} {
            lappend near $inst
        } else {
            lappend far $inst
        }
    }
    lassign [clear_of_macros [centroid $near]] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    if {[llength $far] == 0} {
        lappend taps [dict create name $name leaves $gated gate $gate point [list $x $y]]
    } else {
        lappend taps [dict create name $name leaves {} gate $gate point [list $x $y]]
        set groups [dict create]
        foreach inst $far {
            dict lappend groups [branch_of [location $inst]] $inst
        }
        dict set groups main $near
        dict for {group insts} $groups {
            lappend gated_taps [dict create name ${name}_$group leaves $insts behind $gate]
        }
    }
    puts [format "Clock gate %s moved to (%.1f, %.1f) um, %d registers, %d of them far" [$gate getName] \
        [expr {$x / double($micron)}] [expr {$y / double($micron)}] [llength $gated] [llength $far]]
}

# Share the other registers out by region
foreach key [array names free] {
    set inst $free($key)
    set point [location $inst]
    set side [expr {[lindex $point 0] < $spine_x ? "west" : "east"}]
    set region [branch_of $point]
    if {$region in {north south}} {
        lappend regional(${region}_$side) $inst
    } else {
        lappend regional($region) $inst
    }
}
foreach name [lsort [array names regional]] {
    lappend taps [dict create name $name leaves $regional($name)]
}

# Place the taps and assign them to the branches
set west_point [centroid [dict get [lindex $taps 0] leaves]]
set east_point [centroid [dict get [lindex $taps 1] leaves]]
set reach [expr {(($spine_x - [lindex $west_point 0]) + ([lindex $east_point 0] - $spine_x)) / 2}]
set port_y [expr {([lindex $west_point 1] + [lindex $east_point 1]) / 2}]
set placed {}
foreach tap [concat $taps $gated_taps] {
    switch [dict get $tap name] {
        port_west { dict set tap point [list [expr {$spine_x - $reach}] $port_y] }
        port_east { dict set tap point [list [expr {$spine_x + $reach}] $port_y] }
        default {
            if {![dict exists $tap point]} {
                dict set tap point [clear_of_macros [centroid [dict get $tap leaves]]]
            }
            if {![dict exists $tap behind]} {
                dict set tap branch [branch_of [dict get $tap point]]
            }
        }
    }
    lappend placed $tap
}
set taps $placed

# Place the branch heads, north and south on the spine, the centre ones on the hub's row
set heads {}
foreach branch {north centre_west centre_east south} {
    set points {}
    foreach tap $taps {
        if {[dict exists $tap branch] && [dict get $tap branch] eq $branch} {
            lappend points [dict get $tap point]
        }
    }
    set limit [expr {$branch eq "north" ? 7 : 8}]
    if {[llength $points] > $limit} {
        error "branch $branch would drive [llength $points] taps, more than the fanout limit allows"
    }
    if {[llength $points] == 0} {
        continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    dict set heads $branch [expr {$branch in {north south} ? [list $spine_x $y] : [list $x [lindex $hub_point 1]]}]
}

# Build the trunk down the spine: clock pin, north head, hub, south head
foreach memory_pin $memory_pins {
    $memory_pin disconnect
}
set net [add_buffer $trunk_master clock_root $root_point $clock_net]
set point $root_point
if {[dict exists $heads north]} {
    set net [lay_route $net $point [dict get $heads north] clock_trunk_north]
    set net [add_buffer $trunk_master clock_north_head [dict get $heads north] $net]
    set point [dict get $heads north]
    dict set branch_nets north $net
}
set net [lay_route $net $point $hub_point clock_trunk_centre]
set hub_net [add_buffer $trunk_master clock_hub $hub_point $net]
dict set branch_nets hub $hub_net
dict set heads hub $hub_point
foreach branch {centre_west centre_east south} {
    if {[dict exists $heads $branch]} {
        set net [lay_route $hub_net $hub_point [dict get $heads $branch] clock_trunk_$branch]
        dict set branch_nets $branch [add_buffer $trunk_master clock_${branch}_head [dict get $heads $branch] $net]
    }
}

# Route each tap from its branch head and move its registers onto the tap net
# A gate is its own tap, and the taps of its register groups hang on its output.
set tree_nets {}
set placed {}
foreach tap $taps {
    set name [dict get $tap name]
    if {[dict exists $tap behind]} {
        # Start a far group's route with a buffer beside the gate, whose output is weak
        set gate [dict get $tap behind]
        set start [location $gate]
        set source [[$gate findITerm GCLK] getNet]
        if {[dict get $tap name] ne "[tap_name $gate .gate.gate]_main"} {
            set source [add_buffer $trunk_master clock_${name}_start $start $source]
        }
    } else {
        set start [dict get $heads [dict get $tap branch]]
        set source [dict get $branch_nets [dict get $tap branch]]
    }
    set net [lay_route $source $start [dict get $tap point] clock_${name}_route \
        [expr {[dict get $tap name] in {port_west port_east}}]]
    if {[dict exists $tap gate]} {
        set input [[dict get $tap gate] findITerm CLK]
        $input disconnect
        $input connect $net
        if {[llength [dict get $tap leaves]] > 0} {
            lappend tree_nets [[[dict get $tap gate] findITerm GCLK] getNet]
        }
    } else {
        set tap_net [add_buffer $tap_master clock_${name}_tap [dict get $tap point] $net]
        set input [[$block findInst clock_${name}_tap] findITerm A]
        foreach inst [dict get $tap leaves] {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $tap_net
        }
        lappend tree_nets $tap_net
    }
    dict set tap input $input
    lappend placed $tap
    puts [format "Tap %s at (%.1f, %.1f) um, %d registers" $name \
        {*}[lmap value [dict get $tap point] {expr {$value / double($micron)}}] [llength [dict get $tap leaves]]]
}
set taps {}
foreach tap $placed {
    if {[llength [dict get $tap leaves]] > 0} {
        lappend taps $tap
    }
}

# Build the leaf trees below the taps and behind the clock gates
# The list must name the gated nets too, or the builder leaves them unbuffered.
# Clusters stay at 8 sinks, the slow corner's fanout limit.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 300 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -repair_clock_nets

# Split the builder's buffers that drive more than eight loads
# Where a tap's registers form few clusters the builder hangs them all on its root
# buffer: in r09c five root buffers drove 16 cluster buffers each, twice the
# fanout limit. The loads are sorted by their angle round the buffer and cut into
# groups of at most eight; each further group gets a copy of the buffer at its
# centre, fed from the buffer's own input, so every load keeps its depth.
proc split_wide_clock_buffers {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match {sg13g2_buf_*} [$master getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set count [llength $loads]
        if {$count <= $limit} {
            continue
        }
        lassign [location $inst] x0 y0
        set sorted [lsort -real -index 0 [lmap iterm $loads {
            lassign [location [$iterm getInst]] x y
            list [expr {atan2($y - $y0, $x - $x0)}] $iterm
        }]]
        set groups [expr {int(ceil(double($count) / $limit))}]
        set size [expr {int(ceil(double($count) / $groups))}]
        set input [[$inst findITerm A] getNet]
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set point [centroid [lmap member $members {[lindex $member 1] getInst}]]
            set net [add_buffer $master "[$inst getName]_split$group" $point $input]
            foreach member $members {
                set iterm [lindex $member 1]
                $iterm disconnect
                $iterm connect $net
            }
        }
        puts "Clock buffer [$inst getName] drove $count loads: split into $groups groups"
        incr split
    }
    return $split
}
split_wide_clock_buffers 8
detailed_placement

# Time the tree with propagated clocks
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {inst {pin CLK}} {
    return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc tap_latency {tap} {
    set times [lmap inst [dict get $tap leaves] {clock_arrival $inst}]
    return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
}

foreach tap $taps {
    set input [dict get $tap input]
    lassign [tap_latency $tap] earliest mean latest
    puts [format "Tap %-36s input %.3f ns, registers %.3f to %.3f ns, mean %.3f ns" [dict get $tap name] \
        [clock_arrival [$input getInst] [[$input getMTerm] getName]] $earliest $latest $mean]
}

# Delay the early taps to the latest one
# Each step is a small buffer ahead of the tap. The first round assumes 0.1 ns a
# step and stays one step short, and the later rounds use the mean step that the
# taps showed. The target stays at the latest tap's first mean, so that one tap
# that overshoots does not pull the others after it.
set means [dict create]
foreach tap $taps {
    dict set means [dict get $tap name] [lindex [tap_latency $tap] 1]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
set step 0.1
set delay_count 0
for {set round 1} {$round <= 3} {incr round} {
    set added 0
    set placed {}
    foreach tap $taps {
        set shortfall [expr {$target - [dict get $means [dict get $tap name]]}]
        set count [expr {$round == 1 ? int($shortfall / $step) - 1 : int(round($shortfall / $step))}]
        dict set tap count [expr {max($count, 0)}]
        if {$count > 0} {
            set input [dict get $tap input]
            set net [$input getNet]
            $input disconnect
            set point [location [$input getInst]]
            for {set stage 0} {$stage < $count} {incr stage} {
                set net [add_buffer $delay_master clock_delay_$delay_count $point $net]
                incr delay_count
            }
            $input connect $net
            incr added $count
        }
        lappend placed $tap
    }
    set taps $placed
    puts [format "Balance round %d: target %.3f ns, %d delay buffers added" $round $target $added]
    if {$added == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set gain 0.0
    foreach tap $taps {
        set name [dict get $tap name]
        set mean [lindex [tap_latency $tap] 1]
        if {[dict get $tap count] > 0} {
            set gain [expr {$gain + $mean - [dict get $means $name]}]
        }
        dict set means $name $mean
    }
    set step [expr {min(0.15, max(0.06, $gain / $added))}]
    puts [format "Balance round %d: %.3f ns a step, tap means %.3f to %.3f ns" $round $step \
        [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# Hang each memory's clock pins on the branch of its read registers
# The pins go on the deepest net above the earliest read register whose driver
# arrives at least 0.05 ns before that register, so the memory clock leads every
# read register and its 5.6 ns clock-to-output keeps the rest of the period.
foreach tap $taps {
    if {![dict exists $tap memory]} {
        continue
    }
    set memory [dict get $tap memory]
    set earliest ""
    foreach inst [dict get $tap leaves] {
        if {$earliest eq "" || [clock_arrival $inst] < [clock_arrival $earliest]} {
            set earliest $inst
        }
    }
    set limit [expr {[clock_arrival $earliest] - 0.05}]
    set sink [$earliest findITerm CLK]
    set chosen ""
    while {$chosen eq ""} {
        set driver ""
        foreach iterm [[$sink getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "memory [$memory getName]: no tree net arrives 0.05 ns before its read registers"
        }
        if {[clock_arrival [$driver getInst] [[$driver getMTerm] getName]] <= $limit} {
            set chosen [$driver getNet]
        } else {
            set sink [[$driver getInst] findITerm A]
        }
    }
    foreach memory_pin $memory_pins {
        if {[$memory_pin getInst] eq $memory} {
            $memory_pin connect $chosen
        }
    }
    set memory_nets([$memory getName]) $chosen
}

# A memory's clock pin can take a tree net over the limit again (r10: two nets of 9)
if {[split_wide_clock_buffers 8] > 0} {
    detailed_placement
}
estimate_parasitics -placement

# Report the taps and the memory clocks
set everything {}
foreach tap $taps {
    lassign [tap_latency $tap] earliest mean latest
    lappend everything $earliest $latest
    puts [format "Tap %-36s %5d registers %.3f to %.3f ns, mean %.3f ns" [dict get $tap name] \
        [llength [dict get $tap leaves]] $earliest $latest $mean]
    if {[dict exists $tap memory]} {
        set memory [dict get $tap memory]
        foreach memory_pin $memory_pins {
            if {[$memory_pin getInst] eq $memory} {
                set time [clock_arrival $memory [[$memory_pin getMTerm] getName]]
                lappend everything $time
                puts [format "Memory clock %s/%s on %s at %.3f ns, %.3f to %.3f ns ahead of its read registers" \
                    [$memory getName] [[$memory_pin getMTerm] getName] [[$memory_pin getNet] getName] \
                    $time [expr {$earliest - $time}] [expr {$latest - $time}]]
            }
        }
    }
}
puts [format "Clock structure: %d delay buffers, latency %.3f to %.3f ns" $delay_count \
    [tcl::mathfunc::min {*}$everything] [tcl::mathfunc::max {*}$everything]]

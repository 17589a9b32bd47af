# ancd clock tree

source flow/common.tcl
set ::ANCD_MODE func
load_stage $build/3_2_repair.odb
set block [ord::get_db_block]

# Build the tree
# The slow corner's fanout limit of 8 binds the leaves, so clusters stay at 8 sinks.
estimate_parasitics -placement
repair_clock_inverters
# Buffers 300 um apart on the trunk gave 2.3 ns of insertion, against 3.0 ns at 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 300 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets
detailed_placement

# Read the constraints again against the built tree
# The port budgets then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "tree built"

# Clock each memory ahead of its read registers
# The tree balances a memory clock pin like any sink, so it can arrive after the
# registers that capture the memory's outputs, whose 5.6 ns clock-to-output then
# loses that time. Each memory clock pin is moved to the tree net whose driver
# arrives 0.05 to 0.3 ns before the earliest of its read registers.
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

foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach clock [get_pins -of_objects $memory -filter "name =~ ?_CLK"] {
        set port [string index [get_property $clock name] 0]
        set readers {}
        foreach output [get_pins -of_objects $memory -filter "name =~ ${port}_DOUT*"] {
            set net [[sta::sta_to_db_pin $output] getNet]
            if {$net ne "NULL"} {
                foreach reader [registers_behind $net] {
                    lappend readers [sta::find_pin "[$reader getName]/CLK"]
                }
            }
        }
        if {[llength $readers] == 0} {
            continue
        }
        set earliest ""
        set latest 0.0
        foreach pin [lsort -unique $readers] {
            set time [get_property $pin arrival_max_rise]
            if {$earliest eq "" || $time < [lindex $earliest 0]} {
                set earliest [list $time $pin]
            }
            set latest [expr {max($latest, $time)}]
        }
        set target [expr {[lindex $earliest 0] - 0.05}]

        # Walk up the tree from the earliest read register
        set sink [sta::sta_to_db_pin [lindex $earliest 1]]
        set chosen ""
        while {$sink ne "NULL"} {
            set net [$sink getNet]
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                break
            }
            set time [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
            if {$time <= $target} {
                set chosen [list $net $time]
                break
            }
            set inputs [lsearch -all -inline -not [lmap iterm [[$driver getInst] getITerms] \
                {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : ""}}] ""]
            set sink [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
        }
        set memory_pin [sta::sta_to_db_pin $clock]
        if {$chosen eq ""} {
            puts "Memory clock [get_full_name $clock] left in place: no tree net arrives early enough"
            continue
        }
        $memory_pin disconnect
        $memory_pin connect [lindex $chosen 0]
        puts [format "Memory clock %s on %s, driver at %.3f ns, read registers %.3f to %.3f ns" \
            [get_full_name $clock] [[lindex $chosen 0] getName] [lindex $chosen 1] [lindex $earliest 0] $latest]
    }
}
estimate_parasitics -placement
report_slack "memory clocks moved"

# Repair setup in func against the propagated clock
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 200
detailed_placement
check_placement -verbose
report_slack "setup repaired"

check_constrained
global_connect
write_stage 4_1_cts

# Routed design with one load moved off its net's wires

source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
load_stage $build/6_final.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Move the first load of a routed three-pin signal net by 10 um
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
        || [llength [$net getITerms]] != 3} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 10000}] $y
            puts "Moved [$inst getName] off the wires of [$net getName]"
            break
        }
    }
    break
}
write_db $build/bad_open_net.odb

# Extract it and apply the ECO stage's check, or with ANCD_GUARD=patch the patch
# stage's, which extracts in a session of its own (flow/patch.tcl)
if {[info exists ::env(ANCD_GUARD)] && $::env(ANCD_GUARD) eq "patch"} {
    source flow/eco_common.tcl
    extract_apart $build/bad_open_net.odb $build/bad_open_net
    stop_on_open_drivers $build/bad_open_net.annotation.rpt $build/bad_open_net.odb
} else {
    extract_signoff_rc $build/bad_open_net
    check_open_drivers $build/bad_open_net.odb
}

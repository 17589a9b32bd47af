# ancd held-wire patch on the routed database (stage 5_5_patch)
#
# ECO rounds that route again move wires that they were not asked to route: every full
# route of rounds 2 and 3 ended 0.20 to 0.25 ns below its sized figure, and a route of
# the changed nets alone left 483 clock nets partly open (runs/r17_eco_round3.rst).
# This stage changes a few cells on round 2's routed database and routes only their
# nets, with every other wire held where it is:
#  - it moves the buffer of a memory output that is over its capacitance limit to the
#    pin (move_memory_loads, flow/eco_common.tcl),
#  - with ANCD_PATCH_SIZE=1 (the default) it sizes up cells on the failing setup paths,
#    on sign-off's extracted parasitics, registers and memory loads held,
#  - it legalizes the changed cells alone, takes the wires off their nets and writes
#    the layout as DEF,
#  - flow/patch_route.py routes those nets in a session of its own, with the signal
#    nets whose low wires cross a changed cell, and holds every other net as fixed
#    special shapes; it copies the new wiring into the DEF,
#  - a further session reads that DEF into the stage's database, and a last one
#    extracts it: the stage stops if any driver is left partly unconnected.

source flow/common.tcl
source flow/eco_common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
set stage 5_5_patch

# Read the spliced DEF into the stage's database (a session of its own)
if {[info exists ::env(ANCD_PATCH_LOAD)]} {
    set_thread_count $threads
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
    read_def $::env(ANCD_PATCH_LOAD)
    write_stage $stage
    exit
}

set input [expr {[info exists ::env(ANCD_PATCH_INPUT)] ? $::env(ANCD_PATCH_INPUT) : "$build/5_4_eco2.odb"}]
set size [expr {[info exists ::env(ANCD_PATCH_SIZE)] ? $::env(ANCD_PATCH_SIZE) : 1}]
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
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
if {![grt::have_routes]} {
    error "the routed database has nets without guides"
}
global_route -start_incremental -allow_congestion
est::set_parasitics_src detailed_routing

# Free the rows and record the cells and their places before the changes
remove_fillers
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [$inst getLocation]
}

# Keep the memories' outputs under their capacitance limit
set memory_over [memory_outputs_over $build/${stage}_input_electrical.rpt]
set moved [move_memory_loads $memory_over]
puts "Memory outputs over their capacitance limit: [llength $memory_over] ($memory_over); buffers moved: $moved"

# Size up cells on the failing setup paths
# The registers keep their cells, so that no clock net is routed again, and so do the
# memories' loads, whose wires the memory outputs' limit is about.
if {$size} {
    set held [concat [all_registers -cells] [memory_loads]]
    set_dont_touch $held
    puts "Sizing: margin $margin ns, moves $sequence, [llength $held] cells held"
    repair_timing -setup -setup_margin $margin -max_passes 1 -sequence $sequence
    unset_dont_touch $held
    report_slack "sized, estimated on the routed parasitics"
    report_flow_hold "sized, estimated on the routed parasitics"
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
    if {[$net getSigType] eq "CLOCK"} {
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
puts "Routing the changed nets in a separate session"
exec env ANCD_PATCH_DEF=$open_def ANCD_PATCH_NETS=$nets_file ANCD_PATCH_CELLS=$cells_file ANCD_PATCH_OUT=$build/${stage}.def \
    ANCD_PATCH_WORK=$build/${stage}_route NUM_CORES=$threads \
    openroad -exit -no_init -threads $threads -python flow/patch_route.py >@ stdout 2>@ stderr
exec env ANCD_PATCH_LOAD=$build/${stage}.def openroad -exit -no_init -threads $threads flow/patch.tcl >@ stdout 2>@ stderr

# Extract the written design and stop if any net is left partly open
extract_apart $build/$stage.odb $build/${stage}_check
set channel [open $build/${stage}_check.annotation.rpt]
set report [read $channel]
close $channel
if {![regexp {Found (\d+) partially unannotated drivers} $report -> open_drivers]} {
    error "report_parasitic_annotation gave no count of partially annotated drivers"
}
if {$open_drivers > 0} {
    file delete $build/$stage.odb
    error "the patch left $open_drivers drivers partly unconnected; $build/$stage.odb removed"
}
set channel [open $build/${stage}_check.antennas.count]
set antennas [string trim [read $channel]]
close $channel
if {![string is integer -strict $antennas]} {
    error "the antenna check gave no count ($build/${stage}_check.antennas.count)"
}
puts "Antenna nets over the ratio in the patched layout: $antennas ($build/${stage}_check.antennas.rpt)"

# Report the patched layout: this session holds the same cells, and the parasitics
# just read are the patched layout's
report_slack "patched, extracted"
report_flow_hold "patched, extracted"
report_electrical "patched" $build/${stage}_electrical.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

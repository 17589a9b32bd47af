# ancd floorplan

source flow/common.tcl
load_stage $::env(ANCD_SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Separate the tie cells, then remove the synthesis buffers
set tielo [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]/sg13g2_tielo/L_LO
set tiehi [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]/sg13g2_tiehi/L_HI
repair_tie_fanout $tielo
repair_tie_fanout $tiehi
remove_buffers

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Take the frozen outline
# The die was sized at RTL freeze for 53% starting utilization at an aspect ratio of
# 1.6 and is locked as a goal on the die area. The core sits 20.16 um (42 sites) and
# 22.68 um (6 rows) inside it, so the west and east memories are 20 um from the die
# edges and no row is left outside them. The floorplan check holds the synthesized
# area to 53% of this core.
set row_height 3.78
set site_width 0.48
set die_width 2358.72
set die_height 1474.20
set margin_x [expr {42 * $site_width}]
set margin_y [expr {6 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site CoreSite

# Take the core as the rows snapped it
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "Die %.2f x %.2f um, core %.2f to %.2f by %.2f to %.2f um" $die_width $die_height \
    $core_x0 $core_x1 $core_y0 $core_y1]
puts [format "Starting utilization %.3f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# Record the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find one memory by its master and the path of the unit that owns it
proc find_macro {label master patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set name [$inst getName]
        set matched 1
        foreach pattern $patterns {
            if {[string index $pattern 0] eq "!"} {
                set matched [expr {$matched && ![regexp -nocase [string range $pattern 1 end] $name]}]
            } else {
                set matched [expr {$matched && [regexp -nocase $pattern $name]}]
            }
        }
        if {$matched} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        set names [lmap inst $found {$inst getName}]
        error "$label: [llength $found] instances of $master match {$patterns}: $names"
    }
    puts "$label is [[lindex $found 0] getName]"
    return [lindex $found 0]
}

# Memories by owner: lane l of the identifier owns TAPl
set tap_master RM_IHPSG13_2P_256x32_c2_bm_bist
set history_master RM_IHPSG13_1P_256x64_c2_bm_bist
set coef_master RM_IHPSG13_1P_64x64_c2_bm_bist
foreach lane {0 1 2 3} {
    set macro(TAP$lane) [find_macro TAP$lane $tap_master [list ident "lanes?\\D{0,3}$lane\\M"]]
}
set macro(HIST_SPK) [find_macro HIST_SPK $history_master {ident spk}]
set macro(HIST_FF) [find_macro HIST_FF $history_master {ident ff !spk}]
set macro(SPEC) [find_macro SPEC $history_master {band}]
set macro(COEF) [find_macro COEF $coef_master {sched}]

# Snap a coordinate down to the row or site grid of the core
proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a memory with its lower left corner at x y
proc place_memory {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# Share the height between the rows. From north to south: the tap memories
# of lanes 0 and 1 on the north edge, the north lane channel, HIST_SPK and
# SPEC, the centre band, HIST_FF and COEF, the south lane channel, and the
# tap memories of lanes 2 and 3 on the south edge. Each lane channel takes
# 22.5% of the height that the rows leave, the centre band the rest.
lassign [macro_size $macro(TAP0)] tap_width tap_height
lassign [macro_size $macro(HIST_SPK)] history_width history_height
lassign [macro_size $macro(COEF)] coef_width coef_height
set free_height [expr {$core_y1 - $core_y0 - 2.0 * $tap_height - 2.0 * $history_height}]
set lane_channel [expr {0.225 * $free_height}]

set north_edge_y [snap [expr {$core_y1 - $tap_height}] $core_y0 $row_height]
set north_inner_y [snap [expr {$north_edge_y - $lane_channel - $history_height}] $core_y0 $row_height]
set south_inner_y [snap [expr {$core_y0 + $tap_height + $lane_channel + $row_height}] $core_y0 $row_height]
set south_edge_y $core_y0
set band_y0 [expr {$south_inner_y + $history_height}]
set band_y1 $north_inner_y
puts [format "Lane channels %.1f um, centre band %.1f um" $lane_channel [expr {$band_y1 - $band_y0}]]

# One memory at the west end and one at the east end of each row
set west_x $core_x0
set east_tap_x [snap [expr {$core_x1 - $tap_width}] $core_x0 $site_width]
set east_history_x [snap [expr {$core_x1 - $history_width}] $core_x0 $site_width]
set east_coef_x [snap [expr {$core_x1 - $coef_width}] $core_x0 $site_width]

# Turn each memory's pins (on its south edge in R0) towards its logic
place_memory $macro(TAP0) $west_x $north_edge_y R0
place_memory $macro(TAP1) $east_tap_x $north_edge_y R0
place_memory $macro(HIST_SPK) $west_x $north_inner_y MX
place_memory $macro(SPEC) $east_history_x $north_inner_y R0
place_memory $macro(HIST_FF) $west_x $south_inner_y R0
place_memory $macro(COEF) $east_coef_x [expr {$band_y0 - $coef_height}] MX
place_memory $macro(TAP2) $west_x $south_edge_y MX
place_memory $macro(TAP3) $east_tap_x $south_edge_y MX

# Keep cells 10 um clear of every memory
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# Bus pins on Metal3 in the centre band, bit i of each west input at the
# height of bit i of its east output
set bus_pitch 1.68
set west_pins {}
set east_pins {}
for {set bit 77} {$bit >= 0} {incr bit -1} {
    lappend west_pins "smp_in\[$bit\]"
    lappend east_pins "smp_out\[$bit\]"
}
for {set bit 37} {$bit >= 0} {incr bit -1} {
    lappend west_pins "res_in\[$bit\]"
    lappend east_pins "res_out\[$bit\]"
}
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
set top_pin_y [snap [expr {$band_middle + ([llength $west_pins] - 1) * $bus_pitch / 2.0}] 0.0 0.42]
foreach west $west_pins east $east_pins {
    place_pin -pin_name $west -layer Metal3 -location [list 0 $top_pin_y] -pin_size {1.0 0.3} \
        -force_to_die_boundary
    place_pin -pin_name $east -layer Metal3 -location [list $die_width $top_pin_y] -pin_size {1.0 0.3} \
        -force_to_die_boundary
    set top_pin_y [expr {$top_pin_y - $bus_pitch}]
}

# Clock, reset, strap and test pins on Metal2 in the north edge's gap between
# TAP0 and TAP1, the clock in the middle
set north_pitch 4.8
set north_pins {}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend north_pins "scan_in\[$bit\]"
}
lappend north_pins scan_en test_mode rst_n clk {inst_tag[1]} {inst_tag[0]}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend north_pins "scan_out\[$bit\]"
}
set clock_index [lsearch -exact $north_pins clk]
set clock_x [snap [expr {$die_width / 2.0}] 0.0 0.48]
foreach pin $north_pins {
    set x [expr {$clock_x + ([lsearch -exact $north_pins $pin] - $clock_index) * $north_pitch}]
    place_pin -pin_name $pin -layer Metal2 -location [list $x $die_height] -pin_size {0.3 1.0} \
        -force_to_die_boundary
}

# Find the bus stages, three registers from each west pin to its east pin
proc fanout_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $name eq "A"} {
            lappend found {*}[fanout_registers [[$inst findITerm X] getNet]]
        } elseif {$name eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

proc driving_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [driving_register [[$inst findITerm A] getNet]]
        }
        if {[[$iterm getMTerm] getName] eq "Q"} {
            return $inst
        }
    }
    return {}
}

set bus_stages {}
foreach pin $west_pins {
    lappend bus_stages {*}[fanout_registers [[$block findBTerm $pin] getNet]]
}
foreach pin $east_pins {
    set east [driving_register [[$block findBTerm $pin] getNet]]
    set middle [driving_register [[$east findITerm D] getNet]]
    lappend bus_stages $east $middle
}
set bus_stages [unique_by_name $bus_stages]
if {[llength $bus_stages] != 348} {
    error "found [llength $bus_stages] bus stage registers, expected 348"
}
puts "Found [llength $bus_stages] bus stage registers"

# Find the reset synchronizer's first stage, the one register that samples rst_n
set first_stage [fanout_registers [[$block findBTerm rst_n] getNet]]
if {[llength $first_stage] != 1} {
    error "found [llength $first_stage] registers that sample rst_n, expected the synchronizer's first stage alone"
}
puts "Reset synchronizer first stage: [$first_stage getName]"

# Find the two registers of bus_if.own_tag, the loads of the inst_tag pins
set strap_registers {}
foreach bit {0 1} {
    lappend strap_registers {*}[fanout_registers [[$block findBTerm "inst_tag\[$bit\]"] getNet]]
}
set strap_registers [unique_by_name $strap_registers]
if {[llength $strap_registers] != 2 ||
    [llength [lsearch -all -inline -glob [lmap inst $strap_registers {$inst getName}] {bus_if.own_tag*}]] != 2} {
    error "inst_tag loads [lmap inst $strap_registers {$inst getName}], expected the two bus_if.own_tag registers"
}
puts "Instance strap registers: [lmap inst $strap_registers {$inst getName}]"

# Replace every register but the bus stages, the synchronizer's first stage and
# the strap registers with its scan twin. The bus stages shift as chains of
# their own, from the west pins to the east pins. The strap registers stay
# plain, because a shift through them would change the tag and let the bus
# interface fill a slot of another instance at the first edge after the shift.
# Scan replacement must come before the grid, since it crashes once the grid is built.
set unscanned [concat $bus_stages $first_stage $strap_registers]
foreach inst $unscanned {
    $inst setDoNotTouch 1
}
scan_replace
foreach inst $unscanned {
    $inst setDoNotTouch 0
}
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        incr plain
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan
    }
}
puts "Registers: $scan scan, $plain plain"
if {$plain != [llength $unscanned]} {
    error "$plain plain registers remain, expected only the bus stages, the first synchronizer stage and the strap registers"
}

write_stage 2_1_floorplan

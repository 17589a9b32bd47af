# ancd floorplan check

set build [expr {[info exists ::env(ANCD_BUILD)] ? $::env(ANCD_BUILD) : "build/flow"}]
set odb [expr {[info exists ::env(ANCD_PLACED_ODB)] ? $::env(ANCD_PLACED_ODB) : "$build/3_place.odb"}]
puts "Checking $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {passed item detail} {
    global failures
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Outline and starting utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - 1.6) <= 0.005}] aspect [format "%.4f (1.6 within 0.005), die %.2f x %.2f um" $aspect $die_width $die_height]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set synth_cells [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set synth_macros [odb::dbDoubleProperty_find $block synth_macro_area_um2]
if {$synth_cells eq "NULL" || $synth_macros eq "NULL"} {
    result 0 utilization "the database does not record the synthesized area"
} else {
    set start [expr {([$synth_cells getValue] + [$synth_macros getValue]) / $core_area}]
    result [expr {abs($start - 0.53) <= 0.005}] utilization [format "starting %.2f%% (53%% within 0.5 points)" [expr {100 * $start}]]
}

# Find the memories by master and owner
proc find_macro {label master patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set matched 1
        foreach pattern $patterns {
            if {[string index $pattern 0] eq "!"} {
                set matched [expr {$matched && ![regexp -nocase [string range $pattern 1 end] [$inst getName]]}]
            } else {
                set matched [expr {$matched && [regexp -nocase $pattern [$inst getName]]}]
            }
        }
        if {$matched} {
            lappend found $inst
        }
    }
    result [expr {[llength $found] == 1}] "find $label" "[llength $found] instance(s) of $master"
    return [lindex $found 0]
}

foreach lane {0 1 2 3} {
    set macro(TAP$lane) [find_macro TAP$lane RM_IHPSG13_2P_256x32_c2_bm_bist [list ident "lanes?\\D{0,3}$lane\\M"]]
}
set macro(HIST_SPK) [find_macro HIST_SPK RM_IHPSG13_1P_256x64_c2_bm_bist {ident spk}]
set macro(HIST_FF) [find_macro HIST_FF RM_IHPSG13_1P_256x64_c2_bm_bist {ident ff !spk}]
set macro(SPEC) [find_macro SPEC RM_IHPSG13_1P_256x64_c2_bm_bist {band}]
set macro(COEF) [find_macro COEF RM_IHPSG13_1P_64x64_c2_bm_bist {sched}]
if {$failures > 0} {
    puts "Floorplan check FAILED: memories not found"
    exit 1
}

# Memories: orientation, end of row and row
set row_height 3.78
set plan {
    TAP0 R0 west north_edge  TAP1 R0 east north_edge
    HIST_SPK MX west north_inner  SPEC R0 east north_inner
    HIST_FF R0 west south_inner  COEF MX east south_inner
    TAP2 MX west south_edge  TAP3 MX east south_edge
}
foreach {label orient side row} $plan {
    set inst $macro($label)
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orient}] "$label orientation" "[$inst getOrient] (plan $orient)"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$label fixed" [$inst getPlacementStatus]
    if {$side eq "west"} {
        set gap [um [expr {[$box xMin] - [$die xMin]}]]
    } else {
        set gap [um [expr {[$die xMax] - [$box xMax]}]]
    }
    result [expr {$gap >= 20.0 && $gap <= 25.0}] "$label $side end" [format "%.2f um from the $side die edge (20 to 25)" $gap]
    set top($label) [um [$box yMax]]
    set bottom($label) [um [$box yMin]]
}
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
foreach label {TAP0 TAP1} {
    result [expr {$core_top - $top($label) < $row_height}] "$label north edge" [format "top %.2f um, core top %.2f um" $top($label) $core_top]
}
foreach label {TAP2 TAP3} {
    result [expr {$bottom($label) - $core_bottom < $row_height}] "$label south edge" [format "bottom %.2f um, core bottom %.2f um" $bottom($label) $core_bottom]
}
result [expr {$bottom(HIST_SPK) == $bottom(SPEC)}] "north inner row" [format "HIST_SPK and SPEC at %.2f and %.2f um" $bottom(HIST_SPK) $bottom(SPEC)]
result [expr {$top(HIST_FF) == $top(COEF)}] "south inner row" [format "HIST_FF and COEF tops at %.2f and %.2f um" $top(HIST_FF) $top(COEF)]
result [expr {$bottom(TAP0) > $top(HIST_SPK) && $bottom(HIST_SPK) > $top(HIST_FF) && $bottom(HIST_FF) > $top(TAP2)}] \
    "row order" "north edge, north inner, south inner, south edge"

# Keep-outs: no cell within 10 um of a memory
set halo [expr {round(10.0 * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach label [array names macro] {
        set keep [$macro($label) getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "keep-outs" "$intruders cells within 10 um of a memory"

# Pins: sides, layers and matched offsets
set band_bottom $top(HIST_FF)
set band_top $bottom(HIST_SPK)
proc pin_shape {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}
set bus_faults {}
foreach {west east width} {smp_in smp_out 78 res_in res_out 38} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lassign [pin_shape "$west\[$bit\]"] wx0 wy0 wx1 wy1 wlayer
        lassign [pin_shape "$east\[$bit\]"] ex0 ey0 ex1 ey1 elayer
        if {$wx0 != [$die xMin] || $wlayer ne "Metal3"} {
            lappend bus_faults "$west\[$bit\] not on the west edge on Metal3"
        }
        if {$ex1 != [$die xMax] || $elayer ne "Metal3"} {
            lappend bus_faults "$east\[$bit\] not on the east edge on Metal3"
        }
        if {$wy0 != $ey0 || $wy1 != $ey1} {
            lappend bus_faults "$west\[$bit\] and $east\[$bit\] at different heights"
        }
        if {[um $wy0] < $band_bottom || [um $wy1] > $band_top} {
            lappend bus_faults "$west\[$bit\] outside the centre band"
        }
    }
}
result [expr {[llength $bus_faults] == 0}] "bus pins" \
    [expr {[llength $bus_faults] ? [join [lrange $bus_faults 0 3] "; "] : "232 pins on Metal3, west and east matched, in the centre band"}]

set gap_west [um [[$macro(TAP0) getBBox] xMax]]
set gap_east [um [[$macro(TAP1) getBBox] xMin]]
set north_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(smp|res)_(in|out)\[} $name] || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [pin_shape $name] x0 y0 x1 y1 layer
    if {$y1 != [$die yMax] || $layer ni {Metal2 Metal4} || [um $x0] < $gap_west || [um $x1] > $gap_east} {
        lappend north_faults "$name at [um $x0] [um $y0] on $layer"
    }
}
result [expr {[llength $north_faults] == 0}] "north pins" \
    [expr {[llength $north_faults] ? [join [lrange $north_faults 0 3] "; "] : "clock, reset, strap and test pins between TAP0 and TAP1 on Metal2 or Metal4"}]

# Region densities: lane channels and the two halves of the centre band
# The bound holds at synthesis. Scan replacement and repair buffers grow the
# placed cells, so each region's placed area is scaled by the synthesized
# cell area over the placed cell area, and both figures are printed.
set placed_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]} {
        set placed_cells [expr {$placed_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set scale [expr {$synth_cells eq "NULL" ? 1.0 : [$synth_cells getValue] / $placed_cells}]
puts [format "Placed cells %.0f um2, synthesized %.0f um2 (scale %.3f)" $placed_cells [expr {$scale * $placed_cells}] $scale]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set middle [expr {($core_left + $core_right) / 2.0}]
set regions [list \
    "north lane channel" $core_left $top(HIST_SPK) $core_right $bottom(TAP0) \
    "south lane channel" $core_left $top(TAP2) $core_right $bottom(HIST_FF) \
    "centre band west" $core_left $top(HIST_FF) $middle $bottom(HIST_SPK) \
    "centre band east" $middle $top(HIST_FF) $core_right $bottom(HIST_SPK)]
set density_bound 0.60
foreach {name x0 y0 x1 y1} $regions {
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left [expr {max([um [$box xMin]], $x0)}]
        set right [expr {min([um [$box xMax]], $x1)}]
        set low [expr {max([um [$box yMin]], $y0)}]
        set high [expr {min([um [$box yMax]], $y1)}]
        if {$right > $left && $high > $low} {
            set free [expr {$free + ($right - $left) * ($high - $low)}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {sg13g2_fill*} [$master getName]] || [string match {sg13g2_decap*} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {max([um [$box xMin]], $x0)}]
        set right [expr {min([um [$box xMax]], $x1)}]
        set low [expr {max([um [$box yMin]], $y0)}]
        set high [expr {min([um [$box yMax]], $y1)}]
        if {$right > $left && $high > $low} {
            set used [expr {$used + ($right - $left) * ($high - $low)}]
        }
    }
    set placed [expr {$free > 0 ? $used / $free : 1.0}]
    set density [expr {$placed * $scale}]
    result [expr {$synth_cells ne "NULL" && $density < $density_bound}] "density $name" \
        [format "%.1f%% at synthesis, %.1f%% placed, of %.0f um2 (below %.0f%% at synthesis)" \
        [expr {100 * $density}] [expr {100 * $placed}] $free [expr {100 * $density_bound}]]
}

# Supply layers: TopMetal1 block pins, nothing on TopMetal2
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_pin_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_layers [lsort [dict keys $supply_layers]]
result [expr {"TopMetal2" ni $supply_layers && "TopMetal1" in $supply_layers && "Metal5" in $supply_layers}] \
    "supply layers" "grid on $supply_layers, none on TopMetal2"
result [expr {[info exists supply_pin_layers] && [dict keys $supply_pin_layers] eq "TopMetal1"}] \
    "supply pins" "block supply pins on [expr {[info exists supply_pin_layers] ? [dict keys $supply_pin_layers] : "nothing"}]"

# Signal layers: pins and any wires on Metal2 to Metal5
set signal_faults 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer in {TopMetal1 TopMetal2}} {
                incr signal_faults
            }
        }
    }
}
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$signal_faults == 0 && $lowest eq "Metal2" && $highest eq "Metal5"}] "signal layers" \
    "routing set to $lowest to $highest (Metal2 to Metal5), $signal_faults signal shapes above Metal5"

# Scan chains: eight chains from scan_in to scan_out through every scan register
set scan_registers {}
set plain_registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        dict set scan_registers [$inst getName] 0
    } elseif {[string match sg13g2_df* $master]} {
        incr plain_registers
    }
}
# Follow a net through buffers to the scan input it reaches
proc next_scan_input {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            return $inst
        }
        if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set found [next_scan_input [[$inst findITerm X] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm X] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$net ne "NULL"} {
        set inst [next_scan_input $net]
        if {$inst eq ""} {
            if {![reaches_port $net "scan_out\[$chain\]"]} {
                lappend chain_faults "chain $chain ends away from scan_out\[$chain\]"
            }
            break
        }
        dict incr scan_registers [$inst getName]
        incr length
        if {$length > 100000} {
            lappend chain_faults "chain $chain loops"
            break
        }
        set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
}
set unchained 0
dict for {name count} $scan_registers {
    if {$count != 1} {
        incr unchained
    }
}
result [expr {[llength $chain_faults] == 0 && $unchained == 0}] "scan chains" \
    "lengths $lengths, $unchained scan registers off a chain or on several [join $chain_faults {; }]"
result [expr {$plain_registers == 351}] "unscanned registers" "$plain_registers (the 348 bus stages, the first synchronizer stage and the two bus_if.own_tag registers)"

if {$failures > 0} {
    puts "Floorplan check FAILED: $failures item(s)"
    exit 1
}
puts "Floorplan check passed"

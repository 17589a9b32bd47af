# ancd placement report

source flow/common.tcl
set ::ANCD_MODE func
set stage [expr {[info exists ::env(ANCD_REPORT_STAGE)] ? $::env(ANCD_REPORT_STAGE) : "3_place"}]
load_stage $build/$stage.odb
set block [ord::get_db_block]
estimate_parasitics -placement

# Size of the placed design
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set die [$block getDieArea]
puts [format "Die %.2f x %.2f um, %d cells, %.0f um2 of cells" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $cells $area]

# Setup at the slow corner in mode func
set slow [sta::find_scene slow]
puts [format "func slow setup WNS %.3f ns, TNS %.1f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]

# List the worst paths with their stages
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set stages 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            incr stages
        }
    }
    puts [format "%8.3f ns %3d stages  %s -> %s" [get_property $path slack] $stages \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -corner slow -fields {fanout} -digits 3

# Layout picture with the metal hidden, then the estimated routing congestion
save_image -resolution 3.5 -display_option {Layers/* false} -display_option {Misc/Instances/Names false} \
    $build/$stage.png
puts "Wrote $build/$stage.png"
save_image -resolution 4.0 -display_option {Layers/* false} \
    -display_option {Heat\ Maps/Estimated\ Congestion\ (RUDY) true} $build/${stage}_congestion.png
puts "Wrote $build/${stage}_congestion.png"

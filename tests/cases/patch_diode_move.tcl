# The patch stage's diode move (move_diodes_off_violations in flow/patch.tcl) on a routed
# design that holds the stage's diodes (patch_diode_*), with a route report written here.
# ANCD_CASE=good: the report names the first diode's net in a violation at the diode's
#   east edge; the diode must go to a place at least 4 sites west of where it was, in its
#   own row or the next, without a stop.
# ANCD_CASE=foreign: the violation names only a net without a diode of the stage; the
#   move must stop.
# ANCD_CASE=moved: as good, but the legalizer is made to shift the diode by one site
#   after the move (detailed_placement wrapped here); the move must stop.

source flow/common.tcl
load_stage $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the procedures from the stage's script as committed
set channel [open flow/patch.tcl]
set text [read $channel]
close $channel
foreach name {box_free move_diodes_off_violations} {
    if {![regexp "\nproc $name .*?\n\}\n" $text body]} {
        error "flow/patch.tcl has no $name"
    }
    eval $body
}

# The stage's diodes, as the stage lists them: {cell iterm}
set added {}
foreach inst [$block getInsts] {
    if {[string match {patch_diode_*} [$inst getName]]} {
        lappend added [list $inst [$inst findITerm A]]
    }
}
if {[llength $added] == 0} {
    error "the design holds no patch_diode_* cell"
}
set diode [lindex $added 0 0]
set diode_name [$diode getName]
set net [[[$diode findITerm A] getNet] getName]
lassign [$diode getLocation] x0 y0
set box [$diode getBBox]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set height [expr {[$box yMax] - [$box yMin]}]

# A net that no diode of the stage is on
set foreign ""
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [llength [$candidate getITerms]] > 1} {
        set on_diode 0
        foreach iterm [$candidate getITerms] {
            if {[string match {patch_diode_*} [[$iterm getInst] getName]]} {
                set on_diode 1
            }
        }
        if {!$on_diode} {
            set foreign [$candidate getName]
            break
        }
    }
}

set case [expr {[info exists ::env(ANCD_CASE)] ? $::env(ANCD_CASE) : "good"}]
set named [expr {$case eq "foreign" ? $foreign : $net}]
set vx1 [expr {([$box xMax] - 0.1 * $dbu) / double($dbu)}]
set vx2 [expr {([$box xMax] + 0.08 * $dbu) / double($dbu)}]
set vy1 [expr {([$box yMin] + 0.3 * $height) / double($dbu)}]
set vy2 [expr {([$box yMin] + 0.5 * $height) / double($dbu)}]
set report $build/patch_diode_move_$case.rpt
set channel [open $report w]
puts $channel "violation type: Metal Spacing"
puts $channel "\tsrcs: net:$named net:some_held_clock_net"
puts $channel [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer Metal2" $vx1 $vy1 $vx2 $vy2]
close $channel

if {$case eq "moved"} {
    rename detailed_placement legalize_as_flow
    proc detailed_placement {args} {
        legalize_as_flow {*}$args
        set cell [[ord::get_db_block] findInst $::diode_name]
        lassign [$cell getLocation] x y
        $cell setLocation [expr {$x - $::site}] $y
    }
}

set moved [move_diodes_off_violations $report $added]
lassign [$diode getLocation] x1 y1
set steps [expr {($x0 - $x1) / $site}]
if {$moved ne [list $diode_name] || $steps < 4 || abs($y1 - $y0) > $height} {
    error "diode $diode_name went from ($x0, $y0) to ($x1, $y1): $steps sites west, moved list $moved"
}
puts "diode move: $diode_name $steps sites west, row offset [expr {($y1 - $y0) / $height}]"

# The patch stage's antenna pass (protect_antenna_pins in flow/patch.tcl) on a routed
# design, with an antenna report written here.
# ANCD_CASE=good: the report names a register's D pin over the ratio; the pass must put
#   one sg13g2_antennanp on that pin's net.
# ANCD_CASE=bad: the report names the same pin under another net; the pass must stop.

source flow/common.tcl
load_stage $build/6_final.odb
set block [ord::get_db_block]

# Take the procedure from the stage's script as committed
set channel [open flow/patch.tcl]
set text [read $channel]
close $channel
if {![regexp {\nproc protect_antenna_pins .*?\n\}\n} $text body]} {
    error "flow/patch.tcl has no protect_antenna_pins"
}
eval $body

# The first register with a routed signal net on its D pin
set pin ""
foreach inst [$block getInsts] {
    set iterm [$inst findITerm D]
    if {[string match {sg13g2_*df*} [[$inst getMaster] getName]] && $iterm ne "NULL"
        && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set pin $iterm
        break
    }
}
if {$pin eq ""} {
    error "no register D pin found"
}
set net [[$pin getNet] getName]
set pin_name "[[$pin getInst] getName]/D"
set case [expr {[info exists ::env(ANCD_CASE)] ? $::env(ANCD_CASE) : "good"}]
set report_net [expr {$case eq "bad" ? "${net}_other" : $net}]
set report $build/patch_antenna_$case.rpt
set channel [open $report w]
puts $channel "Net: $report_net"
puts $channel "  Pin:   $pin_name ([[[$pin getInst] getMaster] getName])"
puts $channel "    Layer: Metal3"
puts $channel "      Cumulative area ratio:  250.00"
puts $channel "      Required ratio:  200.00 (Cumulative area) (VIOLATED)"
close $channel

set before [llength [[$pin getNet] getITerms]]
set added [protect_antenna_pins $report test_antenna]
set after [llength [[$pin getNet] getITerms]]
if {[llength $added] != 1 || $after != $before + 1} {
    error "the antenna pass added [llength $added] diodes, net $net went from $before to $after pins"
}
lassign [lindex $added 0] cell iterm
if {[[$cell getMaster] getName] ne "sg13g2_antennanp" || [[[$cell findITerm A] getNet] getName] ne $net} {
    error "the diode is not a sg13g2_antennanp on $net"
}
puts "antenna pass: one sg13g2_antennanp on $net at $pin_name"

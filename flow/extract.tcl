# ancd extraction of a routed database in a session of its own (see extract_apart in
# flow/eco_common.tcl): sign-off's parasitics at each corner, the drivers whose wires
# reach only some of their loads, and the antenna check (PREFIX.antennas.rpt, the count of
# nets over the ratio in PREFIX.antennas.count)
source flow/common.tcl
set ::ANCD_MODE func
set ::clock_tree_built 1
load_stage $::env(ANCD_EXTRACT_ODB)
set_propagated_clock [all_clocks]
set prefix $::env(ANCD_EXTRACT_PREFIX)
set antennas [check_antennas -report_file $prefix.antennas.rpt]
set channel [open $prefix.antennas.count w]
puts $channel $antennas
close $channel
extract_signoff_rc $prefix
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt

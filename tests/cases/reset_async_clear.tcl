# ancd database with the reset synchronizer's second stage cleared by rst_n

foreach name {ANCD_ODB ANCD_BAD_ODB} {
    if {![info exists ::env($name)]} {
        puts "reset_async_clear: set $name"
        exit 1
    }
}
read_db $::env(ANCD_ODB)
set block [ord::get_db_block]

# Find the second stage, leaving out the tie cells named after it
set stages {}
foreach inst [$block getInsts] {
    if {[string match {reset_sync.stage2*} [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend stages $inst
    }
}
if {[llength $stages] != 1} {
    puts "reset_async_clear: found [llength $stages] registers named reset_sync.stage2, expected one"
    exit 1
}
set stage [lindex $stages 0]
set clear [$stage findITerm RESET_B]

# Move its clear from the tie cell to rst_n, so that the synchronized reset falls as
# soon as rst_n does
set from [expr {[$clear getNet] eq "NULL" ? "no net" : [[$clear getNet] getName]}]
$clear disconnect
$clear connect [[$block findBTerm rst_n] getNet]
puts "reset_async_clear: [$stage getName] has RESET_B moved from $from to rst_n"

write_db $::env(ANCD_BAD_ODB)
puts "reset_async_clear: wrote $::env(ANCD_BAD_ODB)"

# Faulted copy of an ancd database for the self-test

read_db $::env(NETSIM_DATABASE)
set block [ord::get_db_block]

# Find the register behind a net, through buffers
proc driving_register {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return [driving_register [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    error "no driver on [$net getName]"
}

# Swap the scan inputs of two registers far apart in the database
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
set first [lindex $registers 1000]
set second [lindex $registers 5000]
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
puts "break: swapped the scan inputs of [$first getName] and [$second getName]"

# Bypass the middle stage of smp bit 10
set east [driving_register [[$block findBTerm "smp_out\[10\]"] getNet]]
set middle [driving_register [[$east findITerm D] getNet]]
set west [driving_register [[$middle findITerm D] getNet]]
[$east findITerm D] disconnect
[$east findITerm D] connect [[$west findITerm Q] getNet]
puts "break: [$east getName] now takes [$west getName], skipping [$middle getName]"

# Leave the east stage of res bit 20 without data
set east [driving_register [[$block findBTerm "res_out\[20\]"] getNet]]
[$east findITerm D] disconnect
puts "break: [$east getName] has no data input"

# Take the reset off the residual holding register of the result queue. Its unknown
# state stays behind the slot fill until the memory sweep ends.
set hold NULL
foreach inst [$block getInsts] {
    if {[string match {bus_if.hold_valid\[1\]$*} [string map {\\ {}} [$inst getName]]]} {
        set hold $inst
    }
}
if {$hold eq "NULL" || [$hold findITerm RESET_B] eq "NULL"} {
    error "no register bus_if.hold_valid\[1\] with an asynchronous reset"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] break_hold_tie]
set high [odb::dbNet_create $block break_hold_high]
[$tie findITerm L_HI] connect $high
[$hold findITerm RESET_B] disconnect
[$hold findITerm RESET_B] connect $high
puts "break: [$hold getName] has its reset tied off"

# Feed TAP2's port-B MEN from its write enable, the ungated enable net
set memory [$block findInst {identifier.lanes\[2\].lane.memory.macro}]
set enable [$memory findITerm B_MEN]
set ungated [[$memory findITerm B_WEN] getNet]
$enable disconnect
$enable connect $ungated
puts "break: [$memory getName]/B_MEN now on [$ungated getName], the net of B_WEN"

# Put bus_if.own_tag[0] back on a chain, as its scan twin in front of a third register
source [file join [file dirname [info script]] strap.tcl]
set successor [lindex $registers 3000]
set strap [put_strap_on_chain $block {bus_if.own_tag\[0\]$_DFF_P_} $successor]
puts "break: [$strap getName] now shifts with scan_en in front of [$successor getName]"

write_db $::env(NETSIM_BROKEN)
puts "break: wrote $::env(NETSIM_BROKEN)"

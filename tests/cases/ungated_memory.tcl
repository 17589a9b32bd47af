# ancd database with TAP2's port-B enable ungated

foreach name {ANCD_ODB ANCD_BAD_ODB} {
    if {![info exists ::env($name)]} {
        puts "ungated_memory: set $name"
        exit 1
    }
}
read_db $::env(ANCD_ODB)
set block [ord::get_db_block]
set memory [$block findInst {identifier.lanes\[2\].lane.memory.macro}]
if {$memory eq "NULL"} {
    puts "ungated_memory: no instance identifier.lanes\[2\].lane.memory.macro in $::env(ANCD_ODB)"
    exit 1
}
set pin "identifier.lanes\[2\].lane.memory.macro/B_MEN"

# Collect scan_en and the nets that buffers and inverters drive from it
set scan_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $scan_nets $net]} {
        continue
    }
    dict set scan_nets $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Find the gate in front of B_MEN, through any buffers, and its input that is not on scan_en
set enable [$memory findITerm B_MEN]
set gated [$enable getNet]
set net $gated
while 1 {
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        puts "ungated_memory: no driver on [$net getName], in front of $pin"
        exit 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$gate getMaster] getName]] || [[$gate findITerm A] getNet] eq "NULL"} {
        break
    }
    set net [[$gate findITerm A] getNet]
}
set scan_inputs 0
set ungated {}
foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[dict exists $scan_nets [$iterm getNet]]} {
        incr scan_inputs
    } else {
        lappend ungated [$iterm getNet]
    }
}
if {$scan_inputs != 1 || [llength $ungated] != 1} {
    puts "ungated_memory: no enable gate in front of $pin: its net [$gated getName] comes from [$gate getName] ([[$gate getMaster] getName]), which does not gate one enable with scan_en"
    exit 1
}

# Connect B_MEN straight to the ungated enable
set ungated [lindex $ungated 0]
$enable disconnect
$enable connect $ungated
puts "ungated_memory: $pin moved from [$gate getName] ([[$gate getMaster] getName]) to its input net [$ungated getName]"

write_db $::env(ANCD_BAD_ODB)
puts "ungated_memory: wrote $::env(ANCD_BAD_ODB)"

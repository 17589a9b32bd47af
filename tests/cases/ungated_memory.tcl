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

# Collect scan_en and the nets that buffers and inverters drive from it, each with its
# value while scan_en is 0
set scan_nets [dict create]
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net value
    if {[dict exists $scan_nets $net]} {
        continue
    }
    dict set scan_nets $net $value
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            continue
        }
        set next [expr {[string match sg13g2_inv* $master] ? 1 - $value : $value}]
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] $next]
            }
        }
    }
}

# Find the gate in front of B_MEN, through any buffers, and its input from scan_en
set enable [$memory findITerm B_MEN]
set net [$enable getNet]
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
set scan_inputs {}
set other_inputs 0
foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[dict exists $scan_nets [$iterm getNet]]} {
        lappend scan_inputs $iterm
    } else {
        incr other_inputs
    }
}
if {[llength $scan_inputs] != 1 || $other_inputs == 0} {
    puts "ungated_memory: no enable gate in front of $pin: [$gate getName] ([[$gate getMaster] getName]) does not gate an enable with scan_en"
    exit 1
}

# Tie the gate's scan_en input to its value in func, so that MEN follows its enable in
# every mode
set scan_input [lindex $scan_inputs 0]
set value [dict get $scan_nets [$scan_input getNet]]
set tie_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
set tie_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set tie_net [$iterm getNet]
        }
    }
    if {$tie_net ne ""} {
        break
    }
}
if {$tie_net eq ""} {
    puts "ungated_memory: no $tie_master in the design"
    exit 1
}
set from [[$scan_input getNet] getName]
$scan_input disconnect
$scan_input connect $tie_net
puts "ungated_memory: [$gate getName] ([[$gate getMaster] getName]) in front of $pin has its input [[$scan_input getMTerm] getName] moved from $from to [$tie_net getName] ($tie_master), its value while scan_en is 0"

write_db $::env(ANCD_BAD_ODB)
puts "ungated_memory: wrote $::env(ANCD_BAD_ODB)"

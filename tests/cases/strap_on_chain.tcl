# ancd database with bus_if.own_tag[0] back on chain 0

foreach name {ANCD_ODB ANCD_BAD_ODB ANCD_CHAIN_LOG ANCD_BAD_CHAIN_LOG} {
    if {![info exists ::env($name)]} {
        puts "strap_on_chain: set $name"
        exit 1
    }
}
source tests/netlist/strap.tcl
read_db $::env(ANCD_ODB)
set block [ord::get_db_block]

# Find the first register of chain 0, through the buffers after scan_in[0]
set net [[$block findBTerm {scan_in[0]}] getNet]
set successor ""
while {$successor eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set successor $inst
        } elseif {[$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
        }
    }
    if {$successor eq "" && $next eq ""} {
        puts "strap_on_chain: scan_in\[0\] reaches no scan input"
        exit 1
    }
    if {$successor eq ""} {
        set net $next
    }
}

# Splice the strap register in front of it
set strap [put_strap_on_chain $block {bus_if.own_tag\[0\]$_DFF_P_} $successor]
puts "strap_on_chain: [$strap getName] ([[$strap getMaster] getName]) now first on chain 0, in front of [$successor getName]"
write_db $::env(ANCD_BAD_ODB)
puts "strap_on_chain: wrote $::env(ANCD_BAD_ODB)"

# Write the chain lengths with chain 0 one register longer
set input [open $::env(ANCD_CHAIN_LOG)]
set output [open $::env(ANCD_BAD_CHAIN_LOG) w]
set found 0
while {[gets $input line] >= 0} {
    if {[regexp {^Scan chain ([0-9]+): ([0-9]+) registers$} $line -> chain length]} {
        if {$chain == 0} {
            set line "Scan chain 0: [expr {$length + 1}] registers"
        }
        incr found
        puts $output $line
    }
}
close $input
close $output
if {$found < 8} {
    puts "strap_on_chain: $found chain lengths in $::env(ANCD_CHAIN_LOG), expected 8"
    exit 1
}
puts "strap_on_chain: wrote $::env(ANCD_BAD_CHAIN_LOG) with chain 0 one register longer"

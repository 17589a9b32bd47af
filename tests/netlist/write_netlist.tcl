# ancd netlist and scan chain trace

set database $::env(NETSIM_DATABASE)
set netlist $::env(NETSIM_NETLIST)
set expected $::env(NETSIM_CHAIN_LENGTHS)
set chains 8
set bus_stages 348

read_db $database
set block [ord::get_db_block]

# Write the netlist without fill and decap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
puts "chains: wrote $netlist"

# Collect the scan inputs and output ports that a net reaches through buffers
proc chain_loads {net} {
    set scan_inputs {}
    set ports {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs $iterm
            }
        }
    }
    return [list $scan_inputs $ports]
}

# Follow each chain from scan_in by its SCD connections
set failures 0
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set fault ""
    set ports {}
    while {$fault eq ""} {
        if {$net eq "NULL"} {
            set fault "register $length has an unconnected output"
            break
        }
        lassign [chain_loads $net] scan_inputs ports
        if {[llength $scan_inputs] == 0} {
            break
        }
        if {[llength $scan_inputs] > 1} {
            set fault "forks after $length registers"
            break
        }
        set inst [[lindex $scan_inputs 0] getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            set fault "reaches [$inst getName] a second time"
            break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    set want [lindex $expected $chain]
    if {$fault eq "" && ([llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$chain\]")} {
        set fault "ends at \"[join $ports]\" after $length registers"
    }
    if {$fault eq "" && $length != $want} {
        set fault "has $length registers, the placement stitched $want"
    }
    if {$fault eq ""} {
        puts "chains: chain $chain has $length registers from scan_in\[$chain\] to scan_out\[$chain\]"
    } else {
        puts "chains: chain $chain $fault"
        incr failures
    }
}

# Every register except the bus stages and the first synchronizer stage is on a chain
set scan_registers 0
set other_registers 0
set missing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_registers
        if {![dict exists $on_chain [$inst getName]]} {
            lappend missing [$inst getName]
        }
    } elseif {[string match sg13g2_df* $master]} {
        incr other_registers
    }
}
puts "chains: $scan_registers scan registers, $other_registers other registers"
if {[llength $missing] > 0} {
    puts "chains: [llength $missing] scan registers on no chain, first [lindex $missing 0]"
    incr failures
}
if {$other_registers != $bus_stages + 1} {
    puts "chains: expected [expr {$bus_stages + 1}] registers off the chains (bus stages and synchronizer)"
    incr failures
}

if {$failures == 0} {
    puts "chains: PASS"
} else {
    puts "chains: FAIL"
    exit 1
}

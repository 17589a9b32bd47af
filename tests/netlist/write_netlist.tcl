# ancd netlist and scan chain trace

set database $::env(NETSIM_DATABASE)
set netlist $::env(NETSIM_NETLIST)
set expected $::env(NETSIM_CHAIN_LENGTHS)
set chains 8
set bus_stages 348
set strap_registers {bus_if.own_tag[0]$_DFF_P_ bus_if.own_tag[1]$_DFF_P_}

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
        set fault "has $length registers, the chain lengths give $want"
    }
    if {$fault eq ""} {
        puts "chains: chain $chain has $length registers from scan_in\[$chain\] to scan_out\[$chain\]"
    } else {
        puts "chains: chain $chain $fault"
        incr failures
    }
}

# Every register is on a chain except the bus stages, the first synchronizer stage
# and the two strap registers of bus_if.own_tag, which must be plain registers
set scan_registers 0
set other_registers 0
set missing {}
set straps [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$name in $strap_registers} {
        dict set straps $name $inst
    }
    if {[string match sg13g2_sdf* $master]} {
        incr scan_registers
        if {$name ni $strap_registers && ![dict exists $on_chain [$inst getName]]} {
            lappend missing [$inst getName]
        }
    } elseif {[string match sg13g2_df* $master]} {
        incr other_registers
    }
}
puts "chains: $scan_registers scan registers, $other_registers plain registers"
if {[llength $missing] > 0} {
    puts "chains: [llength $missing] scan registers on no chain, first [lindex $missing 0]"
    incr failures
}

# Check that the strap registers are plain registers off the chains
foreach name $strap_registers {
    if {![dict exists $straps $name]} {
        puts "chains: no register $name"
        incr failures
        continue
    }
    set inst [dict get $straps $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $on_chain [$inst getName]]} {
        puts "chains: $name is on chain [dict get $on_chain [$inst getName]]"
        incr failures
    } elseif {[string match sg13g2_sdf* $master]} {
        set enable [[$inst findITerm SCE] getNet]
        puts "chains: $name is a scan register ($master) with its scan enable on [expr {$enable eq "NULL" ? "no net" : [$enable getName]}]"
        incr failures
    } else {
        puts "chains: $name is a plain register ($master) off the chains"
    }
}
set want [expr {$bus_stages + 1 + [llength $strap_registers]}]
if {$other_registers == $want} {
    puts "chains: $other_registers plain registers off the chains (bus stages, first synchronizer stage, bus_if.own_tag)"
} else {
    puts "chains: $other_registers plain registers, expected $want off the chains (bus stages, first synchronizer stage, bus_if.own_tag)"
    incr failures
}

if {$failures == 0} {
    puts "chains: PASS"
} else {
    puts "chains: FAIL"
    exit 1
}

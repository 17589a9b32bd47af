# Strap register put back on a scan chain

# Swap a plain register for its scan twin in place, keeping its name and connections,
# and splice it into the chain in front of the scan register successor
proc put_strap_on_chain {block name successor} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin eq "NULL"} {
        error "no scan twin of [$master getName]"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    # Place the twin where the register was, on the same nets
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }

    # Take the successor's scan input and shift with scan_en
    set scan_input [$successor findITerm SCD]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $chain_net
    $scan_input connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$successor findITerm SCE] getNet]
    return $inst
}

# Placed design with COEF turned to R0

set build [expr {[info exists ::env(ANCD_BUILD)] ? $::env(ANCD_BUILD) : "build/flow"}]
read_db $build/3_place.odb

# Turn the coefficient memory so that its pins face away from the centre band
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
        puts "Turned [$inst getName] to R0"
    }
}
write_db $build/bad_turned_macro.odb

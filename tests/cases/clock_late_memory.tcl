# Routed design with the clock of COEF delayed by four buffers

set build [expr {[info exists ::env(ANCD_BUILD)] ? $::env(ANCD_BUILD) : "build/flow"}]
read_db $build/6_final.odb
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]

# Put a chain of buffers between the memory's clock pin and its clock net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        continue
    }
    set clock [$inst findITerm A_CLK]
    set net [$clock getNet]
    set location [[$clock getBBox] xMin]
    $clock disconnect
    for {set stage 0} {$stage < 4} {incr stage} {
        set delay [odb::dbInst_create $block $buffer late_clock_$stage]
        $delay setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMax] + 4000}]
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block late_clock_net_$stage]
        [$delay findITerm X] connect $net
        [$delay findITerm VDD] connect [$block findNet VDD]
        [$delay findITerm VSS] connect [$block findNet VSS]
    }
    $clock connect $net
    puts "Delayed the clock of [$inst getName] by four buffers"
}
write_db $build/bad_late_memory_clock.odb

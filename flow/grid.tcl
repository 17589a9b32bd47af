# ancd power grid

source flow/common.tcl
load_stage $build/2_1_floorplan.odb

# Connect the supply pins of cells and memories
add_supply_connections
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 stripes, which are the block's supply
# pins. TopMetal2 is left to the chip, and there is no ring, so abutted
# instances meet only at their pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid: Metal5 straps across each memory join its upright Metal4
# supply pins to the TopMetal1 stripes
define_pdn_grid -name memories -macro -cells $srams -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_stage 2_2_grid

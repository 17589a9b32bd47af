# ancd layout picture of a routed database
#
# Draws the whole die with every layer shown and the instance names hidden, at 3.5 um a
# pixel, as the routed pictures in runs/ are drawn. ANCD_PICTURE_STAGE names the
# database in the build folder (6_final by default); the picture is written beside it.

set build [expr {[info exists ::env(ANCD_BUILD)] ? $::env(ANCD_BUILD) : "build/flow"}]
set stage [expr {[info exists ::env(ANCD_PICTURE_STAGE)] ? $::env(ANCD_PICTURE_STAGE) : "6_final"}]
if {![file exists $build/$stage.odb]} {
    error "no database $build/$stage.odb"
}
read_db $build/$stage.odb
save_image -resolution 3.5 -display_option {Misc/Instances/Names false} $build/$stage.png
if {![file exists $build/$stage.png]} {
    error "save_image wrote no $build/$stage.png"
}
puts "Wrote $build/$stage.png"

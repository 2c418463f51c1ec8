# ===========================================================================
# picture.tcl : layout picture of the top, for openroad
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# Display controls act only through save_image outside the GUI. The
# controls named are left out, such as the supply nets whose mesh hides
# the floorplan.
set display {}
if {[info exists ::env(PICTURE_HIDDEN)]} {
    foreach control $::env(PICTURE_HIDDEN) {
        lappend display -display_option [list $control false]
    }
}

# Microns a pixel
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$display $::env(PICTURE_PNG)

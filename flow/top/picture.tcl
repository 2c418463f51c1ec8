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

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true

# Microns a pixel
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)

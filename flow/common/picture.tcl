# ===========================================================================
# picture.tcl : layout picture of a DEF, for openroad
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
save_image -resolution 0.05 $::env(PICTURE_PNG)

# ===========================================================================
# views.tcl : trf_tile and SRAM views for the top
# ===========================================================================

read_lef $::env(SRAM_LEF)
read_lef $::env(TILE_LEF)

# The SRAM has a typical view only, which serves every corner. The tile has
# a view of its own for each corner.
if {[info exists ::env(FLOW_CORNERS)]} {
    foreach corner $::env(FLOW_CORNERS) {
        read_liberty -corner $corner $::env(SRAM_LIB)
        read_liberty -corner $corner [regsub {_ss\.lib$} $::env(TILE_LIB) "_$corner.lib"]
    }
} else {
    read_liberty $::env(SRAM_LIB)
    read_liberty $::env(TILE_LIB)
}

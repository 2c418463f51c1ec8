# ===========================================================================
# views.tcl : trf_tile and SRAM views for the top
# ===========================================================================

read_lef $::env(SRAM_LEF)
read_lef $::env(TILE_LEF)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(TILE_LIB)

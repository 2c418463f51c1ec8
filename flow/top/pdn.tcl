# ===========================================================================
# pdn.tcl : trf_top M8 and M9 mesh, tile and SRAM connections
# ===========================================================================

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Core mesh
# ---------------------------------------------------------------------------

# M9 pairs: the SRAM strip lies on the die's centre line.
set strip_center [expr {[[$block getDieArea] xCenter] / double($dbu)}]
set m9_first [expr {$strip_center - $m9_pair_gap / 2 - $m9_width / 2}]
set m9_offset [expr {$m9_first - floor($m9_first / $m9_pitch) * $m9_pitch}]
set m9_spacing [expr {$m9_pair_gap - $m9_width}]

# The rails reach M9 through via stacks. M8 stays off the cell rows: pdngen
# cannot stack a rail to M9 through an M8 strap of either net, and an M8
# strap runs along the rails, so it would cut off every rail beneath it
# (PDN-0179).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
    -spacing $m9_spacing -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch $stack_cut_pitch

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# Tile supply pins, as centre and half height in um from the tile's foot
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "trf_tile"} {
        set tile $inst
        break
    }
}
set tile_foot [[$tile getBBox] yMin]
set tile_pins {}
foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set box [$shape getBox]
            [$tile getTransform] apply $box
            set low [expr {[$box yMin] - $tile_foot}]
            set high [expr {[$box yMax] - $tile_foot}]
            lappend tile_pins [list [expr {($low + $high) / 2.0 / $dbu}] [expr {($high - $low) / 2.0 / $dbu}]]
        }
    }
}
set tile_pins [lsort -real -index 0 $tile_pins]

# M8 straps lie midway between the tiles' M6 pins. pdngen cannot stack an
# M6 pin to M9 through an M8 strap of either net, so a strap over a pin
# cuts that pin off the mesh.
set m8_offset [expr {([lindex $tile_pins 0 0] + [lindex $tile_pins 1 0]) / 2}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
foreach pin $tile_pins {
    lassign $pin center half
    set distance [expr {fmod(abs($center - $m8_offset), $m8_pitch / 2)}]
    set distance [expr {min($distance, $m8_pitch / 2 - $distance)}]
    if {$distance - $half - $m8_width / 2 < $m8_pin_clearance} {
        error "pdn: an M8 strap comes within $m8_pin_clearance um of the tile pin at $center um"
    }
}

define_pdn_grid -macro -cells trf_tile -name tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tile -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
    -spacing $m8_spacing
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch $tile_cut_pitch
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch $stack_cut_pitch

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The SRAMs' M4 pins are crossed by M5 straps of their own, which meet M8
# straps above them.
define_pdn_grid -macro -cells $sram_master -name sram -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
    -spacing $m8_spacing
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch

# The tile columns and the spine have no M8 strap in common. pdngen lengthens
# a few block straps across the halos to join them, and says so (PDN-0255).
pdngen

save_stage $::env(FLOW_OUT) trf_top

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

# ---------------------------------------------------------------------------
# Core mesh
# ---------------------------------------------------------------------------

# M9 straps run over the whole die and reach the cell rails through via
# stacks. M8 straps lie only over the tiles and SRAMs, because over the cell
# rows they would block the stacks of the rails beside them.
# The SRAM strip lies on the die's centre line.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_center [expr {[[[ord::get_db_block] getDieArea] xCenter] / double($dbu)}]
set m9_first [expr {$strip_center - $m9_pair_gap / 2 - $m9_width / 2}]
set m9_offset [expr {$m9_first - floor($m9_first / $m9_pitch) * $m9_pitch}]
set m9_spacing [expr {$m9_pair_gap - $m9_width}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
    -spacing $m9_spacing -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch {0.08 0.08}

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

# The tiles' supply pins are M6 straps under the mesh: stacks from M6 to M9,
# and M8 straps across them
define_pdn_grid -macro -cells trf_tile -name tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tile -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.08 0.08}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The SRAMs' M4 pins are crossed by M5 straps of their own, which meet
# M8 straps above them and so the M9 mesh.
define_pdn_grid -macro -cells $sram_master -name sram -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_stripe -grid sram -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

save_stage $::env(FLOW_OUT) trf_top

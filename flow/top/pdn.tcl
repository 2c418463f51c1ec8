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
# Tile supply pins
# ---------------------------------------------------------------------------

# Centre and half height in um of every tile's M6 supply pins. The tiles'
# M8 straps are a macro grid, placed from each tile's foot, so every foot
# must fall on the M8 pitch for the phase found below to hold over it.
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "trf_tile"} {
        continue
    }
    set foot [expr {[[$inst getBBox] yMin] / double($dbu)}]
    if {abs($foot - round($foot / $m8_pitch) * $m8_pitch) > 0.001} {
        error "pdn: [$inst getName] stands at $foot um, off the M8 pitch of $m8_pitch um"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set box [$shape getBox]
                [$inst getTransform] apply $box
                lappend tile_pins [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMax] - [$box yMin]) / 2.0 / $dbu}] [$inst getName]]
            }
        }
    }
}
if {[llength $tile_pins] == 0} {
    error "pdn: no tile supply pins found"
}

# ---------------------------------------------------------------------------
# M8 phase
# ---------------------------------------------------------------------------

# The M8 straps of both nets stand half a pitch apart over the whole die.
# pdngen cannot stack an M6 pin to M9 through an M8 strap of either net, so
# the phase is the one that keeps every strap furthest from every tile pin,
# searched on a 1 nm grid.
set m8_step [expr {$m8_pitch / 2}]
set pin_rows [lsort -unique [lmap pin $tile_pins { lrange $pin 0 1 }]]
proc m8_clearance {offset} {
    global pin_rows m8_step m8_width
    set worst 1e9
    foreach pin $pin_rows {
        lassign $pin center half
        set distance [expr {fmod($center - $offset + 1000 * $m8_step, $m8_step)}]
        set distance [expr {min($distance, $m8_step - $distance)}]
        set worst [expr {min($worst, $distance - $half - $m8_width / 2)}]
    }
    return $worst
}
set m8_offset 0.0
set best -1e9
for {set nm 0} {$nm < round($m8_step * 1000)} {incr nm} {
    set clearance [m8_clearance [expr {$nm / 1000.0}]]
    if {$clearance > $best} {
        set best $clearance
        set m8_offset [expr {$nm / 1000.0}]
    }
}
foreach pin $tile_pins {
    lassign $pin center half tile
    set distance [expr {fmod($center - $m8_offset + 1000 * $m8_step, $m8_step)}]
    set distance [expr {min($distance, $m8_step - $distance)}]
    if {$distance - $half - $m8_width / 2 < $m8_pin_clearance} {
        error "pdn: an M8 strap comes within $m8_pin_clearance um of the pin of $tile at $center um"
    }
}
puts [format "pdn: M8 offset %.3f um, at least %.3f um from %d tile pins" $m8_offset $best [llength $tile_pins]]

# ---------------------------------------------------------------------------
# Core mesh
# ---------------------------------------------------------------------------

# M9: a VDD strap on the die's centre line, where the strip lies
set die_center [expr {[[$block getDieArea] xCenter] / double($dbu)}]
set m9_offset [expr {$die_center - floor($die_center / $m9_pitch) * $m9_pitch}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m8_spacing [expr {$m8_step - $m8_width}]

# The rails reach M8 through M5 straps, and M8 reaches M9, so that no via
# stack passes an M8 strap (PDN-0179).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_max_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $stack_cut_pitch

# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

define_pdn_grid -macro -cells trf_tile -name tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tile -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
    -offset $m8_offset
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch $tile_cut_pitch \
    -max_columns $tile_stack_max_columns
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch $stack_cut_pitch

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

# The SRAMs' M4 pins are crossed by M5 straps of their own, which meet the
# M8 straps above them. The west column stands MY and the east column R0,
# and pdngen counts the offset from each macro's west edge and draws
# straps on to its east edge, so each orientation has its own grid: R0
# starts its straps the clearance east of its pin edge (west), and MY puts
# its last strap the clearance west of its pin edge (east). A half pitch
# wider than the clearance leaves no room for another strap beyond it.
set sram_half_pitch [expr {$sram_m5_pitch / 2}]
if {$sram_half_pitch <= $sram_m5_pin_clearance} {
    error "pdn: the SRAM straps' half pitch must exceed their clearance from the pin edge"
}
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_offset(R0) $sram_m5_pin_clearance
set sram_offset(MY) [expr {fmod($sram_width - $sram_m5_pin_clearance - $sram_m5_width, $sram_half_pitch)}]
set sram_orients {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend sram_orients [$inst getOrient]
    }
}
foreach orient [lsort -unique $sram_orients] {
    if {![info exists sram_offset($orient)]} {
        error "pdn: an SRAM stands $orient; only R0 and MY have a grid"
    }
    define_pdn_grid -macro -cells $sram_master -orient $orient -name sram_$orient \
        -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid sram_$orient -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch \
        -offset $sram_offset($orient)
    add_pdn_connect -grid sram_$orient -layers {M4 M5}
    add_pdn_connect -grid sram_$orient -layers {M5 M8} -cut_pitch $stack_cut_pitch \
        -max_rows $stack_max_rows
    puts [format "pdn: SRAM grid %s, M5 offset %.3f um, %.1f um from the pin edge" \
        $orient $sram_offset($orient) $sram_m5_pin_clearance]
}

pdngen

# ---------------------------------------------------------------------------
# M8 across the halos
# ---------------------------------------------------------------------------

# pdngen keeps the core grid off the tiles and their halos, and trims each
# grid's straps at its last via, so the tiles' M8 straps and the spine's
# stop short of each other on the same lines, and pdngen warns that the tile
# columns are cut off (PDN-0259). Each gap is bridged with M8 that overlaps
# both ends.
set m8 [[ord::get_db_tech] findLayer M8]
set bridges 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set lines {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            dict lappend lines [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    dict for {line spans} $lines {
        lassign $line y0 y1
        set overlap [expr {$y1 - $y0}]
        set spans [lsort -integer -index 0 $spans]
        set reach [lindex $spans 0 1]
        foreach span [lrange $spans 1 end] {
            lassign $span x0 x1
            if {$x0 > $reach} {
                odb::dbSBox_create $wire $m8 [expr {$reach - $overlap}] $y0 [expr {$x0 + $overlap}] $y1 STRIPE
                incr bridges
            }
            set reach [expr {max($reach, $x1)}]
        }
    }
}
puts "pdn: $bridges M8 gaps bridged"
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(FLOW_OUT) trf_top

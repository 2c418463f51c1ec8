# ===========================================================================
# platform.tcl : kit views, wire values and stage saving
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
# SS unless a stage names the libraries of another corner. A stage that
# lists FLOW_CORNERS (ss ff) times every corner named, as scenes of one
# session, so that hold repair sees the fast corner too.
if {[info exists ::env(FLOW_CORNERS)]} {
    define_corners {*}$::env(FLOW_CORNERS)
    foreach corner $::env(FLOW_CORNERS) {
        foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    set corner_libs $::env(FLOW_SS_LIBS)
    if {[info exists ::env(FLOW_CORNER_LIBS)]} {
        set corner_libs $::env(FLOW_CORNER_LIBS)
    }
    foreach lib $corner_libs {
        read_liberty $lib
    }
}

proc set_flow_wires {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Database for the next stage, DEF for sign-off and pictures
proc save_stage {out name} {
    file mkdir $out
    write_db  $out/$name.odb
    write_def $out/$name.def
}

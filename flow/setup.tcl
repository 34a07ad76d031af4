# Views and hooks shared by the layout stages

proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)]} {
        set script [file join $::env(FLOW_HOOKS) $name.tcl]
        if {[file exists $script]} {
            source $script
        }
    }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# Corners
# Stages up to placement time the slow corner alone. Those that set corners to {slow fast} before sourcing
# this file repair hold at both.
if {[info exists corners] && [llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}

# Layout constraints of the building stages
# Placement, clock tree and routing of the base also read the grant reserve where the flow names one. The ECO
# stage and the final reports read the layout constraints alone.
proc read_layout_constraints {} {
    read_sdc $::env(LAYOUT_SDC)
    if {[info exists ::env(GRANT_RESERVE)] && $::env(GRANT_RESERVE) ne ""} {
        read_sdc $::env(GRANT_RESERVE)
    }
    if {[info exists ::env(GRANT_ROOM)] && $::env(GRANT_ROOM) > 0} {
        source [file join [file dirname [info script]] grant_room.tcl]
    }
}

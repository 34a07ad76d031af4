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

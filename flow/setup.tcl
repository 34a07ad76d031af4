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
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

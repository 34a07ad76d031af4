# Slack of a metal-only edit before wiring, at one corner: the base on extracted wires, then the base and the
# edited netlist on wires estimated from placement

set corner $::env(ESTIMATE_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
source [file join [file dirname [info script]] metal_edits.tcl]
set start $::env(ECO_START)

read_db $start/6_final.odb
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $start/6_final.spef

# Clock pins and endpoints to watch, by name
proc figures {title} {
    puts "\n$title"
    foreach flop $::env(ESTIMATE_FLOPS) {
        set pin [get_pins -quiet [db_name $flop/CLK]]
        if {![llength $pin]} {
            puts [format "  clock %-52s (not in this netlist)" $flop]
            continue
        }
        puts [format "  clock %-52s late %7.1f early %7.1f" $flop [get_property $pin arrival_max_rise] \
                  [get_property $pin arrival_min_rise]]
    }
    foreach end $::env(ESTIMATE_ENDS) {
        set pin [get_pins -quiet [db_name $end]]
        if {![llength $pin]} {
            puts [format "  slack %-52s (not in this netlist)" $end]
            continue
        }
        puts [format "  slack %-52s setup %7.1f hold %7.1f" $end [get_property $pin slack_max] \
                  [get_property $pin slack_min]]
    }
}

proc paths {title} {
    foreach end $::env(ESTIMATE_ENDS) {
        set pin [get_pins -quiet [db_name $end]]
        if {![llength $pin]} continue
        puts "\n$title, setup to $end"
        report_checks -path_delay max -to $pin -fields {cap slew} -digits 1
        puts "\n$title, hold to $end"
        report_checks -path_delay min -to $pin -fields {cap slew} -digits 1
    }
}

figures "base, extracted wires"
paths "base, extracted wires"

# Without an edit list the script times the layout as it stands
if {$::env(ECO_EDITS) eq ""} {
    exit
}

estimate_parasitics -placement
figures "base, wires estimated from placement"

apply_metal_edits $::env(ECO_EDITS)
estimate_parasitics -placement
figures "edited, wires estimated from placement"
puts "\nedited, wires estimated from placement, slew, capacitance and fanout"
report_check_types -max_slew -max_capacitance -max_fanout -violators
paths "edited, wires estimated from placement"

# Placement of the wpe level at the slow corner

source [file join [file dirname [info script]] setup.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_floorplan.odb
source [file join [file dirname [info script]] parasitics.tcl]
read_sdc $::env(SDC_FILE)
run_hook constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Ports and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair
# Clocks are still ideal here, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
run_hook place_done

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# Vt share
set instances 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [format "SLVT %d of %d instances (%.1f %%)" $slvt $instances [expr {100.0 * $slvt / $instances}]]
puts $share
set channel [open $reports/place_vt.txt w]
puts $channel $share
close $channel

write_db $results/3_place.odb
write_def $results/3_place.def

# Placement repair of the wpe level at the slow corner

source [file join [file dirname [info script]] setup.tcl]
set results $::env(RESULTS_DIR)

read_db $results/3_1_scan.odb
source [file join [file dirname [info script]] parasitics.tcl]
read_layout_constraints
run_hook constraints
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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
source [file join [file dirname [info script]] report.tcl]
estimate_parasitics -placement
report_stage place slow

global_connect
write_db $results/3_place.odb
write_def $results/3_place.def

# Global routing of the wpe level, with repair on the routed estimates

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_cts.odb
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1
read_layout_constraints
run_hook constraints
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
source [file join [file dirname [info script]] report.tcl]

# Global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first $corners

# Repair on routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    {*}$::env(GRT_SETUP_TOOL_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_stage grt $corners

global_connect
write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def

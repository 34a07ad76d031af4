# Detailed routing of the wpe level

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_1_grt.odb
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1
read_layout_constraints
run_hook constraints
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

# Detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
run_hook route_done

# Fill
# Rows are filled only after the repair on routed wires, which needs free sites for its buffers. The final
# rule check runs with the fill in place.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Antennas
# The technology LEF of ASAP7 has no antenna rules, so this check finds nothing by construction.
set antenna_nets [check_antennas -report_file $reports/route_antenna.txt]

# Summary
set channel [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set summary "route: $violations router violations, $antenna_nets antenna nets"
puts $summary
set channel [open $reports/route_summary.txt w]
puts $channel $summary
close $channel

write_db $results/5_route.odb
write_def $results/5_route.def

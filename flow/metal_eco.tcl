# Metal-only revision of a routed layout: explicit connections of placed spares, and the touched nets routed again

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_edits.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start $::env(ECO_START)

read_db $start/6_final.odb
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
run_hook constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]

# Every instance with its cell and place, fill and taps included
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set before [snapshot]

# Edits
global_route -start_incremental
set touched [apply_metal_edits $::env(ECO_EDITS)]
puts "metal eco: [llength $touched] nets whose pins changed"

# Routing
# Each touched net loses its wires and is routed again, so that no old wire is left on a pin that changed net.
set rerouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        error "metal eco: net $name is missing or a supply net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Checks
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/eco_antenna.txt]
run_hook final_checks

# Instances are held to the start
set after [snapshot]
set changed 0
dict for {id state} $before {
    if {![dict exists $after $id] || [dict get $after $id] ne $state} {
        incr changed
        puts "metal eco: instance $id changed: $state"
    }
}
if {[dict size $after] != [dict size $before]} {
    incr changed [expr {abs([dict size $after] - [dict size $before])}]
}
if {$changed} {
    error "metal eco: $changed instances added, removed, resized or moved"
}

# Final views
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/6_final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
source [file join [file dirname [info script]] report.tcl]
report_stage final $corners
report_clock_skew -digits 1 > $reports/final_skew.txt

# Figures
proc file_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

set channel [open $reports/eco_figures.txt w]
puts $channel [format "%-34s %s" "instances changed" $changed]
puts $channel [format "%-34s %s" "nets rerouted" [llength $rerouted]]
puts $channel [format "%-34s %s" "router violations" [file_violations $reports/eco_drc.rpt]]
puts $channel [format "%-34s %s" "rule violations, final check" [file_violations $reports/final_drc.rpt]]
puts $channel [format "%-34s %s" "antenna nets" $antenna_nets]
foreach name [lsort $rerouted] {
    puts $channel "rerouted $name"
}
close $channel
puts [exec cat $reports/eco_figures.txt]

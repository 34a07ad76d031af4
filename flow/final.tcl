# Final views of the wpe level, and its timing on extracted wires

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_route.odb
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
run_hook constraints

# Checks
check_placement -verbose
run_hook final_checks

# Final views
# They are written before extraction, which would drop the router's patches from the database.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/6_final.v

# Timing on extracted wires
# Both corners read the one extraction, each on its own, so that hold at FF sees its own parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
source [file join [file dirname [info script]] report.tcl]
report_stage final $corners
report_clock_skew -digits 1 > $reports/final_skew.txt

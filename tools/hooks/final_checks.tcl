# Wiring and rule checks of the routed layout (laypnr)
set faults [check_wiring]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/final_drc.rpt
set channel [open $::env(REPORTS_DIR)/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set result "final: $faults wiring faults, $violations rule violations"
puts $result
set channel [open $::env(REPORTS_DIR)/final_checks.txt w]
puts $channel $result
close $channel
if {$faults || $violations} {
    error $result
}

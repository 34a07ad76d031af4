# Synthesis of the wpe level at the slow corner (gatesyn)

set top $env(DESIGN_NAME)
set reports $env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $env(NUM_CORES)

# Libraries
# LVT comes first, so it sets the units (ps, fF) and is the Vt that ties and port buffers take.
foreach lib $env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lef [concat $env(TECH_LEF) $env(SC_LEF)] {
    read_lef $lef
}
set_dont_use $env(DONT_USE_CELLS)

# Sources
# File lists name paths from the repository root, or else from the list's own folder.
set list_file $env(SYNTH_FILES)
set channel [open $list_file]
set lines [split [read $channel] "\n"]
close $channel
set sources {}
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {![file exists $line]} {
        set line [file join [file dirname $list_file] $line]
    }
    lappend sources $line
}
read_rtl -top $top {*}$sources

# Registers and hierarchy
# Registers keep their RTL names, also constant and equal ones, so the sign-off and equivalence checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists env(SYNTH_KEEP_UNITS)] && $env(SYNTH_KEEP_UNITS) ne ""} {
    set_keep_hierarchy {*}$env(SYNTH_KEEP_UNITS)
}

# Constraints
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)
# Grant terms and reserve, where the flow names them
# The terms are held by dont_touch, which gives each its own gates back to the registers.
foreach constraints {GRANT_TERMS GRANT_RESERVE} {
    if {[info exists env($constraints)] && $env($constraints) ne ""} {
        read_sdc $env($constraints)
    }
}

# The clock gates that the RTL places are kept, enabled or not.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Vt share
# SLVT twins count this much larger than LVT, which holds SLVT to where the slack needs it.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

synthesize -effort $env(SYNTH_EFFORT)

# Results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -group_path_count 5 -digits 1 > $reports/paths.txt
report_wns -digits 1 > $reports/wns.txt
report_tns -digits 1 > $reports/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_memories > $reports/memories.txt
write_register_record $reports/registers.tsv
write_netlist $env(SYNTH_NETLIST)

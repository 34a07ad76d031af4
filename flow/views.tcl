# Hand-off views of the wpe level from its final database

set results $::env(RESULTS_DIR)
set view $::env(VIEW_KIND)
set output $::env(VIEW_FILE)

# Corners
# A timing model is written with its own corner alone loaded. With both loaded, the fast model took the slow
# corner's minimum periods (673 ps for 460 ps on clk).
if {$view eq "liberty"} {
    set corners [list $::env(VIEW_CORNER)]
} else {
    set corners {slow fast}
}

# Kit views and layout
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $results/6_final.odb

# Abstract
# The writer obstructs every occupied layer over the whole outline. On M1 to M4 each rectangle is cut back
# around the keep-out, so that the top can place the die's monitor there. The layout holds nothing on those
# layers inside it.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $output

    set channel [open $::env(FLOORPLAN_PLAN)/plan.json]
    set found [regexp {"keepout":\s*\[([^\]]*)\]} [read $channel] -> box]
    close $channel
    if {!$found} {
        error "no keep-out in $::env(FLOORPLAN_PLAN)/plan.json"
    }
    lassign [regexp -all -inline {[0-9.]+} $box] keep_x0 keep_y0 keep_x1 keep_y1

    set channel [open $output]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set section ""
    set layer ""
    set edited {}
    foreach line $lines {
        regexp {^\s*(OBS|END)\M} $line -> section
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {$section eq "OBS" && $layer in {M1 M2 M3 M4}
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && $x0 < $keep_x1 && $keep_x0 < $x1 && $y0 < $keep_y1 && $keep_y0 < $y1} {
            set low [expr {max($y0, $keep_y0)}]
            set high [expr {min($y1, $keep_y1)}]
            set pieces [list [list $x0 $y0 $x1 $low] [list $x0 $high $x1 $y1] \
                [list $x0 $low [expr {min($x1, $keep_x0)}] $high] [list [expr {max($x0, $keep_x1)}] $low $x1 $high]]
            foreach piece $pieces {
                lassign $piece left bottom right top
                if {$right > $left && $top > $bottom} {
                    lappend edited "${indent}RECT  $piece ;"
                }
            }
            continue
        }
        lappend edited $line
    }
    set channel [open $output w]
    puts $channel [join $edited \n]
    close $channel
}

# Constraints and timing models on extracted wires
# The SDC is read after the SPEF, so that the port budgets count from the mean clock arrival on routed wires.
if {$view in {constraints liberty}} {
    foreach corner $corners {
        read_spef -corner $corner $results/6_final.spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
}
# With both corners loaded, the writer names the slow library in every set_driving_cell, which a session with
# the fast corner alone can't find. The name is dropped, so that each corner takes its own BUFx4.
if {$view eq "constraints"} {
    write_sdc $output
    set channel [open $output]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
}
if {$view eq "liberty"} {
    set corner [lindex $corners 0]
    write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$::env(VIEW_MODE)_$corner \
        -cell_name $::env(DESIGN_NAME) $output
}

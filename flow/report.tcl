# Stage reports: paths, limits, area, Vt share and a one-line summary

proc group_slacks {file} {
    set worst {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> group slack]} {
            lappend worst $slack
        }
    }
    close $channel
    if {![llength $worst]} {
        return "none"
    }
    tcl::mathfunc::min {*}$worst
}

proc report_stage {stage corners} {
    set reports $::env(REPORTS_DIR)
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
    report_worst_slack -max -digits 1 > $reports/${stage}_slack.txt
    report_tns -max -digits 1 >> $reports/${stage}_slack.txt
    report_worst_slack -min -digits 1 >> $reports/${stage}_slack.txt
    report_tns -min -digits 1 >> $reports/${stage}_slack.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_design_area > $reports/${stage}_area.txt

    set figures {}
    foreach corner $corners {
        foreach {side name} {max setup min hold} {
            set file $reports/${stage}_${name}_$corner.txt
            if {[llength $corners] > 1} {
                report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 > $file
            } else {
                report_checks -path_delay $side -format slack_only -digits 1 > $file
            }
            lappend figures "$name $corner [group_slacks $file]"
        }
    }

    # Taps and fill are left out of the counts.
    set instances 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr instances
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
    set channel [open $reports/${stage}_area.txt]
    regexp {([0-9.]+)% utilization} [read $channel] -> utilization
    close $channel

    set summary [format "%s: %s ps, %d instances, SLVT %.1f %%, utilisation %s %%" $stage \
        [join $figures ", "] $instances [expr {100.0 * $slvt / $instances}] $utilization]
    puts $summary
    set channel [open $reports/${stage}_summary.txt w]
    puts $channel $summary
    close $channel
}

# Grant reserve of a routed layout, by load group

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set results $::env(RESULTS_DIR)
set output $::env(RESERVE_REPORT)

read_db $results/6_final.odb
source [file join [file dirname [info script]] parasitics.tcl]
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Load groups
# Each group is the set of timing endpoints behind the grant that match its patterns. An endpoint behind the
# grant that no group takes is counted as other, so that none drops out of the figures unseen.
set groups {
    window_addresses {u_winbuf.g_l0*addr_q* u_winbuf.g_l1*addr_q* u_winbuf.g_l0*ce_q* u_winbuf.g_l1*ce_q*}
    ctu_addresses {u_winbuf.g_ctu*addr_q* u_winbuf.g_ctu*ce_q*}
    engine_state {g_engine*state_q* g_engine*next_valid_q* g_engine*tag_q* g_engine*live_q* g_engine*item_valid*
                  u_xbar.p4_valid* u_xbar.p4_ctu_valid*}
    clock_gate_enables {g_engine*u_icg/ENA}
}
set grants [get_nets {u_xbar.u_grant.grant[*]}]
if {[llength $grants] != 4} {
    error "found [llength $grants] grant nets, not 4"
}

proc group_of {pin_name} {
    foreach {group patterns} $::groups {
        foreach pattern $patterns {
            if {[string match $pattern $pin_name]} {
                return $group
            }
        }
    }
    return other
}

# Worst slack of every grant load, first under the clock alone, then with the reserve
proc load_slacks {side scene} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -through $::grants -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [get_property $path endpoint]]
        set group [group_of $pin]
        set slack [get_property $path slack]
        if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slack $pin]
        }
        dict set ::loads $group $pin 1
    }
    return $worst
}

set loads {}
set clock_setup [load_slacks max slow]
set clock_hold [load_slacks min fast]
read_sdc $::env(GRANT_RESERVE)
set reserve_setup [load_slacks max slow]

set channel [open $output w]
puts $channel [format "%-20s %6s %14s %14s %14s  %s" group loads "setup SS" "reserve SS" "hold FF" "worst reserve endpoint"]
foreach group [concat [dict keys $groups] other] {
    if {![dict exists $reserve_setup $group]} {
        if {$group ne "other"} {
            puts $channel [format "%-20s %6d  no path found" $group 0]
        }
        continue
    }
    puts $channel [format "%-20s %6d %14.1f %14.1f %14.1f  %s" $group [dict size [dict get $loads $group]] \
        [lindex [dict get $clock_setup $group] 0] [lindex [dict get $reserve_setup $group] 0] \
        [lindex [dict get $clock_hold $group] 0] [lindex [dict get $reserve_setup $group] 1]]
}
close $channel
puts "reserve report: $output"

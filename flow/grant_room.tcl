# Room around the grant logic

# B0's ECO places its new gates among the cells of the grant terms and the grant. Without free sites there,
# detailed placement shifts start cells aside to fit them, and each shift counts as a changed instance. The
# cells of these nets' fan-in cones, back to the registers, get free sites on either side.
set block [ord::get_db_block]
set frontier {}
foreach net [get_nets {u_xbar.u_grant.grant[*] u_xbar.u_grant.blocked[*] u_xbar.u_grant.clash[*]}] {
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver ne "NULL"} {
        lappend frontier [$driver getInst]
    }
}
set room {}
for {set level 0} {$level < $::env(GRANT_ROOM_LEVELS) && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
        set name [$inst getName]
        if {[dict exists $room $name] || [[$inst getMaster] isSequential] || [$inst isBlock]} continue
        dict set room $name $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                lappend next [$driver getInst]
            }
        }
    }
    set frontier $next
}
set_placement_padding -instances [get_cells [dict keys $room]] -left $::env(GRANT_ROOM) -right $::env(GRANT_ROOM)
puts "grant room: [dict size $room] cells, $::env(GRANT_ROOM) free sites on either side"

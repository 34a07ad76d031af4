# Explicit connections of a metal-only edit list, on the database in memory

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Returns the nets whose pins changed, by name: the nets that pins leave and the nets that they join.
proc apply_metal_edits {path} {
    set block [ord::get_db_block]
    set touched {}
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
        switch -- [lindex $words 0] {
            pin {
                if {[llength $words] != 4} {
                    error "edit list: bad line: $line"
                }
                lassign $words - inst_name pin_name net_name
                set inst [$block findInst [db_name $inst_name]]
                if {$inst eq "NULL"} {
                    error "edit list: no instance $inst_name"
                }
                # Spares are kept by dont_touch until an edit takes them
                if {[$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                }
                set iterm [$inst findITerm $pin_name]
                if {$iterm eq "NULL"} {
                    error "edit list: $inst_name has no pin $pin_name"
                }
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    if {[$old isSpecial]} {
                        error "edit list: $inst_name/$pin_name is on the supply net [$old getName]"
                    }
                    dict set touched [$old getName] 1
                    if {[$old isDoNotTouch]} {
                        $old setDoNotTouch 0
                    }
                    $iterm disconnect
                }
                set net [$block findNet [db_name $net_name]]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [db_name $net_name]]
                } elseif {[$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                }
                $iterm connect $net
                dict set touched [$net getName] 1
            }
            rename {
                if {[llength $words] != 3} {
                    error "edit list: bad line: $line"
                }
                lassign $words - old_name new_name
                set inst [$block findInst [db_name $old_name]]
                if {$inst eq "NULL"} {
                    error "edit list: no instance $old_name"
                }
                $inst rename [db_name $new_name]
            }
            default {
                error "edit list: unknown edit: $line"
            }
        }
    }
    return [dict keys $touched]
}

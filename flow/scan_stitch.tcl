# Scan chain stitching, shared by scan insertion and the clock tree stage

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Orders {x y object} items along horizontal bands, west to east and back in turn, so that neighbours in the
# list stand close together.
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        lassign $item x y object
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $object]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc make_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Register clock nets, traced from each clock port through the clock gates and any buffers
proc clock_domains {} {
    set block [ord::get_db_block]
    set domain_of {}
    foreach port {clk hclk} {
        set frontier [list [[$block findBTerm $port] getNet]]
        while {[llength $frontier]} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            if {[dict exists $domain_of $net]} continue
            dict set domain_of $net $port
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {[$iterm isInputSignal] && [regexp {^(ICG|BUF|HB)} $master]} {
                    lappend frontier [[[$iterm getInst] getFirstOutput] getNet]
                }
            }
        }
    }
    return $domain_of
}

proc is_first_stage {inst} {
    regexp {(^|\.)first_q\M} [plain_name $inst]
}

# Links one chain from scan_in[chain] through the flops in the order given, and drives scan_out[chain] from
# its last flop. The chain never ends on a synchroniser's first stage, whose output the crossing check would
# then see leave the block. Returns the number of links that got a buffer.
proc stitch_chain {chain members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [expr {round(0.27 * $dbu)}]
    set scan_mode [[$block findBTerm scan_mode] getNet]

    set last [expr {[llength $members] - 1}]
    while {[is_first_stage [lindex $members $last]]} {
        incr last -1
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # The chain starts behind the port's input buffer, where placement has given it one.
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] getFirstOutput] getNet]
        }
    }

    # A link longer than 10 um, across a macro or between bands, gets a buffer beside its source, so that the
    # long wire does not load a functional output.
    set source {}
    set long_links 0
    foreach flop $members {
        lassign [centre $flop] x y
        if {[llength $source] && abs($x - [lindex $source 0]) + abs($y - [lindex $source 1]) > 10 * $dbu} {
            set buffer [make_cell BUFx2_ASAP7_75t_L scan_${chain}_link_[$flop getId] {*}$source]
            [$buffer findITerm A] connect $net
            # The net must not share the buffer's name: a Verilog netlist can't hold both.
            set net [odb::dbNet_create $block scan_${chain}_wire_[$flop getId]]
            [$buffer findITerm Y] connect $net
            incr long_links
        }
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_${chain}_[$flop getId]]
            [$flop findITerm QN] connect $net
        }
        set source [list $x $y]
    }

    # The output stays at 0 in functional mode through an AND with scan_mode, and gets a buffer of its own at
    # the pin, which port buffering leaves out on a net that case analysis holds constant. Whatever drove the
    # port before (the RTL's tie, or an earlier stitch) is taken out first.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set output [$port getNet]
    set driver [$output getFirstOutput]
    if {$driver ne "NULL"} {
        set feed [[[$driver getInst] getFirstInput] getNet]
        odb::dbInst_destroy [$driver getInst]
        if {$feed ne "NULL" && [$feed getITermCount] == 1 && [$feed getBTermCount] == 0} {
            odb::dbInst_destroy [[$feed getFirstOutput] getInst]
            odb::dbNet_destroy $feed
        }
    }
    set gate [make_cell AND2x2_ASAP7_75t_L scan_out_and_$chain {*}[centre [lindex $members end]]]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $gated
    set pin [[lindex [$port getBPins] 0] getBBox]
    set buffer [make_cell BUFx2_ASAP7_75t_L scan_out_buf_$chain [$pin xMin] [expr {[$pin yMin] - 5 * $row}]]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output
    puts [format "scan: chain %2d, %4d flops, %s to %s" $chain [llength $members] \
        [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
    return $long_links
}

# Takes every scan input off its chain, with the link buffers and any buffer left driving nothing but scan
# inputs, so that the chains can be stitched again in a new order.
proc unstitch_chains {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            [$inst findITerm SI] disconnect
        }
    }
    set removed 0
    set swept 1
    while {$swept} {
        set swept 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0 || [$net isSpecial]} continue
            set input [[$inst getFirstInput] getNet]
            if {$input ne "NULL" && [$input getBTermCount] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set swept 1
        }
    }
    return $removed
}

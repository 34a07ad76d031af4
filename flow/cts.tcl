# Clock tree of the wpe level, with setup and hold repair at both corners

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set results $::env(RESULTS_DIR)

read_db $results/3_place.odb
source [file join [file dirname [info script]] parasitics.tcl]
read_layout_constraints
run_hook constraints
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]

# SRAM clocks off the tree
# The tree builder would put the 36 SRAMs on a tree of their own, clocked well before the registers that
# read and write them. Their clock pins are left out while it runs and hung on the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_pins [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# Clock tree
# Trunks route on M5 and up, and the tree is built with M5's wire values in place of the platform's average,
# so that its balance holds once routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_TOOL_ARGS)

# SRAM clocks on the register tree
# An SRAM clock pin loads 25 fF, as much as a whole cluster of registers, so each SRAM gets a buffer of its
# own beside the pin. It copies the leaf buffer that stands nearest the pin, and is fed from the net one stage
# above that leaf. The SRAM is then clocked about 25 ps ahead of the registers around it, which its read
# path and its 50 ps hold requirement need more than its writes need the time (they kept 19 ps before
# repair, and hold misses at SRAM pins fell from 540 to 200). Leaves behind a clock gate are passed over,
# because the SRAMs run on the free clock.
set leaves {}
set roots [lsort -unique [lmap item $macro_pins {lindex $item 1}]]
foreach root $roots {
    set frontier [list $root]
    while {[llength $frontier]} {
        set current [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set registers 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend frontier [[[$iterm getInst] getFirstOutput] getNet]
            } elseif {[string match SDF* [$master getName]]} {
                incr registers
            }
        }
        set driver [$current getFirstOutput]
        if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves [$driver getInst]
        }
    }
}
set index 0
foreach {pin net} [concat {*}$macro_pins] {
    lassign [$pin getAvgXY] -> x y
    set leaf [lindex [lsort -integer -index 0 [lmap buffer $leaves {
        lassign [$buffer getLocation] leaf_x leaf_y
        list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $buffer
    }]] 0 1]
    set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sram_clock [odb::dbNet_create $block sram_clock_$index]
    set feed [[$leaf findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_clock
    $pin connect $sram_clock
    incr index
}
puts "cts: [llength $macro_pins] SRAM clock pins hung beside [llength $leaves] register leaves"

# Port registers to the mean
# The port budgets count from the registers' mean clock arrival, and sign-off holds every port register
# within 30 ps of it. The tree builder does not know which registers those are, so a port register whose leaf
# comes more than 8 ps late is clocked from the net that feeds its leaf buffer, for up to three rounds, because
# some leaves hang below other leaves. Only a net that a tree buffer drives serves: hung straight on a clock
# gate's output, 160 statistics registers broke the 60 ps clock slew limit (run 07).
set ::clock_tree_built 1
read_layout_constraints
estimate_parasitics -placement
source [file join [file dirname [info script]] port_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

proc register_arrivals {} {
    set arrivals {}
    foreach clock {clk hclk} {
        set total 0.0
        set count 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(ICG|fakeram)} [get_property $cell ref_name]]} continue
            set time [get_property $pin arrival_max_rise]
            dict set arrivals [string map {\\ {}} [[sta::sta_to_db_inst $cell] getName]] $time
            set total [expr {$total + $time}]
            incr count
        }
        dict set arrivals mean_$clock [expr {$total / $count}]
    }
    return $arrivals
}

set links {west {cand_* res_*} clk south {pic_* win_*} clk north {ahb_*} hclk}
set arrivals [register_arrivals]
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
# Late port registers that share a leaf's feed net are hung together on a buffer of their own, a copy of the leaf
# buffer placed at their centre and fed from that net, so that they are clocked ahead of their old leaf without
# loading the trunk. In run 09 they were moved onto the feed net itself, and eight registers on one trunk net
# broke the 60 ps clock slew limit and came out up to 75 ps early. A register that the buffer leaves further
# from the mean than before goes back to its leaf, and each register moves once at most.
set moved 0
set settled {}
set port_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    set groups {}
    foreach {link patterns clock} $links {
        foreach name [port_registers $patterns] {
            set offset [expr {[dict get $arrivals $name] - [dict get $arrivals mean_$clock]}]
            if {$offset <= 8.0 || [dict exists $settled $name]} continue
            set clock_pin [[dict get $instances $name] findITerm CLK]
            set leaf [[$clock_pin getNet] getFirstOutput]
            if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
            set feed [[[$leaf getInst] findITerm A] getNet]
            set feeder [$feed getFirstOutput]
            if {$feeder eq "NULL" || ![string match BUF* [[[$feeder getInst] getMaster] getName]]} continue
            dict lappend groups [list $feed [[$leaf getInst] getMaster]] \
                [list $link $name $clock $offset [$clock_pin getNet]]
            dict set settled $name 1
        }
    }
    if {![dict size $groups]} break
    set moves {}
    dict for {key members} $groups {
        lassign $key feed master
        set pins [lmap member $members {[dict get $instances [lindex $member 1]] findITerm CLK}]
        lassign [mean [lmap pin $pins {centre [$pin getInst]}]] x y
        set buffer [odb::dbInst_create $block $master port_clock_buffer_$port_buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block port_clock_$port_buffers]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach pin $pins member $members {
            $pin disconnect
            $pin connect $net
            lappend moves $member
            puts [format "cts: %s port register %s, %+.1f ps from the mean, hung on %s from %s" \
                [lindex $member 0] [lindex $member 1] [lindex $member 3] [$buffer getName] [$feed getName]]
        }
        incr port_buffers
    }
    read_layout_constraints
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set undone 0
    foreach move $moves {
        lassign $move link name clock offset previous
        set now [expr {[dict get $arrivals $name] - [dict get $arrivals mean_$clock]}]
        if {abs($now) > abs($offset)} {
            set clock_pin [[dict get $instances $name] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $previous
            puts [format "cts: %s port register %s back on its leaf, %+.1f ps from the mean on the buffer" \
                $link $name $now]
            incr undone
        } else {
            incr moved
        }
    }
    if {$undone} {
        read_layout_constraints
        estimate_parasitics -placement
        set arrivals [register_arrivals]
    }
}
foreach {link patterns clock} $links {
    set worst 0.0
    foreach name [port_registers $patterns] {
        set offset [expr {[dict get $arrivals $name] - [dict get $arrivals mean_$clock]}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    puts [format "cts: %s port registers within %+.1f ps of the mean" $link $worst]
}
# A buffer whose registers all went back drives nothing, and the scan stitching below sweeps it away.
puts "cts: $moved port registers on buffers of their own ($port_buffers made)"
# Scan chains along the tree
# A shift link whose capture flop is clocked later than its launch flop needs hold buffers. In the placement
# order of run 08 two thirds of all hold buffers (9,935 of 14,771) sat on links between two leaves, and almost
# none on links inside one leaf. The chains are therefore stitched again now that the leaves are known. The
# leaves are taken along a serpentine of their centres, eight at a time, and the eight in the order of their
# clock arrival, latest first, so that a link between leaves goes from a later to an earlier clock. Only the
# link from one group of eight to the next can still need a buffer. The chains keep their lengths, and each
# starts wherever its first leaf lies, because reversing a chain would turn every link the wrong way.
set removed [unstitch_chains]
set domain_of [clock_domains]
set leaf_members {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend leaf_members [[$inst findITerm CLK] getNet] $inst
    }
}
set dbu [$block getDbUnitsPerMicron]
set leaf_band [expr {round(10.8 * $dbu)}]
set flop_band [expr {round(2.16 * $dbu)}]
set group_size 8
set orders {clk {} hclk {}}
foreach domain {clk hclk} {
    set items {}
    dict for {net members} $leaf_members {
        if {[dict get $domain_of $net] ne $domain} continue
        lappend items [list {*}[mean [lmap inst $members {centre $inst}]] $net]
    }
    set along [serpentine $items $leaf_band]
    set order {}
    for {set first 0} {$first < [llength $along]} {incr first $group_size} {
        set group [lmap net [lrange $along $first [expr {$first + $group_size - 1}]] {
            set members [dict get $leaf_members $net]
            set times [lmap inst $members {
                set name [plain_name $inst]
                expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [dict get $arrivals mean_$domain]}
            }]
            list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $members
        }]
        foreach leaf [lsort -real -decreasing -index 0 $group] {
            lappend order {*}[serpentine [lmap inst [lindex $leaf 1] {list {*}[centre $inst] $inst}] $flop_band]
        }
    }
    dict set orders $domain $order
    puts "cts: [llength $along] $domain leaves in groups of $group_size for the scan chains"
}
set core_order [dict get $orders clk]
set core_chains 15
set long_links 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_order] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_order] / $core_chains - 1}]
    incr long_links [stitch_chain $chain [lrange $core_order $first $last]]
}
incr long_links [stitch_chain $core_chains [dict get $orders hclk]]
puts "cts: chains stitched again along the leaves, $removed buffers taken out, $long_links links over 10 um buffered"

source [file join [file dirname [info script]] report.tcl]
report_stage cts_tree $corners
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/cts_skew.txt

# Timing repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_stage cts $corners
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/cts_skew.txt
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.txt

global_connect
write_db $results/4_cts.odb
write_def $results/4_cts.def
write_sdc $results/4_cts.sdc

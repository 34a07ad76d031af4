# Scan insertion and global placement of the wpe level

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
set results $::env(RESULTS_DIR)

read_db $results/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_mode [[$block findBTerm scan_mode] getNet]

# Scan flops
# SDFH is DFFHQN with a scan mux in front, at the same drive and Vt, so the swap keeps the function while
# scan_en is low. The two masters differ in pins, which swapMaster refuses, so each flop is made anew under its
# own name.
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend plain [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
}
foreach item $plain {
    lassign $item inst master
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
}
puts "scan: [llength $plain] flops made scan flops"

# Constraints
source [file join [file dirname [info script]] parasitics.tcl]
read_layout_constraints
run_hook constraints
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Clock domains
set domain_of [clock_domains]

# Spare islands
# Each island stands beside registers where an ECO is likely: the dispatch's threshold registers, each engine's
# drop compare, the registers that take the central grant, and a few units across the rest. Gates are tied low
# and kept by dont_touch. The flops take the free clock with their data input tied low and join the chains,
# and stay free of dont_touch, because the tree builder stops at a dont_touch sink. On the free clock their
# next state is the constant 0, which the equivalence check decides. Hung on clock-gate leaves they hold their
# state while the gate is closed, and the check left 27 of them undecided (run 08). The register file and the
# threshold islands get eight flops, one byte of a new register.
set anchors {
    threshold {^u_dispatch\..*threshold}
    grant     {^u_xbar\.p4_}
    results   {^u_dispatch\.u_result_fifo\.}
    window    {^u_winbuf\.wr_data}
    stats     {^u_stats\.}
    solver    {^u_solver\.}
    regs      {^u_regs\.}
}
set engines [lsort -unique [lmap inst [$block getInsts] {
    if {![regexp {^g_engine\[([0-9]+)\]\.u_engine\.cost_q} [plain_name $inst] -> engine]} continue
    set engine
}]]
foreach engine $engines {
    lappend anchors drop$engine "^g_engine\\\[$engine\\\]\\.u_engine\\.cost_q"
}

set free_clock [[$block findBTerm clk] getNet]
set spare_gates {INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1}
set spare_flops {regs 8 threshold 8}
set pitch [expr {round(1.35 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set spare_count 0
dict for {island pattern} $anchors {
    set members [lmap inst [$block getInsts] {
        if {![regexp $pattern [plain_name $inst]] || ![string match SDF* [[$inst getMaster] getName]]} continue
        set inst
    }]
    if {![llength $members]} {
        error "spares: no register matches $pattern"
    }
    set points [lmap inst $members {centre $inst}]
    lassign [mean $points] mean_x mean_y
    set anchor [lindex [lsort -integer -index 0 [lmap point $points {
        list [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}] {*}$point
    }]] 0]
    lassign $anchor -> x y

    set tie [make_cell TIELOx1_ASAP7_75t_L spare_${island}_tie $x $y]
    set low [odb::dbNet_create $block spare_${island}_low]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1
    set index 0
    foreach master $spare_gates {
        set gate [make_cell ${master}_ASAP7_75t_L spare_${island}_[string tolower $master]_$index \
            [expr {$x + ($index % 5) * $pitch}] [expr {$y + ($index / 5 + 1) * $row}]]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $gate setDoNotTouch 1
        incr index
    }
    set flops [expr {[dict exists $spare_flops $island] ? [dict get $spare_flops $island] : 4}]
    for {set number 0} {$number < $flops} {incr number} {
        set flop [make_cell SDFHx1_ASAP7_75t_L spare_${island}_flop_$number \
            [expr {$x + ($number % 4) * $pitch}] [expr {$y - ($number / 4 + 1) * $row}]]
        [$flop findITerm CLK] connect $free_clock
        [$flop findITerm D] connect $low
        [$flop findITerm SE] connect $scan_enable
    }
    $low setDoNotTouch 1
    incr spare_count [expr {[llength $spare_gates] + $flops + 1}]
    puts [format "spares: %-9s at (%.1f, %.1f) um, %d flops" $island \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $flops]
}
puts "spares: $spare_count cells in [dict size $anchors] islands"

# Scan chains
# Chains 0 to 14 share the clk flops along one serpentine, cut into equal runs, and chain 15 takes the hclk
# flops. Each chain starts at the end nearer its scan_in pin. The clock tree stage orders them again along
# the tree's leaves.
set band [expr {round(2.16 * $dbu)}]
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set domain [dict get $domain_of [[$inst findITerm CLK] getNet]]
        dict lappend flops $domain [list {*}[centre $inst] $inst]
    }
}
set core_order [serpentine [dict get $flops clk] $band]
set chains {}
set core_chains 15
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_order] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_order] / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine [dict get $flops hclk] $band]

set chain 0
set long_links 0
foreach members $chains {
    set pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lassign [centre [lindex $members 0]] x1 y1
    lassign [centre [lindex $members end]] x2 y2
    if {abs($x2 - [$pin xMin]) + abs($y2 - [$pin yMin]) < abs($x1 - [$pin xMin]) + abs($y1 - [$pin yMin])} {
        set members [lreverse $members]
    }
    incr long_links [stitch_chain $chain $members]
    incr chain
}
puts "scan: $long_links links over 10 um buffered"

# Scan enable tree
# Placement buffers scan_en for load alone, with buffers and pairs of inverters, and the spare flops came after
# it. That tree is taken out, which keeps every load's polarity because scan_en reaches nothing but SE pins.
# The loads are then taken in serpentine order, 24 to a leaf buffer, and the buffers again 12 to a buffer,
# until the port drives no more than 12.
set loads {}
set placement_buffers {}
set frontier [list $scan_enable]
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend frontier [[$inst getFirstOutput] getNet]
            lappend placement_buffers $inst
        } else {
            lappend loads $iterm
        }
    }
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_enable
}
foreach buffer $placement_buffers {
    set net [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
set level 0
while {[llength $loads] > 12} {
    set fanout [expr {$level ? 12 : 24}]
    set master [expr {$level ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set ordered [serpentine [lmap iterm $loads {list {*}[centre [$iterm getInst]] $iterm}] $band]
    set buffers {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
        lassign [mean [lmap iterm $group {centre [$iterm getInst]}]] x y
        set name scan_en_${level}_[llength $buffers]
        set buffer [make_cell $master ${name}_buf $x $y]
        set net [odb::dbNet_create $block $name]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_enable
        [$buffer findITerm Y] connect $net
        lappend buffers [$buffer findITerm A]
    }
    puts "scan: scan_en level $level, [llength $buffers] buffers of [llength $loads] loads"
    set loads $buffers
    incr level
}

# Reports
source [file join [file dirname [info script]] report.tcl]
estimate_parasitics -placement
report_stage scan slow

global_connect
write_db $results/3_1_scan.odb
write_def $results/3_1_scan.def

# Functional ECO on the routed database of the revision before

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set start $::env(ECO_START)

read_db $start/6_final.odb
source [file join [file dirname [info script]] parasitics.tcl]
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
run_hook constraints
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc cell_function {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    regexp {^(.+?)x(p?[0-9]+)(p[0-9]+)?[a-zA-Z]*$} $base -> base
    return $base
}

proc is_physical {inst} {
    expr {[lsearch -exact $::env(PHYSICAL_CELLS) [[$inst getMaster] getName]] >= 0}
}

# Where the ECO starts
# Every instance but taps and fill is recorded, so that what the ECO added, resized, moved or removed can be
# counted at the end against this.
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_physical $inst]} continue
        dict set state [$inst getId] [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
set before [snapshot]
remove_fillers
global_route -start_incremental

# Edit list
set edits {move {} cell {} register {} connect {} clock {} port {} rename {}}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    dict lappend edits [lindex $line 0] [lrange $line 1 end]
}
close $channel
puts [format "eco: %d new gates, %d new registers, %d nets whose loads move, %d inputs to reconnect, %d clock changes, %d ports" \
    [llength [dict get $edits cell]] [llength [dict get $edits register]] [llength [dict get $edits move]] \
    [llength [dict get $edits connect]] [llength [dict get $edits clock]] [llength [dict get $edits port]]]

set touched_nets {}
set created {}

# Nets are kept by name, since the sweep destroys some of them.
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched_nets [$net getName] 1
    }
}

# Nets named in the edit list are either in the start layout or new, with the ECO's prefix.
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match $::env(ECO_PREFIX)* $name]} {
            error "eco: net $name is not in the start layout"
        }
        set net [odb::dbNet_create $::block $name]
    }
    touch $net
    return $net
}

proc instance_named {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the start layout"
    }
    return $inst
}

proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

foreach item [dict get $edits rename] {
    lassign $item old new
    [instance_named $old] rename [db_name $new]
}

# Placement of the new cells
# A new cell goes where its nets pull it: the driver of each input net that the layout has, the inputs that
# the ECO reconnects to its output, and the other new cells, taken again and again until they settle. A new
# register follows its loads alone. Registers that an ECO adds are mostly settings, written seldom and read
# every cycle, so the long wire belongs on their data input: the margin register, placed with the register
# file, left its threshold adders 250 ps short.
set sinks {}
foreach item [dict get $edits connect] {
    lassign $item inst pin net
    dict lappend sinks $net [centre [instance_named $inst]]
}
# A buffer that takes over the loads of a start net is pulled by those loads.
foreach item [dict get $edits move] {
    lassign $item source target
    foreach iterm [[$block findNet $source] getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend sinks $target [centre [$iterm getInst]]
        }
    }
}
set objects {}
foreach item [dict get $edits cell] {
    lassign $item name master pins
    dict set objects $name [dict create kind cell master $master pins $pins]
}
foreach item [dict get $edits register] {
    lassign $item name master clock pins
    dict set objects $name [dict create kind register master $master pins $pins clock $clock]
}
set members {}
dict for {name object} $objects {
    dict for {pin net} [dict get $object pins] {
        dict lappend members $net $name
    }
}

proc settle {objects fixed} {
    set position {}
    if {![dict size $objects]} {
        return $position
    }
    set points {}
    dict for {name object} $objects {
        dict for {pin net} [dict get $object pins] {
            set layout_net [$::block findNet $net]
            if {$layout_net ne "NULL" && [llength [set point [driver_point $layout_net]]]} {
                lappend points $point
            }
        }
    }
    dict for {net list} $::sinks {
        lappend points {*}$list
    }
    set middle [mean $points]
    dict for {name object} $objects {
        dict set position $name [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : $middle}]
    }
    for {set round 0} {$round < 30} {incr round} {
        dict for {name object} $objects {
            if {[dict exists $fixed $name]} continue
            set pulls {}
            dict for {pin net} [dict get $object pins] {
                if {[dict get $object kind] eq "register" && $pin eq "D"} continue
                set layout_net [$::block findNet $net]
                if {$layout_net ne "NULL" && [llength [set point [driver_point $layout_net]]]} {
                    lappend pulls $point
                    continue
                }
                set others {}
                if {[dict exists $::sinks $net]} {
                    lappend others {*}[dict get $::sinks $net]
                }
                foreach other [dict get $::members $net] {
                    if {$other ne $name} {
                        lappend others [dict get $position $other]
                    }
                }
                if {[llength $others]} {
                    lappend pulls [mean $others]
                }
            }
            if {[llength $pulls]} {
                dict set position $name [mean $pulls]
            }
        }
    }
    return $position
}
set position [settle $objects {}]

# Spares
# A spare is free while it keeps its dont_touch and its inputs on its island's tie. Gates pair with new cells
# of the same function within 15 um, nearest pairs first, and flops with new registers of the core clock,
# since the spare flops hang on its leaves and chains. At 30 um an adder's carry went through spares of two
# engines' islands.
set reach [expr {15 * $dbu}]
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} $name -> island kind] || $kind eq "low"} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                set tied 0
            }
        }
    }
    if {!$tied || ($kind ne "flop" && ![$inst isDoNotTouch])} continue
    dict lappend free [cell_function [[$inst getMaster] getName]] $inst
}

proc clock_port {clock} {
    lassign $clock kind source
    if {$kind eq "port"} {
        return $source
    }
    set net [[instance_named $source] findITerm CLK]
    set net [$net getNet]
    while {[$net getBTermCount] == 0} {
        set net [[[[$net getFirstOutput] getInst] getFirstInput] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

set pairs {}
dict for {name object} $objects {
    set function [cell_function [dict get $object master]]
    if {[dict get $object kind] eq "register" && [clock_port [dict get $object clock]] ne "clk"} continue
    if {![dict exists $free $function]} continue
    lassign [dict get $position $name] x y
    foreach spare [dict get $free $function] {
        lassign [centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $reach} {
            lappend pairs [list $distance $name $spare]
        }
    }
}
set chosen {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name spare
    if {[dict exists $chosen $name] || [dict exists $taken $spare]} continue
    dict set chosen $name $spare
    dict set taken $spare $name
}
set fixed {}
dict for {name spare} $chosen {
    dict set fixed $name [centre $spare]
}
set position [settle $objects $fixed]
puts "eco: [dict size $chosen] of [dict size $objects] new cells taken from spares"

# Clock leaves
# A register joins the leaf of its clock (a clock gate's tree or the free clock's) whose flops lie nearest.
proc leaves_of {clock} {
    lassign $clock kind source
    if {$kind eq "port"} {
        set root [[$::block findBTerm $source] getNet]
    } else {
        set root [[[instance_named $source] findITerm GCLK] getNet]
    }
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        set flops {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend frontier [[[$iterm getInst] getFirstOutput] getNet]
            } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [centre [$iterm getInst]]
            }
        }
        if {[llength $flops]} {
            lappend leaves [list $net [mean $flops]]
        }
    }
    return $leaves
}

proc nearest_leaf {clock point} {
    lassign $point x y
    set best {}
    foreach leaf [leaves_of $clock] {
        lassign [lindex $leaf 1] leaf_x leaf_y
        lappend best [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] [lindex $leaf 0]]
    }
    if {![llength $best]} {
        error "eco: clock $clock has no register leaf"
    }
    lindex [lsort -integer -index 0 $best] 0 1
}

# A new register launches its logic from the leaf with the earliest clock within reach of its place, or else
# from the nearest leaf. The new registers of both ECOs are settings or state that feed long new logic
# (the margin's adders, the grant order), written from paths with time in hand: the margin register on the
# nearest leaf launched 42 ps after its threshold registers captured, and missed setup by 54 ps at SS.
set leaf_reach [expr {30 * $dbu}]

proc leaf_arrival {net} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        if {[string match */CLK [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
            return [get_property $pin arrival_max_rise]
        }
    }
    return {}
}

proc early_leaf {clock point} {
    if {![info exists ::leaf_timing]} {
        estimate_parasitics -placement
        set ::leaf_timing 1
    }
    lassign $point x y
    set best {}
    foreach leaf [leaves_of $clock] {
        lassign [lindex $leaf 1] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $::leaf_reach} continue
        set arrival [leaf_arrival [lindex $leaf 0]]
        if {$arrival ne ""} {
            lappend best [list $arrival [lindex $leaf 0]]
        }
    }
    if {![llength $best]} {
        return [nearest_leaf $clock $point]
    }
    lassign [lindex [lsort -real -index 0 $best] 0] arrival leaf
    puts "eco: leaf [$leaf getName] at [format %.1f $arrival] ps"
    return $leaf
}

proc join_clock {flop clock} {
    set pin [$flop findITerm CLK]
    touch [$pin getNet]
    $pin disconnect
    set leaf [nearest_leaf $clock [centre $flop]]
    $pin connect $leaf
    touch $leaf
}

# Scan
# A new flop that no spare serves is linked into a chain behind the flop of its own clock domain that stands
# nearest and drives the next scan input directly.
proc link_scan {flop} {
    lassign [centre $flop] x y
    set domain [clock_port_of [$flop findITerm CLK]]
    set best {}
    foreach inst [$::block getInsts] {
        if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [centre $inst] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance > 20 * $::dbu} continue
        lappend best [list $distance $inst]
    }
    foreach item [lsort -integer -index 0 $best] {
        set inst [lindex $item 1]
        if {[clock_port_of [$inst findITerm CLK]] ne $domain} continue
        set output [[$inst findITerm QN] getNet]
        set next [lmap iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            set iterm
        }]
        if {[llength $next] != 1} continue
        set next [lindex $next 0]
        [$flop findITerm SE] connect [[$inst findITerm SE] getNet]
        [$flop findITerm SI] connect $output
        $next disconnect
        $next connect [[$flop findITerm QN] getNet]
        touch $output
        touch [[$inst findITerm SE] getNet]
        return [$inst getName]
    }
    error "eco: no scan flop near [$flop getName] to link behind"
}

proc clock_port_of {iterm} {
    set net [$iterm getNet]
    while {[$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Edits
# Spares lose their dont_touch and their tie. A spare flop keeps its place in its chain, and its output net
# takes the new name.
set new_cells {}
set spares_used {}
set spare_ties {}
proc release_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
            dict set ::spare_ties [$net getName] $net
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
        }
    }
}

# Loads that move to patched logic go first, before any new cell connects to the nets they leave.
set old_nets {}
foreach item [dict get $edits move] {
    lassign $item source target
    set from [$block findNet $source]
    if {$from eq "NULL"} {
        error "eco: net $source is not in the start layout"
    }
    set to [net_named $target]
    touch $from
    lappend old_nets $source
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
}

foreach item [dict get $edits register] {
    lassign $item name master clock pins
    if {[dict exists $chosen $name]} {
        set flop [dict get $chosen $name]
        dict set spares_used [$flop getName] $name
        release_spare $flop
        $flop rename [db_name $name]
        set output [[$flop findITerm QN] getNet]
        $output rename [dict get $pins QN]
        touch $output
        if {[lindex $clock 0] ne "port"} {
            join_clock $flop $clock
        }
    } else {
        lassign [dict get $position $name] x y
        set flop [make_cell $master [db_name $name] $x $y]
        lappend new_cells $flop
        [$flop findITerm QN] connect [net_named [dict get $pins QN]]
        [$flop findITerm CLK] connect [early_leaf $clock [list $x $y]]
        touch [[$flop findITerm CLK] getNet]
        puts "eco: [$flop getName] linked into its chain behind [link_scan $flop]"
    }
    [$flop findITerm D] connect [net_named [dict get $pins D]]
}

foreach item [dict get $edits cell] {
    lassign $item name master pins
    if {[dict exists $chosen $name]} {
        set inst [dict get $chosen $name]
        dict set spares_used [$inst getName] $name
        release_spare $inst
    } else {
        lassign [dict get $position $name] x y
        set inst [make_cell $master $name $x $y]
        lappend new_cells $inst
    }
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
        }
        set target [net_named $net]
        if {[$iterm isOutputSignal] && [$target getFirstOutput] ne "NULL"} {
            error "eco: $net would get a second driver, [$inst getName]/$pin"
        }
        $iterm connect $target
    }
}
dict for {name net} $spare_ties {
    touch $net
}


foreach item [dict get $edits connect] {
    lassign $item name pin net
    set iterm [[instance_named $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        touch $old
    }
    $iterm disconnect
    $iterm connect [net_named $net]
}
foreach item [dict get $edits clock] {
    lassign $item name clock
    join_clock [instance_named $name] $clock
}
foreach item [dict get $edits port] {
    lassign $item port net
    set bterm [$block findBTerm $port]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
        lappend old_nets [[$iterm getNet] getName]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect [net_named $net]
    } else {
        lappend old_nets [[$bterm getNet] getName]
        touch [$bterm getNet]
        $bterm disconnect
        $bterm connect [net_named $net]
    }
}

# Sweep
# Logic that drives nothing any more goes, back to where its inputs still have loads. Spares, registers,
# clock gates, clock buffers, port buffers and macros stay.
proc loads {net} {
    set count [$net getBTermCount]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc sweepable {inst} {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [$master isBlock]
        || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal] && [loads $net]} {
            return 0
        }
        if {[$iterm isInputSignal] && [$net getBTermCount]} {
            return 0
        }
    }
    return 1
}

set removed 0
set frontier $old_nets
while {[llength $frontier]} {
    set net [$block findNet [lindex $frontier end]]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [loads $net] || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getNet] getName]
            touch [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
        dict unset touched_nets $output
        odb::dbNet_destroy [$block findNet $output]
    }
    lappend frontier {*}$inputs
    incr removed
}
puts "eco: $removed gates swept, [dict size $spares_used] spares used, [llength $new_cells] cells added"

# Legalisation
# Only the new cells may move: every other cell is locked around the placer and placed again after it.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Electrical repair
# Synthesis saw no wire, and a new register that feeds both contexts drove its adders through 30 fF at a
# 230 ps slew, which routed repair then judged out of reach. Slew and load are repaired on placement
# estimates before routing, and the buffers this adds are placed like the new cells.
estimate_parasitics -placement
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getId] 1
}
repair_design
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getId]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
check_placement -verbose

# Routing
# Every net whose pins changed loses its wires and is routed again from new guides.
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Repair on extracted wires
# The ECO's hooks stand in a folder of their own, which the flow's stages do not count among their inputs.
set before_repair [snapshot]
run_hook eco/repair
set after_repair [snapshot]
set repair_added 0
set repair_resized 0
dict for {id state} $after_repair {
    if {![dict exists $before_repair $id]} {
        incr repair_added
    } elseif {[lindex [dict get $before_repair $id] 1] ne [lindex $state 1]} {
        incr repair_resized
    }
}
puts "eco: repair added $repair_added cells and resized $repair_resized"

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/eco_antenna.txt]
run_hook final_checks

# Final views
# They are written before extraction, which would drop the router's patches from the database.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $results/6_final.v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
}
source [file join [file dirname [info script]] report.tcl]
report_stage final $corners
report_clock_skew -digits 1 > $reports/final_skew.txt

# ECO figures
set after [snapshot]
set counts {added 0 resized 0 moved 0 removed 0}
dict for {id state} $after {
    if {![dict exists $before $id]} {
        dict incr counts added
        continue
    }
    lassign [dict get $before $id] name master x y
    if {$master ne [lindex $state 1]} {
        dict incr counts resized
    }
    if {$x != [lindex $state 2] || $y != [lindex $state 3]} {
        dict incr counts moved
    }
}
dict for {id state} $before {
    if {![dict exists $after $id]} {
        dict incr counts removed
    }
}

proc file_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Overflow of the global routes, as the layout tool's log tells it; the hook reads it
run_hook eco/overflow

set channel [open $start/reports/final_summary.txt]
regexp {setup slow (\S+), hold slow (\S+), setup fast (\S+), hold fast (\S+) ps} [read $channel] -> \
    setup_slow hold_slow setup_fast hold_fast
close $channel
set table [list [format "%-34s %10s %10s" figure before after]]
foreach {label name value} [list "setup WNS, SS (ps)" setup_slow $setup_slow "hold WNS, SS (ps)" hold_slow $hold_slow \
                                 "setup WNS, FF (ps)" setup_fast $setup_fast "hold WNS, FF (ps)" hold_fast $hold_fast] {
    lassign [split $name _] side corner
    lappend table [format "%-34s %10s %10s" $label [string trimright $value ,] \
        [group_slacks $reports/final_${side}_$corner.txt]]
}
set changed [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts moved]}]
foreach {label value} [list "instances added" [dict get $counts added] "instances resized" [dict get $counts resized] \
                           "instances moved" [dict get $counts moved] "instances removed" [dict get $counts removed] \
                           "added, resized or moved" $changed "spares used" [dict size $spares_used] \
                           "cells added by repair" $repair_added "cells resized by repair" $repair_resized \
                           "nets rerouted" $rerouted "router violations" [file_violations $reports/eco_drc.rpt] \
                           "rule violations, final check" [file_violations $reports/final_drc.rpt] \
                           "global route overflow (tracks)" $::overflow_figure \
                           "antenna nets" $antenna_nets] {
    lappend table [format "%-34s %10s %16s" $label - $value]
}
set channel [open $reports/eco_figures.txt w]
puts $channel [join $table "\n"]
dict for {spare name} $spares_used {
    puts $channel "spare $spare: $name"
}
close $channel
puts [join $table "\n"]

set summary [format "eco: %d added, %d resized, %d moved, %d removed (%d spares used), %d nets rerouted, %d router violations" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    [dict size $spares_used] $rerouted [file_violations $reports/eco_drc.rpt]]
puts $summary
set channel [open $reports/eco_summary.txt w]
puts $channel $summary
close $channel
# The sign-off's goal judges the count; the stage only says so.
if {$changed > 300} {
    puts "eco: $changed instances added, resized or moved, over the 300 that an ECO may change"
}

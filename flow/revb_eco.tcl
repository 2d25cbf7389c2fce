# Allium-RXD revision B logic ECO on the routed base
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
source $repository/flow/scan_trace.tcl
set_thread_count $::env(REVB_THREADS)
read_db $::env(REVB_START)
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(REVB_PATCH)
puts "ECO: patch of [llength $patch_flops] flops, [llength $patch_gates] gates, [llength $patch_endpoints] endpoints"

# Report slack on placement estimates, for a comparison before and after the edits
proc report_slack {label} {
    estimate_parasitics -placement
    foreach corner {ss ff} {
        puts [format "ECO: %s, %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}
report_slack "base on placement estimates"

# Remove the fill
remove_fillers

# Record the base's cells, places and marks
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set base_nets [dict create]
foreach net [$block getNets] {
    dict set base_nets [$net getName] [$net isDoNotTouch]
}
puts "ECO: base holds [dict size $base_cells] cells without fill"

# Index registers, clock gates and macros by their register name
proc register_name {name} {
    return [regsub {\$_[A-Za-z0-9_]*_$} [string map {\\ {}} $name] {}]
}
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        dict set registers [register_name [$inst getName]] $inst
    }
}

# Name the patch's new cells and nets
set touched [dict create]
set serial 0
proc new_net {} {
    global block serial
    return [odb::dbNet_create $block "revb_eco_net_[incr serial]"]
}
proc new_cell {master_name} {
    global block db serial
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    return [odb::dbInst_create $block $master "revb_eco_cell_[incr serial]"]
}
proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Add the new registers as scan flops
# Each takes the SDFH twin of its drive, like the base's flops, and its revision B name.
set patch_nets [dict create]
set new_flops {}
foreach entry $patch_flops {
    lassign $entry name master source outputs
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> drive]} { error "ECO: $name maps to $master, which has no scan twin" }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] [db_name $name]]
    dict set registers [register_name $name] $flop
    lappend new_flops [list $flop $source]
    foreach {pin id} $outputs {
        set net [new_net]
        dict set patch_nets $id $net
        attach $flop $pin $net
    }
}

# Find the nets behind the patch's leaves
foreach entry $patch_leaves {
    lassign $entry id kind name pin
    switch $kind {
        instance {
            if {![dict exists $registers $name]} { error "ECO: leaf register $name is not in the database" }
            set net [[[dict get $registers $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "ECO: $name/$pin is not connected" }
        }
        port {
            # Take an input port after its port buffer
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} { set net [[$buffer findITerm Y] getNet] }
            }
        }
        constant {
            set tie [new_cell [expr {$name eq "H" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
            set net [new_net]
            attach $tie $name $net
        }
        default { error "ECO: leaf $id of unknown kind $kind" }
    }
    dict set patch_nets $id $net
}

# Tap existing nets of the same function, nearest to the changed registers
set sum_x 0.0
set sum_y 0.0
set count 0
foreach entry $patch_endpoints {
    lassign $entry name pin id
    if {[dict exists $registers $name]} {
        set inst [dict get $registers $name]
        if {[$inst getPlacementStatus] ne "NONE"} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
set inverters 0
foreach entry $patch_taps {
    lassign $entry id inverted choices
    set best ""
    foreach choice $choices {
        lassign $choice name pin
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { set inst [$block findInst $name] }
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [[$inst findITerm $pin] getNet]]
        }
    }
    if {$best eq ""} { error "ECO: no driver of tapped net $id is in the database" }
    set net [lindex $best 1]
    if {$inverted} {
        set inverter [new_cell INVx1_ASAP7_75t_L]
        attach $inverter A $net
        set net [new_net]
        attach $inverter Y $net
        incr inverters
    }
    dict set patch_nets $id $net
}

# Add the gates of the new cones
foreach entry $patch_gates {
    lassign $entry master connections
    set gate [new_cell $master]
    foreach {pin id} $connections {
        if {![dict exists $patch_nets $id]} { dict set patch_nets $id [new_net] }
        attach $gate $pin [dict get $patch_nets $id]
    }
}
puts "ECO: [llength $patch_gates] gates and $inverters tap inverters added"

# Move each changed register input onto its new cone
set released {}
foreach entry $patch_endpoints {
    lassign $entry name pin id
    if {![dict exists $registers $name]} { error "ECO: endpoint register $name is not in the database" }
    set iterm [[dict get $registers $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        lappend released [$old getName]
    }
    if {![dict exists $patch_nets $id]} { error "ECO: endpoint $name/$pin has no driver in the patch" }
    attach [dict get $registers $name] $pin [dict get $patch_nets $id]
}

# Sweep the gates that drive nothing now
# Registers, macros, clock gates and tree cells are kept even when unloaded.
set removed {}
set work $released
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend work [$input getName]
            dict set touched [$input getName] 1
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] gates swept"

# Place each new cell at the mean of the cells that it connects to, a few rounds over
# Nets with many pins (resets, enables) would pull every cell to one place, so they are left out.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} { lappend new_cells $inst }
}
set position [dict create]
foreach inst $new_cells {
    dict set position [$inst getName] [list $centre_x $centre_y]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 24} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize only the new cells, and later the base cells that repair resized
set resized_cells [dict create]
proc legalize {} {
    global block base_cells resized_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $base_cells $name] && ![dict exists $resized_cells $name] && [$inst getPlacementStatus] ne "NONE"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} {
            $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 1]
        }
    }
}
legalize
set far 0.0
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set far [expr {max($far, (abs($placed_x - $x) + abs($placed_y - $y)) / $dbu)}]
}
puts [format "ECO: %d new cells legalized, at most %.1f um from their targets" [llength $new_cells] $far]

# Hang each new flop on the nearest leaf of its own clock that has room
# A leaf takes at most the tree's leaf fanout of sinks, so that its slew and skew stay as built.
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return "[register_name [$inst getName]]/[[$driver getMTerm] getName]" }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [list $net [clock_root $net]]
    }
}
foreach entry $new_flops {
    lassign $entry flop source
    lassign [$flop getLocation] x y
    set ranked {}
    dict for {name leaf} $leaves {
        lassign $leaf net root
        if {$root ne $source} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        lassign [$driver getLocation] driver_x driver_y
        set sinks [expr {[llength [$net getITerms]] - 1}]
        lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $sinks $net]
    }
    set chosen ""
    foreach candidate [lsort -real -index 0 $ranked] {
        if {[lindex $candidate 1] < $clock_leaf_fanout} {
            set chosen $candidate
            break
        }
    }
    if {$chosen eq ""} { error "ECO: no clock leaf of $source with room for [$flop getName]" }
    attach $flop CLK [lindex $chosen 2]
    puts [format "ECO: %s hangs on %s (%d sinks before, driver %.1f um away)" [$flop getName] \
        [[lindex $chosen 2] getName] [lindex $chosen 1] [expr {[lindex $chosen 0] / double($dbu)}]]
}

# Trace the scan chains from their ports
# A scan link runs from a flop's QN through buffers and hold cells to the next flop's SI.
proc scan_successors {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $current] }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $current]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                }
            }
        }
        set frontier $next
    }
    return $found
}
set chain_of [dict create]
set successor [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    while {1} {
        set found [scan_successors $net]
        if {[llength $found] != 1} { error "ECO: chain $chain branches or breaks after [llength $found] links at [$net getName]" }
        lassign [lindex $found 0] kind object
        if {$previous ne ""} { dict set successor [$previous getName] [lindex $found 0] }
        if {$kind eq "port"} break
        dict set chain_of [$object getName] $chain
        incr length
        set previous $object
        set net [[$object findITerm QN] getNet]
    }
    dict set lengths $chain $length
}
puts "ECO: chains hold [join [dict values $lengths] {, }] flops"

# Stitch each new flop in after a nearby core flop, best one of the same leaf
# Clock gates pass the clock in shift, so a neighbour behind a gate serves as well. A chain may grow to one flop over the base's longest chain, which keeps the chains balanced. A synchronizer's
# first stage keeps its second stage as its successor.
set longest 0
dict for {chain length} $lengths {
    if {$chain != $timer_chain} { set longest [expr {max($longest, $length)}] }
}
foreach entry $new_flops {
    lassign $entry flop source
    lassign [$flop getLocation] x y
    set leaf [[$flop findITerm CLK] getNet]
    set ranked {}
    dict for {name chain} $chain_of {
        set inst [$block findInst $name]
        if {$inst eq $flop || $chain == $timer_chain} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} continue
        lassign [$inst getLocation] neighbour_x neighbour_y
        set distance [expr {abs($neighbour_x - $x) + abs($neighbour_y - $y)}]
        if {$clock_net ne $leaf} { set distance [expr {$distance + 20 * $dbu}] }
        lappend ranked [list $distance $inst]
    }
    set chosen ""
    set refused [dict create end 0 full 0 synchronizer 0]
    foreach candidate [lsort -real -index 0 $ranked] {
        set inst [lindex $candidate 1]
        set chain [dict get $chain_of [$inst getName]]
        lassign [dict get $successor [$inst getName]] kind next link
        if {$kind ne "flop"} { dict incr refused end; continue }
        if {[dict get $lengths $chain] > $longest} { dict incr refused full; continue }
        set foreign 0
        foreach source_flop [source_flops [[$inst findITerm D] getNet]] {
            set clock_pin [$source_flop findITerm CLK]
            if {$clock_pin eq "NULL"} { set clock_pin [$source_flop findITerm clk] }
            if {[clock_source [$clock_pin getNet]] ne "clk"} { set foreign 1 }
        }
        if {$foreign} { dict incr refused synchronizer; continue }
        set chosen $inst
        break
    }
    if {$chosen eq ""} { error "ECO: no chain neighbour for [$flop getName] among [llength $ranked] core flops, refused $refused" }

    # Take the link into the successor, and drive the successor from the new flop
    set chain [dict get $chain_of [$chosen getName]]
    lassign [dict get $successor [$chosen getName]] kind next link
    set scan_in [$next findITerm SI]
    $scan_in disconnect
    dict set touched [$link getName] 1
    attach $flop SI $link
    attach $next SI [[$flop findITerm QN] getNet]
    attach $flop SE [[$chosen findITerm SE] getNet]
    dict set successor [$chosen getName] [list flop $flop $link]
    dict set successor [$flop getName] [list flop $next [[$flop findITerm QN] getNet]]
    dict set chain_of [$flop getName] $chain
    dict incr lengths $chain
    puts "ECO: [$flop getName] joins chain $chain between [$chosen getName] and [$next getName]"
}
puts "ECO: chains hold [join [dict values $lengths] {, }] flops"

# Repair the new logic only
# The base's nets are held but those with changed pins, and so are its cells but those on changed or new
# nets, which the resizer must reach to buffer those nets. Flops are kept at their size, so that the clock tree's sinks stay as built.
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[dict exists $base_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        continue
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $base_cells [[$iterm getInst] getName]]} { [$iterm getInst] setDoNotTouch 0 }
    }
}
set base_masters [dict create]
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use {SDFH*}
report_slack "after the edits, before repair"
# Slew, capacitance and setup keep margins, since the new nets are timed on the placement estimate and route
# longer: on the base of route-rb10, repaired to the limits, the routed layout read slew up to 352.3 ps against
# 320 ps (19 pins behind the new flops) and setup -12.4 ps (5 endpoints).
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 70

# Size and buffer for setup, then repair hold
# Pin swaps and buffer removal would reconnect held nets, which the database refuses, so setup repair takes
# only sizing and buffering. The base's own misses stay as they are, since its cells are held.
repair_timing -setup -sequence sizeup,buffer -setup_margin 20 -repair_tns 100 -max_utilization 70 -skip_last_gasp
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 70} message]} {
    puts "ECO: hold repair stopped: $message"
}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} { $inst setDoNotTouch [lindex [dict get $base_cells [$inst getName]] 2] }
}
foreach net [$block getNets] {
    if {[dict exists $base_nets [$net getName]]} { $net setDoNotTouch [dict get $base_nets [$net getName]] }
}

# Reroute every net of a base cell that repair resized
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
        dict set resized_cells $name 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
}
puts "ECO: repair resized $resized base cells"
legalize
check_placement
report_slack "after repair"
report_checks -path_delay max -corner ss -through [get_pins -of_objects [get_cells revb_eco_*]] \
    -format full_clock_expanded -digits 1 > $reports/revb_eco_setup_ss.rpt
report_checks -path_delay min -corner ff -through [get_pins -of_objects [get_cells revb_eco_*]] \
    -format full_clock_expanded -digits 1 > $reports/revb_eco_hold_ff.rpt

# Count added, removed and moved cells
set added 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
        continue
    }
    incr kept
    if {[$inst getLocation] ne [lindex [dict get $base_cells $name] 0]} {
        incr moved
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
        }
    }
}
set gone [expr {[dict size $base_cells] - $kept}]
set summary [open $reports/revb_eco_summary.txt w]
puts $summary "cells added $added"
puts $summary "cells removed $gone"
puts $summary "cells moved $moved"
puts $summary [format "moved percent %.3f" [expr {100.0 * $moved / [dict size $base_cells]}]]
close $summary
puts [exec cat $reports/revb_eco_summary.txt]

# Clear the wires and guides of the nets whose pins changed
set rerouted {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net clearGuides
    lappend rerouted $net
}
puts "ECO: [llength $rerouted] nets to reroute"

# Route them globally among the kept routes
# The cleared nets take new guides from a global route of the whole design, and every other net keeps its wires
# and guides (flow/route_retry.tcl). The layer adjustments are the global-route stage's.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.15
source $repository/flow/route_retry.tcl
global_route_among_routed $reports/revb_eco_congestion.rpt
if {[catch {estimate_parasitics -global_routing} message]} {
    puts "ECO: no estimate on the global route: $message"
} else {
    foreach corner {ss ff} {
        puts [format "ECO: after global route, %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
}

# Check that every rerouted net has guides
# Every other net keeps its wires and the guides of the base's route. The detailed router keeps a net that has
# wires in its first passes and tears it up only around a violation, as in the base's route ECO.
set unguided 0
foreach net $rerouted {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { incr unguided }
}
if {$unguided} { error "ECO: the global route gives no guides for $unguided of [llength $rerouted] rerouted nets" }
puts "ECO: guides for all [llength $rerouted] rerouted nets"
set handle [open $reports/revb_eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
write_db $build/eco.odb

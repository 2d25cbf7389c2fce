# Allium-RXD clock tree
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
read_db $build/place.odb
prepare_timing
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports
set cells_placed [llength [$block getInsts]]

# Estimate clock wires on the tree's layers
# The platform's clock estimate of 51 ohm/um is for the lower layers, and M5 has 19.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Detach the macro clock pins
# The tree builder gives macros a tree of their own and clocks them well ahead of their registers,
# so their pins are left out here and join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "Clock tree: macro [$inst getName] has no connected clock pin"
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "Clock tree: [llength $macro_clocks] macro clock pins detached"

# Build the tree
# Long clock wires are repaired with any buffer, so the other flavours are barred until the tree stands.
set_dont_use $clock_barred_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -apply_ndr none
unset_dont_use $clock_barred_buffers
set tree_buffers [expr {[llength [$block getInsts]] - $cells_placed}]
detailed_placement -max_displacement {100 100}

# Tell whether a net hangs from the clock root through buffers alone
proc ungated_net {net root} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq $root} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Time the tree without the macros
source $repository/flow/scan_trace.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root [lindex $macro_clocks 0 1]
set root_port [[lindex [$root getBTerms] 0] getName]
set total 0.0
set count 0
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[clock_source [$iterm getNet]] ne $root_port} continue
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
    lappend registers [list $iterm $arrival]
}
set target [expr {$total / $count}]
puts [format "Clock tree: mean arrival %.1f ps over %d registers" $target $count]

# Find the ungated tree buffers and the arrival at their inputs
set taps {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || ![ungated_net [$input getNet] $root]} continue
    lassign [$inst getLocation] x y
    lappend taps [list [$input getNet] $x $y [get_property [sta::find_pin [$inst getName]/A] arrival_max_rise]]
}
if {![llength $taps]} {
    error "Clock tree: no ungated tree buffer found"
}
puts "Clock tree: [llength $taps] ungated tree buffers"

# Choose the tree net for a hung sink group
# The net is the input of an ungated tree buffer within reach whose predicted arrival at the group
# comes nearest the registers' mean: the tap's own arrival, the group's delay through its buffer, and
# the wire from the tap, counted at a fixed rate per micron. A net already serving its share of groups
# is taken only where nothing else is in reach, so that no tree net is slowed by many of them.
set tap_use [dict create]
proc choose_tap {x y intrinsic current} {
    global taps tap_use clock_macro_reach clock_rehang_per_tap clock_hang_wire target dbu
    set chosen {}
    set best 1e18
    foreach tap $taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
        if {$distance > $clock_macro_reach} continue
        set use [expr {[dict exists $tap_use $net] ? [dict get $tap_use $net] : 0}]
        if {$net eq $current} { set use 0 }
        set over [expr {max(0, $use - $clock_rehang_per_tap + 1)}]
        set predicted [expr {$arrival + $intrinsic + $clock_hang_wire * $distance}]
        set miss [expr {abs($predicted - $target) + 1000.0 * $over}]
        if {$miss < $best} {
            set best $miss
            set chosen [list $net $arrival $distance]
        }
    }
    return $chosen
}

# Gather the sink groups to hang
# Each macro is a group of its own. Ungated registers far from the mean, such as those in the macro
# channels, where no tree buffer stands near, are gathered into groups by location.
set groups {}
foreach entry $macro_clocks {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [[$iterm getInst] getBBox]
    set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    lappend groups [list [list $iterm] [expr {$pin_x + $side * 2 * $dbu}] $pin_y]
}
set outliers [dict create]
set bin [expr {$clock_rehang_bin * $dbu}]
foreach entry $registers {
    lassign $entry iterm arrival
    if {abs($arrival - $target) <= $clock_rehang_window} continue
    if {![ungated_net [$iterm getNet] $root]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend outliers "[expr {$x / $bin}],[expr {$y / $bin}]" $iterm
}
dict for {key iterms} $outliers {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
    }
    lappend groups [list $iterms [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
puts "Clock tree: [llength $macro_clocks] macros and [dict size $outliers] register groups to hang"

# Hang each group through a buffer of its own
# The first choice allows a typical delay through the buffer; the rounds below correct it. The pins
# are joined to the tree outside the timer, so the parasitics are estimated afresh before the buffers go in.
set joined {}
foreach group $groups {
    lassign $group iterms x y
    set chosen [choose_tap $x $y $clock_hang_guess ""]
    if {![llength $chosen]} {
        error "Clock tree: no ungated tree buffer within $clock_macro_reach um of [[[lindex $iterms 0] getInst] getName]"
    }
    lassign $chosen net reference distance
    dict incr tap_use $net
    set pins {}
    foreach iterm $iterms {
        $iterm connect $net
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    lappend joined [list $pins $x $y [list $reference $distance]]
}
estimate_parasitics -placement
set hung {}
set index 0
foreach group $joined {
    lassign $group pins x y reference
    insert_buffer -buffer_cell $clock_macro_buffer -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_hang_buffer_$index -net_name clock_hang_$index
    # The command may append a number to the names given, so the buffer is found as the pins' driver.
    set buffer [[[lindex [sta::sta_to_db_pin [lindex $pins 0]] 0] getNet] getFirstOutput]
    lappend hung [list [$buffer getInst] $pins $x $y $reference]
    incr index
}

# Correct each group's tree net over timed rounds
# A group's own delay is what its arrival shows beyond the tree net's and the wire's share. The groups
# load the tree nets that they join, so a move can disturb others; each group keeps the net on which it
# came nearest the mean, and goes back to it after the last round.
set best [dict create]
for {set round 1} {$round <= $clock_rehang_rounds + 1} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set worst 0.0
    set corrected {}
    set index 0
    foreach entry $hung {
        lassign $entry buffer pins x y reference
        lassign $reference tap_arrival distance
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
        set arrival [expr {$sum / [llength $pins]}]
        set miss [expr {abs($arrival - $target)}]
        set worst [expr {max($worst, $miss)}]
        set input [$buffer findITerm A]
        set current [$input getNet]
        if {![dict exists $best $index] || $miss < [lindex [dict get $best $index] 0]} {
            dict set best $index [list $miss $current $reference]
        }
        if {$round > $clock_rehang_rounds} {
            # Last pass: go back to the best net seen
            lassign [dict get $best $index] best_miss net reference
            if {$net ne $current} {
                $input disconnect
                $input connect $net
                incr moved
            }
        } else {
            set intrinsic [expr {$arrival - $tap_arrival - $clock_hang_wire * $distance}]
            lassign [choose_tap $x $y $intrinsic $current] net new_arrival new_distance
            if {$net ne "" && $net ne $current && $miss > $clock_rehang_window / 2} {
                dict incr tap_use $current -1
                dict incr tap_use $net
                $input disconnect
                $input connect $net
                set reference [list $new_arrival $new_distance]
                incr moved
            }
        }
        lappend corrected [list $buffer $pins $x $y $reference]
        incr index
    }
    set hung $corrected
    puts [format "Clock tree: round %d, worst group %.1f ps from the mean, %d groups moved" $round $worst $moved]
    if {!$moved} break
}
set worst 0.0
set index 0
foreach entry $hung {
    set worst [expr {max($worst, [lindex [dict get $best $index] 0])}]
    incr index
}
puts [format "Clock tree: each group back on its best net, worst %.1f ps from the mean before the tree settles" $worst]
detailed_placement -max_displacement {100 100}

# Time the built tree with the port budgets counted from it
set ::clock_tree_built 1
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -scenes ss > $reports/cts_skew.rpt
report_clock_skew -scenes ff >> $reports/cts_skew.rpt
report_clock_latency -scenes ss > $reports/cts_latency.rpt
report_clock_latency -scenes ff >> $reports/cts_latency.rpt
set cells_tree [llength [$block getInsts]]

# Hold the tree buffers during repair
# Timing repair otherwise swaps clock buffers to SLVT, and the tree is built from LVT.
set tree_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {[sta::is_clock [sta::find_pin [$inst getName]/Y]]} {
        lappend tree_cells $inst
        $inst setDoNotTouch 1
    }
}

# Repair setup at the slow corner
repair_timing -setup -repair_tns 100 -max_utilization 70
set cells_setup [llength [$block getInsts]]

# Repair hold at the fast corner
# The delay cells are barred for pin access elsewhere, but at the 4,200 macro inputs, which need
# 50 ps of hold, they take a fraction of the buffers that BUFx2 would.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
set_dont_use $hold_cells
set cells_hold [llength [$block getInsts]]
foreach inst $tree_cells {
    $inst setDoNotTouch 0
}

# Legalize and check
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

# Tie the supplies of the new cells
connect_supplies
estimate_parasitics -placement

# Find the macro data inputs
set macro_inputs {}
foreach entry $macro_clocks {
    set macro [[lindex $entry 0] getInst]
    foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend macro_inputs [sta::find_pin [$macro getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# Report the tree, timing and cells added
set summary [open $reports/cts_summary.txt w]
puts $summary [format "cells: %d placed, %d tree buffers, %d hang buffers, %d from setup repair, %d hold buffers" \
    $cells_placed $tree_buffers [llength $hung] [expr {$cells_setup - $cells_tree}] \
    [expr {$cells_hold - $cells_setup}]]
foreach corner {ss ff} {
    puts $summary [format "corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] \
        [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] \
        [sta::total_negative_slack -corner $corner -min]]
    set worst [lindex [find_timing_paths -path_delay min -to $macro_inputs -scenes $corner] 0]
    puts $summary [format "corner %s: worst macro-input hold slack %.1f ps at %s" $corner \
        [sta::time_sta_ui [$worst slack]] [get_full_name [[$worst path] pin]]]
}
close $summary
puts [exec cat $reports/cts_summary.txt]
report_checks -path_delay min -to $macro_inputs -scenes ff -format full_clock_expanded > $reports/cts_macro_hold_ff.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/cts_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded > $reports/cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# The clock nets keep the default routing rule
# With double spacing on every clock net, or on the 796 trunk nets alone, global routing of this database did
# not settle: the router dropped the rule from one congested net after another and started again. Without
# the rule, three passes left 39 overflowed edges (runs/route_first.rst).

write_db $build/cts.odb

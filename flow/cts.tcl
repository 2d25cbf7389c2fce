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

# Tree settings
# The leaf fanout (clock_leaf_fanout) is in flow/settings.tcl, since the revision B ECO hangs its flops on leaves
# with room. ICGx5 keeps the slew at its output near 46 ps at TT (route-rb6).
set clock_leaf_gate ICGx5_ASAP7_75t_L
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
# A leaf is kept within 34 um of half perimeter. The global router keeps the clock layers for the nets above the
# leaves, so a leaf runs on the signal layers: in route-rb6 a tag row's leaf of 13 flops over 14.5 x 39.4 um ran
# 72 um on M2 and M3 in a chain of 3.6 kOhm, and its far flops read 108 ps of slew at TT against 46 ps at the
# gate (limit 60). 130 of the 134 clock pins over the limit were on leaves wider than 40 um, 4 on one of 34.3 um.
# The wire's share of the slew, 98 ps at 54 um, grows with the square of the length; the 38 ps that the limit
# leaves beside the gate's 46 ps allows 54 * sqrt(38 / 98) = 34 um.
set clock_leaf_span 34
# The clones' scan enables: the scan-enable tree's leaf cell and fanout
set clock_enable_buffer BUFx12f_ASAP7_75t_SL
set clock_enable_fanout 16
set clock_enable_span 60
# Driver levels above the leaves, each with its fanout, then the trunk from the clock pin
set clock_levels {driver 14 branch 12 half 4}
set clock_driver BUFx24_ASAP7_75t_L
set clock_driver_span 60
# The shared levels above the leaf drivers, the trunk included
set clock_upper_driver BUFx24_ASAP7_75t_SL
set clock_trunk_step 150
set clock_trunk_reach 0.5
# Leaf drivers whose flops arrive early step down this ladder, over a few timed rounds
set clock_driver_ladder {BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_trim_rounds 8
set clock_trim_rank 0.8
set clock_trim_window 10
# The timer clock's few flops get the builder's tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_macro_buffer BUFx6f_ASAP7_75t_L

# Estimate clock wires on the tree's layers
# The platform's clock estimate of 51 ohm/um is for the lower layers, and M5 has 19.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Find the macro clock pins
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "Clock tree: macro [$inst getName] has no connected clock pin"
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
}

# Cut a list of {item x y} into compact groups of at most the given size
# The items are sorted into vertical strips and each strip into runs by height, so groups stay near square,
# and a group wider than the span, measured as half its bounding box's perimeter, is halved until it fits.
proc location_groups {items size {span 0}} {
    set count [expr {int(ceil(double([llength $items]) / $size))}]
    set columns [expr {max(1, int(round(sqrt($count))))}]
    set per_column [expr {int(ceil(double([llength $items]) / $columns))}]
    set groups {}
    set by_x [lsort -integer -index 1 $items]
    for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
        set strip [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
        set parts [expr {int(ceil(double([llength $strip]) / $size))}]
        set each [expr {int(ceil(double([llength $strip]) / $parts))}]
        for {set first 0} {$first < [llength $strip]} {incr first $each} {
            lappend groups [lrange $strip $first [expr {$first + $each - 1}]]
        }
    }
    if {$span <= 0} { return $groups }

    # Halve any group wider than the span along its longer side
    set compact {}
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        set xs [lsort -integer [lmap item $group {lindex $item 1}]]
        set ys [lsort -integer [lmap item $group {lindex $item 2}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {[llength $group] < 2 || $width + $height <= $span} {
            lappend compact $group
            continue
        }
        set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $compact
}

proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Move a group's pins onto a new net, a clock net unless told otherwise, driven by a new cell at the group's centre
proc drive_group {group master name {type CLOCK}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType $type
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [group_centre $group] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list $inst $net $x $y]
}

proc input_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
    }
    return $items
}

# Split each clock gate into clones beside its flops
# One gate then drives one local leaf of at most clock_leaf_fanout flops, with no tree of its own below it.
set root [lindex $macro_clocks 0 1]
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[[$gate findITerm CLK] getNet] ne $root} continue
    set gated [[$gate findITerm GCLK] getNet]
    set index 0
    foreach group [location_groups [input_items $gated] $clock_leaf_fanout [expr {$clock_leaf_span * $dbu}]] {
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [lindex [drive_group $group $clock_leaf_gate "[$gate getName]_clone_$index"] 0]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            incr clones
        }
        $clone swapMaster [[ord::get_db] findMaster $clock_leaf_gate]
        lassign [group_centre $group] x y
        $clone setLocation $x $y
        incr index
    }
}
puts "Clock tree: $clones clock-gate clones added"

# Give the clones' scan enables buffers of their own
# The scan-enable tree was built before the clones, with each gate as one load of a leaf of at most 32. A read
# crossbar entry gate has about 37 clones, so in route-rb6 one leaf net drove 63 gate SE pins, and its slew reached
# 349 ps against 320 at SS on the extracted layout. Each gate's clones now hang in local groups on buffers of the
# tree's leaf cell, which the gate's own SE net drives.
set enable_buffers 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match *_clone_* [$gate getName]]} continue
    set enable [[$gate findITerm SE] getNet]
    if {$enable eq "NULL"} continue
    set items {}
    foreach iterm [$enable getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SE"} continue
        if {![string match "[$gate getName]_clone_*" [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
    }
    if {![llength $items]} continue
    set index 0
    foreach group [location_groups $items $clock_enable_fanout [expr {$clock_enable_span * $dbu}]] {
        lassign [drive_group $group $clock_enable_buffer "[$gate getName]_se_$index" SIGNAL] buffer
        [$buffer findITerm A] connect $enable
        incr index
        incr enable_buffers
    }
}
puts "Clock tree: $enable_buffers scan-enable buffers for the clones"

# Bring the enable of each port-enabled gate to its clones
# The placer put the enable's last gate beside the single clock gate, and the clones now stand at their flops.
# Where that enable comes from an input port through buffers, its path ran out to the old place and back,
# so the gate moves to the clones' centre and the buffers spread along the line from the port.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match *_clone_* [$gate getName]]} continue
    set enable [[$gate findITerm ENA] getNet]
    set driver [$enable getFirstOutput]
    if {$driver eq "NULL"} continue
    set logic [$driver getInst]
    if {[llength [$enable getITerms]] < 3} continue
    set only_gates 1
    foreach iterm [$enable getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "ENA"} { set only_gates 0 }
    }
    if {!$only_gates} continue

    # Walk back from the gate's inputs through buffers to a port
    set chain {}
    set port NULL
    foreach input [$logic getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set net [$input getNet]
        set buffers {}
        while {[$net getFirstOutput] ne "NULL"} {
            set buffer [[$net getFirstOutput] getInst]
            if {![string match BUF* [[$buffer getMaster] getName]] || [llength $buffers] > 3} break
            lappend buffers $buffer
            set net [[$buffer findITerm A] getNet]
        }
        if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]]} {
            set port [lindex [$net getBTerms] 0]
            set chain [lreverse $buffers]
        }
    }
    if {$port eq "NULL"} continue

    set clone_items {}
    foreach iterm [$enable getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend clone_items [list $iterm {*}[lrange [[$iterm getInst] getLocation] 0 1]]
    }
    lassign [group_centre $clone_items] enable_x enable_y
    lassign [$port getFirstPinLocation] found port_x port_y
    set count [llength $chain]
    for {set step 0} {$step < $count} {incr step} {
        [lindex $chain $step] setLocation [expr {int($port_x + ($enable_x - $port_x) * $step / $count)}] \
            [expr {int($port_y + ($enable_y - $port_y) * $step / $count)}]
    }
    $logic setLocation $enable_x $enable_y
    puts "Clock tree: enable of [$gate getName] from port [$port getName] moved beside [llength $clone_items] clones, $count buffers on the way"
}

# Give each macro a leaf buffer beside its clock pin
# The macro's 25 fF clock pin would slow a shared leaf, so it gets a stronger buffer of its own. The macro
# buffers hang from the level above the leaf drivers (see below).
set index 0
set ungated {}
foreach item [input_items $root] {
    set inst [[lindex $item 0] getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [drive_group [list $item] $clock_macro_buffer clock_macro_$index] buffer
        [$buffer findITerm A] connect $root
        incr index
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        lappend ungated $item
    }
}

# Give the ungated flops leaf buffers of the same fanout
set index 0
foreach group [location_groups $ungated $clock_leaf_fanout [expr {$clock_leaf_span * $dbu}]] {
    lassign [drive_group $group $clock_leaf_buffer clock_leaf_$index] inst net
    [$inst findITerm A] connect $root
    incr index
}
puts "Clock tree: [llength $ungated] ungated flops behind $index leaf buffers"

# Build the driver levels from the leaves up
# Each level groups the inputs of the level below by location and drives each group from its centre.
# The macro buffers skip the leaf drivers and join the level above them. Under a leaf driver, in route-rb8, a
# macro clock arrived at 343.7 ps on the extraction (72.3 ps in the driver, 79.7 ps in the macro buffer), the
# latest pin of the tree, 113.6 ps after the read crossbar's output registers that its read chains reach; that
# path failed setup by 59.4 ps, while the macros' own inputs kept 211 ps of setup slack.
# One level less brings the macros from the late edge of the registers' arrivals to their middle.
set items {}
set macro_items {}
foreach item [input_items $root] {
    if {[string match clock_macro_* [[[lindex $item 0] getInst] getName]]} {
        lappend macro_items $item
    } else {
        lappend items $item
    }
}
foreach {level fanout} $clock_levels {
    if {$level eq [lindex $clock_levels 2]} {
        lappend items {*}$macro_items
    }
    set next {}
    set index 0
    set master $clock_upper_driver
    set span 0
    if {$level eq [lindex $clock_levels 0]} {
        set master $clock_driver
        set span [expr {$clock_driver_span * $dbu}]
    }
    foreach group [location_groups $items $fanout $span] {
        lassign [drive_group $group $master clock_${level}_$index] inst net x y
        lappend next [list [$inst findITerm A] $x $y]
        incr index
    }
    puts "Clock tree: $index drivers at level $level"
    set items $next
}

# Run the trunk from the clock pin toward the top level's centre
# Repeaters stand every clock_trunk_step um along the path, up the west edge and then east. The trunk ends
# clock_trunk_reach of the way to the centre, because every sink west or south of its end is reached
# through the end and back, and pays twice that distance.
lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] found pin_x pin_y
lassign [group_centre $items] centre_x centre_y
set centre_x [expr {int($pin_x + $clock_trunk_reach * ($centre_x - $pin_x))}]
set centre_y [expr {int($pin_y + $clock_trunk_reach * ($centre_y - $pin_y))}]
set rise [expr {$centre_y - $pin_y}]
set length [expr {abs($centre_x - $pin_x) + abs($rise)}]
set stages [expr {max(1, int(round(double($length) / ($clock_trunk_step * $dbu)))) + 1}]
set driven $root
for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / ($stages - 1)}]
    if {$along <= abs($rise)} {
        set location [list $pin_x [expr {$pin_y + ($rise < 0 ? -$along : $along)}]]
    } else {
        set location [list [expr {$pin_x + ($centre_x > $pin_x ? 1 : -1) * ($along - abs($rise))}] $centre_y]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_upper_driver] clock_trunk_$stage]
    set net [odb::dbNet_create $block clock_trunk_${stage}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $driven
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set driven $net
}
foreach item $items {
    [lindex $item 0] connect $driven
}
puts [format "Clock tree: trunk of %d stages over %.1f um" $stages [expr {double($length) / $dbu}]]

# Pull each driver halfway toward its own driver, from the top level down
# Its wire and the wire above it then share the distance, and the delay of a wire grows with its length squared.
foreach level [lreverse [dict keys $clock_levels]] {
    foreach inst [$block getInsts] {
        if {![string match clock_${level}_* [$inst getName]]} continue
        set parent [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        lassign [$parent getLocation] parent_x parent_y
        lassign [group_centre [input_items [[$inst findITerm Y] getNet]]] x y
        $inst setLocation [expr {($x + $parent_x) / 2}] [expr {($y + $parent_y) / 2}]
    }
}

# Build the timer clock's small tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets tmr_clk -apply_ndr none
global_connect
set tree_buffers [expr {[llength [$block getInsts]] - $cells_placed}]
detailed_placement -max_displacement {100 100}

# Trim the leaf drivers to a late leaf arrival
# A group whose flops arrive early steps down the driver ladder, so that the groups close up below the trim rank's arrival.
proc leaf_arrival {driver} {
    set sum 0.0
    set count 0
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set leaf [$iterm getInst]
        foreach output [$leaf getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach sink [[$output getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set sum [expr {$sum + [get_property [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]] arrival_max_rise]}]
                incr count
            }
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}
set_propagated_clock [all_clocks]
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {[string match clock_[lindex $clock_levels 0]_* [$inst getName]]} { lappend leaf_drivers $inst }
}
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set arrivals {}
    foreach driver $leaf_drivers { lappend arrivals [leaf_arrival $driver] }
    set ranked [lsort -real $arrivals]
    set latest [lindex $ranked [expr {int($clock_trim_rank * ([llength $ranked] - 1))}]]
    set earliest [lindex $ranked 0]
    set stepped 0
    foreach driver $leaf_drivers arrival $arrivals {
        set rung [lsearch $clock_driver_ladder [[$driver getMaster] getName]]
        if {$latest - $arrival > $clock_trim_window && $rung < [llength $clock_driver_ladder] - 1} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $clock_driver_ladder [expr {$rung + 1}]]]
            incr stepped
        }
    }
    puts [format "Clock tree: trim round %d, leaf groups %.1f to %.1f ps (%.1f at the trim rank), %d drivers stepped down" \
        $round $earliest [lindex $ranked end] $latest $stepped]
    if {!$stepped} break
}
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
puts $summary [format "cells: %d placed, %d tree cells (%d clock-gate clones), %d from setup repair, %d hold buffers" \
    $cells_placed $tree_buffers $clones [expr {$cells_setup - $cells_tree}] \
    [expr {$cells_hold - $cells_setup}]]

# Count the hold buffers between the lane pins and their registers
set lane_hold 0
foreach cell [get_fanout -from [get_ports lane*] -flat -only_cells] {
    if {[string match hold* [get_full_name $cell]]} { incr lane_hold }
}
puts $summary "hold buffers on the lane inputs: $lane_hold"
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

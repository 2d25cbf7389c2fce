# Allium-RXD clock trim, slew and hold repair on the extraction of the routed database
# One ECO round: it reads TRIM_IN with its extraction TRIM_SPEF, edits, legalizes the new cells, takes the wires
# off the changed nets, routes them globally beside the routed nets' demand and writes TRIM_OUT for the detailed
# route (flow/eco_route.sh). The flow runs it twice: the first round on the flavour stage's database, the second
# on the first round's routed and extracted result, where the edits of the first round are timed on their wires.
#
# Clock edits, on register clock pins only (the macros hang from the branch drivers on purpose, for the
# macro-to-crossbar setup paths):
# - Late trim buffers are bypassed. A register group (the registers that one leaf buffer or clock gate drives)
#   is late when its earliest arrival at SS lies more than trim_late after the median register arrival. A buffer
#   that drives only late groups' leaf buffers is removed, so that the leaves hang from the net that fed it. In
#   route-rb12 clock_driver_170 and clock_driver_171 carried four bank-group registers (access_q of groups 6 and 7,
#   address_q[5] of group 6, select_q of group 7) from the middle of clock_branch_15's 150 um spine, whose far end
#   (the macro drivers of group 7) arrives at 258 ps at SS, to 327 to 345 ps.
# - Early groups are padded. With the late groups set aside, each corner's latest register arrival less
#   trim_window is that corner's floor; a group whose earliest arrival lies below the floor at SS or FF gets up to
#   three buffers in front of its leaf buffer or clock gate, each of the first flavour, from the fastest, that
#   lifts the group to the floor, or else of the slowest that keeps it under the latest arrival. In route-rb12 four groups sat 215 to 226 ps at SS against a median of 282:
#   clock_leaf_64 (u_sideband, u_deskew and u_flit_check port registers, also the 15 registers of the port skew
#   miss), two clock gates of u_deskew's FIFO entry 0 and one output clock gate of read port 0, each hung from a
#   BUFx2 near clock_branch_0.
# Arrivals are the timer's late arrivals at SS and early arrivals at FF with the constraints' 5% derates taken
# out, as sign-off's clock_skew figure counts them. New and changed nets take the placement estimate, which on
# route-rb12 read clock_branch_15's spine 95 ps later than its extraction, so the first round's clock edits
# follow the rules above and not the estimate's figures, and the second round judges them on their wires.
#
# Then slew and capacitance are repaired with a margin, since a repaired net routes longer than its estimate
# (route-rb12: three nets, 10 pins, up to 363 ps against 320), with TRIM_SPLIT=1 (the second round) each net that
# still breaks the limit on its extraction is split, and with TRIM_HOLD=1 (the second round) hold at FF is
# repaired down to trim_hold_margin.
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
set_thread_count $eco_threads
set trim_in $::env(TRIM_IN)
set trim_spef $::env(TRIM_SPEF)
set trim_out $::env(TRIM_OUT)
set trim_name $::env(TRIM_NAME)

# Extract the input in a session of its own when asked, since extraction reorders the loaded database's wires
# (flow/extract.tcl)
if {$::env(TRIM_EXTRACT)} {
    set ::env(EXTRACT_ODB) $trim_in
    set ::env(EXTRACT_SPEF) $trim_spef
    exec [info nameofexecutable] -no_init -exit $repository/flow/extract.tcl \
        > [file rootname $trim_spef]_extract.log 2>@1
}

# A group is late this far after the median (ps at SS). In route-rb12 the median was 282 ps, the write
# crossbar's latest gates 323 ps and the three bypassed leaves 327 to 345 ps.
set trim_late 42
# Target spread of register arrivals at each corner (ps), 10 ps inside the specification's 80 ps
set trim_window 70
set trim_pads 3
set trim_pad_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set trim_slew_margin 20
set trim_hold_margin 5

read_db $trim_in
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports
source $repository/flow/layer_rc.tcl
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $trim_spef
}
source $repository/flow/repair_state.tcl
source $repository/flow/eco_changes.tcl
source $repository/flow/route_retry.tcl
report_repair_state Trim $trim_name before
set record [eco_record]
set block [ord::get_db_block]

# Register clock pins of the core clock, grouped by the cell that drives their net (its database name)
proc register_groups {} {
    set groups [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} { error "Trim: [get_full_name $pin] has no single clock driver" }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set reg [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        dict lappend groups [$inst getName] "[$reg getName]/[lindex [split [get_full_name $pin] /] end]"
    }
    return $groups
}

# Arrival without the derates: late at SS, early at FF
proc nominal_arrival {pin corner} {
    set object [sta::find_pin $pin]
    if {$object eq "NULL"} { error "Trim: no pin $pin" }
    if {$corner eq "ss"} {
        return [expr {[get_property $object arrival_max_rise] / 1.05}]
    }
    return [expr {[get_property $object arrival_min_rise] / 0.95}]
}

# Earliest and latest arrival of a group's pins at a corner
proc group_range {pins corner} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [nominal_arrival $pin $corner]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

proc spread_line {label groups} {
    set line "Trim: $label"
    foreach corner {ss ff} {
        set low 1e9
        set high -1e9
        dict for {driver pins} $groups {
            lassign [group_range $pins $corner] a b
            set low [expr {min($low, $a)}]
            set high [expr {max($high, $b)}]
        }
        append line [format ", %s %.1f to %.1f ps (%.1f)" $corner $low $high [expr {$high - $low}]]
    }
    puts $line
}

set groups [register_groups]
spread_line "register arrivals before" $groups
# Every group's earliest and latest arrival at SS and FF before the edits
set ranges [dict create]
dict for {driver pins} $groups {
    dict set ranges $driver [dict create ss [group_range $pins ss] ff [group_range $pins ff]]
}
set arrivals {}
dict for {driver pins} $groups {
    foreach pin $pins { lappend arrivals [nominal_arrival $pin ss] }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "Trim: %d registers in %d groups, median %.1f ps at SS" [llength $arrivals] [dict size $groups] $median]

# Late groups and the buffers that carry only them
set late {}
dict for {driver pins} $groups {
    lassign [dict get $ranges $driver ss] low high
    if {$low > $median + $trim_late} {
        lappend late $driver
        puts [format "Trim: late group %s, %d registers, %.1f to %.1f ps at SS" $driver [llength $pins] $low $high]
    }
}
set bypass {}
foreach driver $late {
    set input [[$block findInst $driver] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL"} continue
    set parent [$parent getInst]
    set name [$parent getName]
    if {$name in $bypass || ![string match BUF* [[$parent getMaster] getName]]} continue
    set only_late 1
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getInst] getName] ni $late} { set only_late 0 }
    }
    if {$only_late} { lappend bypass $name }
}
if {[llength $bypass]} {
    foreach name $bypass {
        if {[$block findInst $name] eq "NULL"} { error "Trim: no buffer $name to bypass" }
    }
    puts "Trim: bypassing [join $bypass {, }]"
    remove_buffers {*}$bypass
}

# Floors from the groups that are not late
set high_ss -1e9
set high_ff -1e9
dict for {driver range} $ranges {
    if {$driver in $late} continue
    set high_ss [expr {max($high_ss, [lindex [dict get $range ss] 1])}]
    set high_ff [expr {max($high_ff, [lindex [dict get $range ff] 1])}]
}
set ceiling [dict create ss $high_ss ff $high_ff]
set floor [dict create ss [expr {$high_ss - $trim_window}] ff [expr {$high_ff - $trim_window}]]
puts [format "Trim: floors %.1f ps at SS and %.1f ps at FF, ceilings %.1f and %.1f ps" \
    [dict get $floor ss] [dict get $floor ff] $high_ss $high_ff]

# Pad each early group in front of its leaf buffer or clock gate
# Each group is judged on its arrivals before the edits plus the delay that its pads add, read from each pad's
# input to the group's clock pin: the nets that an edit touches take the placement estimate, which moves their
# other loads by tens of picoseconds against the extraction (a first trial on route-rb12, which judged the groups
# on the estimate after each edit, padded 300 groups of group 0's tag clock gates, one after the other).
proc nominal_delay {from to corner} {
    expr {[nominal_arrival $to $corner] - [nominal_arrival $from $corner]}
}
proc predicted_state {range added} {
    set below 0
    set above 0
    foreach corner {ss ff} {
        lassign [dict get $range $corner] low high
        if {$low + [dict get $added $corner] < [dict get $::floor $corner]} { set below 1 }
        if {$high + [dict get $added $corner] > [dict get $::ceiling $corner]} { set above 1 }
    }
    return [list $below $above]
}
set early {}
dict for {driver range} $ranges {
    if {$driver in $late} continue
    if {[lindex [predicted_state $range {ss 0 ff 0}] 0]} {
        dict set early $driver $range
    }
}
puts "Trim: [dict size $early] groups below a floor"
set padded 0
set pad_count 0
set dbu [$block getDbUnitsPerMicron]
dict for {driver range} $early {
    set leaf [$block findInst $driver]
    set clock_pin "[$leaf getName]/[expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]"
    lassign [$leaf getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set chain {}
    set first ""
    set added {ss 0 ff 0}
    for {set pad 1} {$pad <= $trim_pads} {incr pad} {
        set net [get_nets -of_objects [get_pins $clock_pin]]
        incr pad_count
        insert_buffer -net [get_full_name $net] -load_pins [list $clock_pin] -buffer_cell [lindex $trim_pad_cells 0] \
            -location $location -buffer_name clock_trim_$pad_count -net_name clock_trim_${pad_count}_net
        # The buffer's name gets a number appended, so it is found as the new driver of the clock pin
        set inst [[[[$block findITerm $clock_pin] getNet] getFirstOutput] getInst]
        if {[dict exists [lindex $record 0] [$inst getName]] || [$inst getName] in $chain} {
            error "Trim: insert_buffer put no new buffer in front of $driver"
        }
        if {$first eq ""} { set first "[$inst getName]/A" }
        # The first flavour, from the fastest, that lifts the group to the floor; else the slowest that keeps it
        # under the ceiling, and another pad
        set kept ""
        foreach cell $trim_pad_cells {
            if {$kept ne ""} { replace_cell [get_cells [$inst getName]] $cell }
            set trial [dict create ss [nominal_delay $first $clock_pin ss] ff [nominal_delay $first $clock_pin ff]]
            lassign [predicted_state $range $trial] below above
            if {$above && $kept ne ""} {
                replace_cell [get_cells [$inst getName]] $kept
                break
            }
            set kept $cell
            set added $trial
            if {!$below || $above} break
        }
        lappend chain [$inst getName]
        lassign [predicted_state $range $added] below above
        if {!$below || $above} break
    }
    incr padded
    set masters [lmap name $chain {regsub {_ASAP7_75t_} [[[$block findInst $name] getMaster] getName] {_}}]
    puts [format "Trim: %s padded by %s, +%.1f/+%.1f ps, earliest %.1f/%.1f to %.1f/%.1f ps at SS/FF" $driver \
        [join $masters " + "] [dict get $added ss] [dict get $added ff] \
        [lindex [dict get $range ss] 0] [lindex [dict get $range ff] 0] \
        [expr {[lindex [dict get $range ss] 0] + [dict get $added ss]}] \
        [expr {[lindex [dict get $range ff] 0] + [dict get $added ff]}]]
}
puts "Trim: $padded groups padded with $pad_count buffers, [llength $bypass] buffers bypassed"
spread_line "register arrivals on the estimate" [register_groups]

# Repair slew and capacitance, then hold when asked
# The first round leaves hold to the second: with the bypassed buffers' spine on the estimate, the macros of
# groups 4 to 7 read about 95 ps late, and a hold repair would pad their inputs for a skew that the wires do not
# have.
repair_design -slew_margin $trim_slew_margin -cap_margin 10 -max_utilization 75

# Split each net that still breaks the slew limit on its extraction
# repair_design judges each net that it visits on the placement estimate, so it leaves nets whose extraction
# breaks the limit and whose estimate does not (route-rb12: net22302, 95 um from its BUFx16f to
# write_bus_c1_1633_repeater/A at 364 ps; group_data[65], 75 um from an AO21x2, at 336 ps; and 39 clock-gate
# scan enables on one BUFx16f, 8 over the limit at the far end, at 326 ps at FF). A buffer goes halfway between
# the driver and the violating pins with every load of the net within split_reach of them, and drives them; a
# net or driver that is marked do-not-touch (the scan-enable tree) is freed for the edit and marked again.
set split_reach 15.0
proc split_violating_nets {} {
    set block $::block
    set dbu [$block getDbUnitsPerMicron]
    set far [dict create]
    foreach violator [electrical_violators $::reports/${::trim_name}_violators.rpt] {
        lassign $violator pin_name slack limit check
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} continue
        dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin_name
    }
    set split 0
    dict for {net_name pins} $far {
        set net [sta::sta_to_db_net [get_nets $net_name]]
        set driver [$net getFirstOutput]
        # Clock nets are the trim's; a clock net that the edits above changed reads its estimate here
        if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        lassign [[$driver getInst] getLocation] dx dy
        set targets {}
        foreach pin_name $pins {
            lappend targets [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getLocation]
        }
        set loads {}
        set sx 0.0
        set sy 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            foreach target $targets {
                lassign $target tx ty
                if {abs($x - $tx) + abs($y - $ty) <= $::split_reach * $dbu} {
                    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    break
                }
            }
        }
        set count [llength $loads]
        set x [expr {($dx + $sx / $count) / 2.0 / $dbu}]
        set y [expr {($dy + $sy / $count) / 2.0 / $dbu}]
        set held {}
        foreach object [list $net [$driver getInst]] {
            if {[$object isDoNotTouch]} {
                $object setDoNotTouch 0
                lappend held $object
            }
        }
        set cell [expr {$count <= 2 ? "BUFx4f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
        insert_buffer -net $net_name -load_pins $loads -buffer_cell $cell -location [list $x $y] \
            -buffer_name slew_split -net_name slew_split_net
        foreach object $held {
            $object setDoNotTouch 1
        }
        puts [format "Trim: %s split by a %s at (%.1f, %.1f) um for %d loads, %d over the limit%s" $net_name $cell \
            $x $y $count [llength $pins] [expr {[llength $held] ? ", do-not-touch lifted for the edit" : ""}]]
        incr split
    }
    puts "Trim: $split nets split for slew"
}
# The second round splits (TRIM_SPLIT=1): there it also takes the first round's new nets that routed longer than
# their estimates (route-rb13's first round left wire23126/A at 359 ps and two more of its repair buffers).
if {$::env(TRIM_SPLIT)} {
    split_violating_nets
}
if {$::env(TRIM_HOLD)} {
    repair_timing -hold -hold_margin $trim_hold_margin -max_utilization 75
}
report_repair_state Trim $trim_name repaired

# Legalize, take the wires off the changed nets and route them globally
eco_legalize $record {50 50}
set unwired [eco_unwire_changed $record]
puts "Trim: $unwired nets to route again"
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.15
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route_among_routed $reports/${trim_name}_congestion.rpt
connect_supplies
write_db $trim_out

# Allium-RXD repair on the routed database
# Sourced by flow/route.tcl after the detailed route, in the same session, with route_drt.odb written.

# Extract the routed wires in a session of its own
# Extraction reorders every wire of the loaded database and drops the router's patches, so it never runs here.
set ::env(EXTRACT_ODB) $build/route_drt.odb
set ::env(EXTRACT_SPEF) $build/route_drt.spef
exec [info nameofexecutable] -no_init -exit $repository/flow/extract.tcl > $build/logs/route_extract.log 2>@1

# Load the extraction over a placement estimate
# Without an estimate in place first, the resizer's first disconnect crashes in the global router in this
# session. The global-route estimate stopped repair_design with RSZ-0074 in route-rb5, on a net whose stored
# route reached two of its three pins; on the same database the placement estimate let repair_design and
# repair_timing run (scratch session: setup at SS -57.7 to +0.5 ps). Nets that the repair makes have no
# extraction and take the estimate.
source $repository/flow/layer_rc.tcl
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $build/route_drt.spef
}

# Stop the repair and keep the router's own result
proc keep_router_result {message} {
    puts "ECO: $message; route_eco.odb is the router's result without the repair"
    set handle [open $::reports/route_eco_status.txt w]
    puts $handle "stopped: $message"
    close $handle
    file copy -force $::build/route_drt.odb $::build/route_eco.odb
}

source $repository/flow/repair_state.tcl
proc report_state {label} {
    report_repair_state ECO route_eco $label
    report_tns -digits 1
}
report_state before

# Record every cell, connection and wire ahead of the repair
# A wire names its pins by instance id, so a cell that the resizer removed and created again counts as changed.
set block [ord::get_db_block]
set masters [dict create]
set locations [dict create]
set statuses [dict create]
set ids [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set locations $name [$inst getLocation]
    dict set statuses $name [$inst getPlacementStatus]
    dict set ids $name [$inst getId]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set connections [dict create]
set copies [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set connections [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set copies [$net getName] $copy
    }
}

# Size up the buffer or inverter that drives each pin still breaking the slew or capacitance limit
# repair_design leaves some nets with extracted wires unrepaired: in route-rb10 the net of wire19596/A, a BUFx2
# driving 37 fF over 65 um, read 367 ps against 320 ps before and after it, and 343 ps at global route. Each
# such driver tries the larger buffers or inverters of its flavour in order of area and keeps the first that
# brings the pin's slew within the repair's 10% margin (or meets the capacitance limit), else the one that gains
# most; a resized cell is legalized and its nets are routed again below, like the repair's own. On route-rb10's
# first detailed route (scratch session) the BUFx2 went to a BUFx3.
proc size_up_violator_drivers {} {
    set report $::reports/route_eco_violators.rpt
    set resized 0
    foreach violator [electrical_violators $report] {
        lassign $violator pin_name slack limit check
        set cell [violator_driver $pin_name]
        if {$cell eq ""} continue
        set old [get_property $cell ref_name]
        if {![regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(L|R|SL)$} $old -> family flavour]} continue
        # Each corner's library holds the cell, with the same area
        set area [get_property [lindex [get_lib_cells */$old] 0] area]
        set candidates {}
        foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
            set name [get_name $lib_cell]
            if {[regexp {^(BUF|INV)x\d+f?_} $name] && [get_property $lib_cell area] > $area} {
                lappend candidates [list $name [get_property $lib_cell area]]
            }
        }
        set candidates [lsort -unique -index 0 $candidates]
        set best $old
        set best_slack $slack
        set met 0
        foreach candidate [lsort -real -index 1 $candidates] {
            set name [lindex $candidate 0]
            replace_cell $cell $name
            set now [violator_slack $report $pin_name]
            if {$now eq "met"} {
                set best $name
                set best_slack met
                set met 1
                if {$check ne "slew"} break
                set object [get_pins -quiet $pin_name]
                if {![llength $object]} {
                    set object [get_ports $pin_name]
                }
                set slew [get_property $object slew_max]
                set best_slack [format "met at %.1f ps" $slew]
                if {$slew <= 0.9 * $limit} break
                continue
            }
            if {!$met && $now > $best_slack} {
                set best $name
                set best_slack $now
            }
        }
        replace_cell $cell $best
        puts "ECO: $pin_name: driver [get_full_name $cell] from $old to $best, slack $slack ps to $best_slack"
        if {$best ne $old} { incr resized }
    }
    puts "ECO: $resized drivers sized up for slew and capacitance"
}

# Repair slew and capacitance, then setup, then hold, on the extracted wires
# New nets have no parasitics until they are routed, so the resizer falls back to Liberty's wire load (EST-0027).
# Slew and capacitance keep a margin below the limits, since a rerouted net comes out longer than its estimate.
# Setup keeps a margin of its own for the same reason: in route-rb7 the repair read +0.1 ps on its estimate and
# -15.7 ps on the extraction of its new wires.
# Buffers are not removed, since the router's pin-access update in this session crashed on a removed buffer.
# Pins are not swapped: in route-rb10 the repair swapped the pins of 28 nets, and the 10 nets that sign-off then
# read open (parasitics, LVS), shorted in pairs on the same cells, are all on cells with swapped pins; the
# router reported none of them.
# A repair that stops leaves the router's result in place (route-rb5: RSZ-0074, a net whose global route reached
# two of its three pins).
set eco_setup_margin 20
set repaired [catch {
    repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
    size_up_violator_drivers
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization 75 -skip_buffer_removal \
        -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -max_utilization 75
} message]
if {$repaired != 0} {
    keep_router_result "the repair stopped ($message)"
    return
}
report_state repaired

# Legalize only new and resized cells, with every other cell locked where it stands
# A swap between the L, R and SL flavours keeps the footprint and the pin shapes, so a swapped cell stays locked
# and its nets keep their wires. Left free in route-rb6, 3 swapped cells moved to seat new ones, and one of them,
# on a read chain, had its five-load net routed again at 24.2 fF against 15.5 fF and was the worst path after.
proc flavourless {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}
set fresh 0
set fresh_names {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name] || [flavourless [dict get $masters $name]] ne [flavourless $master]} {
        incr fresh
        lappend fresh_names $name
        continue
    }
    if {[dict get $masters $name] ne $master} { incr swapped }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO: $fresh new or resized cells to legalize, $swapped flavour swaps held in place"

# Find the new and resized cells by their exact names
# get_cells would read the brackets of a register's name as a pattern.
set fresh_cells {}
foreach name $fresh_names {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} {
        error "ECO: new or resized cell $name is not found by its name"
    }
    lappend fresh_cells $cell
}

# Legalize with a free site on either side of each new or resized cell
# The router then reaches their pins in full spots, and cells that do not fit within the limit with padding are
# legalized without it. repair_design puts buffers along a net's path, which may cross a macro; at global route
# legalization moved such buffers up to 29 um to the macro edges, so the limit here is wider than that, since a
# failure drops the repair.
set_placement_padding -instances $fresh_cells -left 1 -right 1
set placed [catch {detailed_placement -max_displacement {50 50}} message]
if {$placed != 0} {
    puts "ECO: legalization with padding stopped ($message); legalizing without it"
    set_placement_padding -instances $fresh_cells -left 0 -right 0
    set placed [catch {detailed_placement -max_displacement {50 50}} message]
}
set_placement_padding -instances $fresh_cells -left 0 -right 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
if {$placed != 0} {
    keep_router_result "legalization stopped ($message)"
    return
}
check_placement

# Take the wires off every net whose pins changed or moved, and give back those that the repair's trials took
# A swap between the L, R and SL flavours in place keeps the pin shapes, so its nets keep their wires. The
# resizer's trials take the wires off nets whose cells end up as they were, and their copies are put back.
set rerouted 0
set restored 0
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set iname [$inst getName]
            if {[dict get $locations $iname] ne [$inst getLocation] || [dict get $ids $iname] != [$inst getId]
                || [flavourless [dict get $masters $iname]] ne [flavourless [[$inst getMaster] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    } elseif {[$net getWire] eq "NULL" && [dict exists $copies $name]} {
        [odb::dbWire_create $net] append [dict get $copies $name]
        incr restored
    } elseif {[$net getWire] ne "NULL"} {
        incr kept
    }
}
dict for {name copy} $copies {
    odb::dbWire_destroy $copy
}
puts "ECO: $rerouted nets to route again, $restored wires given back, [expr {$kept + $restored}] keep their wires"

# Route the unwired nets globally
# The global router leaves every net that has wires alone and counts none of their wires, so the changed nets
# take their guides from a global route of the whole design, and every other net keeps its wires and guides
# (flow/route_retry.tcl). In route-rb8 the changed nets were routed alone, and the detailed route left 15
# violations in two knots of group 1's write-data cells. Its incremental mode is not used, since it takes the
# wires off every net that the resizer touched.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.15
source $repository/flow/route_retry.tcl
global_route_among_routed $reports/route_eco_congestion.rpt
connect_supplies

# Route the changed nets in detail
# Nets with wires are kept in the router's first passes and are torn up later only around a violation.
proc count_violations {report} {
    set violations 0
    set nets {}
    if {[file exists $report]} {
        set handle [open $report]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" $line]} { incr violations }
            if {[regexp {^\s*srcs:} $line]} {
                foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                    lappend nets $name
                }
            }
        }
        close $handle
    }
    return [list $violations [lsort -unique $nets]]
}
if {[catch {route_changed_nets $reports/route_eco_drc.rpt 4} message]} {
    keep_router_result "the detailed route stopped ($message)"
    return
}
# Route the signal nets of any violation that is left once more, from new guides
# In route-rb10 the router held 3 shorts between two changed nets and the VDD via stacks of an M5 strap over the
# write-bus mouth through its last 12 passes: each net's M3 wire ran on the track of the stacks' M3 pads. Taking
# the wires off these nets and routing them again from a new global route gives the router another start.
lassign [count_violations $reports/route_eco_drc.rpt] violations nets
if {$violations > 0} {
    set unwired 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "ECO: the router's report names net $name, which is not in the database"
        }
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
    }
    puts "ECO: $violations violations after detailed routing; $unwired of their signal nets to route again"
    file copy -force $reports/route_eco_drc.rpt $reports/route_eco_drc_first.rpt
    if {$unwired > 0} {
        global_route_among_routed $reports/route_eco_congestion_again.rpt
        if {[catch {route_changed_nets $reports/route_eco_drc.rpt 4} message]} {
            keep_router_result "the second detailed route stopped ($message)"
            return
        }
    }
}
check_antennas -report_file $reports/route_eco_antenna.rpt
lassign [count_violations $reports/route_eco_drc.rpt] violations nets
puts "ECO: $violations violations after detailed routing"
set handle [open $reports/route_eco_status.txt w]
puts $handle "routed: $violations violations"
close $handle
write_db $build/route_eco.odb
# The flavour stage extracts this database and swaps flavours where it still misses (flow/route_flavour.tcl).

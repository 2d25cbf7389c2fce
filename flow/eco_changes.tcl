# Record a routed database's cells and connections, and take the wires off the nets that an ECO changed
# Used by the clock trim (flow/route_trim.tcl). A wire names its pins by instance id, so a cell that an edit
# removed and created again counts as changed.

# Each cell's master, location and id, and each signal or clock net's pins
proc eco_record {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getId] \
            [$inst getPlacementStatus]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [eco_net_pins $net]
    }
    return [list $cells $nets]
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A master without its flavour suffix: a swap between L, R and SL keeps the footprint and the pin shapes
proc eco_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

# Lock every recorded cell that kept its footprint, legalize the others, and give each cell its status back
proc eco_legalize {record displacement} {
    lassign $record cells nets
    set block [ord::get_db_block]
    set free 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]
            || [eco_footprint [lindex [dict get $cells $name] 0]] ne [eco_footprint [[$inst getMaster] getName]]} {
            incr free
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    puts "ECO: $free new or resized cells to legalize"
    set failed [catch {detailed_placement -max_displacement $displacement} message]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name]} {
            $inst setPlacementStatus [lindex [dict get $cells $name] 3]
        }
    }
    if {$failed} {
        error "ECO: legalization stopped ($message)"
    }
    check_placement
}

# Take the wires off every net whose pins changed or whose cells moved, were made anew or changed footprint
# Returns the number of nets to route again.
proc eco_unwire_changed {record} {
    lassign $record cells nets
    set block [ord::get_db_block]
    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$changed} break
            set inst [$iterm getInst]
            if {![dict exists $cells [$inst getName]]} {
                set changed 1
                break
            }
            lassign [dict get $cells [$inst getName]] master location id
            if {$location ne [$inst getLocation] || $id != [$inst getId]
                || [eco_footprint $master] ne [eco_footprint [[$inst getMaster] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr unwired
        }
    }
    return $unwired
}

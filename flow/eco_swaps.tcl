# Flavour swaps on a routed database: reading it with its extraction, wire copies and the check that nothing else
# changed. Used by the hold stage (flow/route_hold.tcl), with the record of flow/eco_changes.tcl.

# Read a routed database with its extraction at SS and FF over a placement estimate, and prepare its timing
# Without an estimate in place first, the resizer's first change crashes in the global router (flow/route_eco.tcl);
# nets that an edit makes take the estimate.
proc eco_read_routed {odb spef} {
    read_db $odb
    set ::clock_tree_built 1
    prepare_timing
    set_propagated_clock [all_clocks]
    source $::repository/flow/layer_rc.tcl
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Copy every net's wire, so that flavour swaps, which keep the pin shapes, can give each net its own wire back
# A swap marks the cell's nets for the global router's incremental mode, which takes their wires off.
proc eco_copy_wires {} {
    set copies [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set copy [odb::dbWire_create [ord::get_db_block]]
            $copy append [$net getWire]
            dict set copies [$net getName] $copy
        }
    }
    return $copies
}

# Give each net its copied wire back where it has none, and stop if a net that had a wire is left without one
proc eco_restore_wires {copies} {
    set block [ord::get_db_block]
    set restored 0
    dict for {name copy} $copies {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            [odb::dbWire_create $net] append $copy
            incr restored
        }
        odb::dbWire_destroy $copy
    }
    set lost 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [dict exists $copies [$net getName]]} {
            incr lost
        }
    }
    if {$lost > 0} {
        error "ECO: $lost nets lost their wires"
    }
    return $restored
}

# Stop unless every change against the record is a swap between the L, R and SL flavours; returns the swaps
proc eco_only_swaps {record} {
    lassign $record cells nets
    set block [ord::get_db_block]
    if {[dict size $cells] != [llength [$block getInsts]]} {
        error "ECO: cells were added or removed where only flavour swaps may change a routed cell"
    }
    set swaps 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            error "ECO: $name is new; only flavour swaps may change a routed cell here"
        }
        set old [lindex [dict get $cells $name] 0]
        set new [[$inst getMaster] getName]
        if {$old eq $new} continue
        if {[eco_footprint $old] ne [eco_footprint $new]} {
            error "ECO: $name went from $old to $new, which is not a flavour swap"
        }
        incr swaps
    }
    return $swaps
}

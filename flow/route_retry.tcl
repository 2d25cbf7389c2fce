# Global and detailed route of a routed database's changed nets

# Route in detail, taking the wires off each pin's cell that the router cannot reach
# On a database that was routed before, the router can stop with DRT-1231 when none of a pin's access points lies
# in its worker's box. The nets of each such pin's cell then lose their wires and get new guides, and the route
# runs again, at most the given number of times.
proc route_changed_nets {report attempts} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1} \
            message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set inst_names [lsort -unique [lmap {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $log] {set name}]]
        if {![llength $inst_names]} {
            error "route: the detailed route stopped ($message)"
        }
        if {$attempt >= $attempts} {
            error "route: DRT-1231 on [join $inst_names {, }] after $attempt attempts"
        }
        # Every pin that the router names in this attempt loses its cell's wires, not only the first
        set unwired 0
        foreach inst_name $inst_names {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "route: DRT-1231 names $inst_name, which is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr unwired
                }
            }
        }
        puts "route: DRT-1231 at [join $inst_names {, }], $unwired of their nets to route again (attempt $attempt)"
        # The unwired nets, the changed nets among them, take their guides beside every routed net's demand; a plain
        # global route here gave revision B's changed nets guides through full gcells again (its second attempt
        # on the base of route-rb9 read 6,138 violations at 90% of its first pass, against 3,340 in the first).
        global_route_among_routed $::reports/route_retry_congestion.rpt
    }
}

# Route the unwired nets globally among the demand of every routed net
# The global router leaves a net that has wires alone and counts none of its wires as demand. Run alone on the
# changed nets of revision B on the base of route-rb8, it read 0.5% to 1.0% use on M2 to M5, and put the
# changed nets through the west band's full gcells; the detailed router then held 2,523 violations, almost all
# between one changed net and one base net. Here every wired net gives up its wires for one global route of the
# whole design, so that the unwired nets get their guides beside the others' demand; each wired net then takes
# back its wires and its own guides, which match them.
proc global_route_among_routed {congestion_report} {
    set block [ord::get_db_block]
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append $wire
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isJumper] [$guide isConnectedToTerm]]
        }
        lappend kept [list $net $copy $guides]
        odb::dbWire_destroy $wire
    }
    puts "ECO route: [llength $kept] routed nets give their wires up for the global route"
    global_route -allow_congestion -congestion_iterations $::congestion_iterations -verbose \
        -congestion_report_file $congestion_report
    set restored 0
    foreach entry $kept {
        lassign $entry net copy guides
        [odb::dbWire_create $net] append $copy
        odb::dbWire_destroy $copy
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer box congested jumper to_term
            set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $made setIsJumper $jumper
            $made setIsConnectedToTerm $to_term
        }
        incr restored
    }
    puts "ECO route: $restored routed nets have their wires and guides back"
}

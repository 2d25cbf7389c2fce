# Allium-RXD detailed route of a routed database's changed nets, one session
# Run by flow/eco_route.sh: ECO_ROUTE_SESSION_IN is the database of this attempt, ECO_ROUTE_OUT the routed
# database, ECO_ROUTE_REPORT the stem of the router's reports and ECO_ROUTE_THREADS the thread count. The nets
# that an ECO changed have no wires and carry its global route's guides; every other net keeps its wires.
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
set_thread_count $::env(ECO_ROUTE_THREADS)
set route_in $::env(ECO_ROUTE_SESSION_IN)
set route_out $::env(ECO_ROUTE_OUT)
set stem $::env(ECO_ROUTE_REPORT)
puts "Route: reading $route_in"
read_db $route_in
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Count the nets with guides
# Every net keeps the guides that it has: the base's nets those of the base's route, the changed nets those of
# the ECO's global route. On the base of route-rb6, with the base's nets stripped of their guides, the router
# held 1,690 violations (shorts on M2 to M5) from pass 12 on, in revision B's route; the base's route ECO, which
# keeps every net's guides, ended with 9.
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} { incr guided }
}
puts "Route: $guided nets with guides"

# Route the changed nets in detail
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
source $repository/flow/route_retry.tcl
# One detailed route a session. A route that stops with DRT-1231 (a pin without an access point in its worker's
# box) leaves the router's markers in the session: on the base of route-rb11 revision B's in-session retry began
# its first pass with the aborted attempt's 330 markers and held 330 through 13 passes. So here the nets of each
# named cell lose their wires, every unwired net gets guides beside the routed nets' demand, and the database
# goes to $route_out.retry.odb for a new session, which flow/eco_route.sh starts.
if {[catch {route_changed_nets $reports/${stem}_drc.rpt 1} message]} {
    if {![regexp {^route: DRT-1231 on (.+) after 1 attempts$} $message -> names]} {
        error $message
    }
    set block [ord::get_db_block]
    set unwired 0
    foreach name [split [string map {", " "\n"} $names] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "Route: DRT-1231 names $name, which is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unwired
            }
        }
    }
    puts "Route: DRT-1231 at $names, $unwired of their nets lose their wires for a new session"
    global_route_among_routed $reports/${stem}_retry_congestion.rpt
    write_db $route_out.retry.odb
    exit 0
}
check_antennas -report_file $reports/${stem}_antenna.rpt

# Count the router's remaining violations and the nets left without wires
set violations 0
if {[file exists $reports/${stem}_drc.rpt]} {
    set handle [open $reports/${stem}_drc.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $handle
}
puts "Route: $violations violations after detailed routing"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "Route: $unrouted signal and clock nets have no wires"
write_db $route_out

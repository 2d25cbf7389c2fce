# Kept outside the build and CI: the revision B route of run revb-rb11, which runs as it stands at commit 6083af7
# (with flow/revb_eco.tcl and the Makefile of that commit). Revision B's route now runs flow/eco_route.sh and
# flow/revb_final.tcl.
# Allium-RXD revision B detailed route and fill
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
set_thread_count $::env(REVB_THREADS)
# The first session reads the ECO's database; a retry reads the one that the session before it wrote
# (flow/revb_route.sh).
set route_in $build/eco.odb
if {[info exists ::env(REVB_ROUTE_IN)]} {
    set route_in $::env(REVB_ROUTE_IN)
}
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
# held 1,690 violations (shorts on M2 to M5) from pass 12 on; the base's route ECO, which keeps every net's
# guides, ended with 9.
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} { incr guided }
}
puts "Route: $guided nets with guides"

# Route the changed nets in detail
# With REVB_DETAILED_ROUTE=0 the stage only fills and writes the layout, so that the logic and the placement
# can be judged while the router waits; the changed nets then have no wires.
if {$::env(REVB_DETAILED_ROUTE)} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
    source $repository/flow/route_retry.tcl
    # One detailed route a session. A route that stops with DRT-1231 (a pin without an access point in its
    # worker's box) leaves the router's markers in the session: on the base of route-rb11 the in-session retry
    # began its first pass with the aborted attempt's 330 markers and held 330 through 13 passes. So here the
    # nets of each named cell lose their wires, every unwired net gets guides beside the routed nets' demand,
    # and the database goes to $build/route_retry.odb for a new session, which flow/revb_route.sh starts.
    if {[catch {route_changed_nets $reports/revb_route_drc.rpt 1} message]} {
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
        global_route_among_routed $reports/revb_route_retry_congestion.rpt
        write_db $build/route_retry.odb
        exit 0
    }
    check_antennas -report_file $reports/revb_route_antenna.rpt

    # Count the router's remaining violations
    set violations 0
    if {[file exists $reports/revb_route_drc.rpt]} {
        set handle [open $reports/revb_route_drc.rpt]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" $line]} { incr violations }
        }
        close $handle
    }
    puts "Route: $violations violations after detailed routing"
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "Route: $unrouted signal and clock nets have no wires"

# Fill the rows as the base's final stage does
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
connect_supplies

# Write the database, the DEF and the netlist without fill and taps
set final $build/final
file mkdir $final
write_db $final/allium_rxd.odb
write_def $final/allium_rxd.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final/allium_rxd.v

# Swap flavours where setup still misses on the extraction of the routed layout
# As in the base's route stage (flow/route_flavour.tcl): a swap changes no wire, so the extraction stays valid.
# It runs in a session of its own, which extracts the layout in another; should it fail, the layout above stands.
if {$::env(REVB_DETAILED_ROUTE)} {
    set ::env(FLAVOUR_IN) $final/allium_rxd.odb
    set ::env(FLAVOUR_SPEF) $build/route.spef
    set ::env(FLAVOUR_OUT) $final/allium_rxd.odb
    set ::env(FLAVOUR_NETLIST) 1
    if {[catch {exec [info nameofexecutable] -no_init -exit $repository/flow/route_flavour.tcl \
            > $build/logs/route_flavour.log 2>@1} message]} {
        puts "Route: the flavour session failed ($message); the layout stands without it, see logs/route_flavour.log"
    } else {
        set handle [open $build/logs/route_flavour.log]
        foreach line [split [read $handle] "\n"] {
            if {[string match "Flavour:*" $line]} { puts $line }
        }
        close $handle
    }
}

# Allium-RXD revision B fill and final views
# Reads the routed ECO database (flow/eco_route.sh), or with REVB_DETAILED_ROUTE=0 the ECO's database without the
# detailed route, so that the logic and the placement can be judged while the router waits; the changed nets then
# have no wires.
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
set_thread_count $::env(REVB_THREADS)
set routed [expr {$::env(REVB_DETAILED_ROUTE) ? "$build/eco_routed.odb" : "$build/eco.odb"}]
puts "Final: reading $routed"
read_db $routed
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Fill the rows as the base's final stage does, and write the database, the DEF and the netlist
source $repository/flow/final_write.tcl
fill_rows
connect_supplies
set final $build/final
file mkdir $final
write_layout $final/allium_rxd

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

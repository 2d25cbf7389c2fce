# Allium-RXD global routing and repair on the routed estimate
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
# Routing runs alone, so it takes more threads than the other stages; the count is fixed so that runs repeat.
set_thread_count 12
read_db $build/cts.odb
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# Route globally with the placement stage's layer reserves
# Congestion is allowed, so that a route that still overflows goes on to detailed routing and shows its misses.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.15
global_route -congestion_report_file $reports/route_congestion.rpt -verbose -allow_congestion \
    -congestion_iterations $congestion_iterations

# Repair slew and timing on the routed estimate, then route the changed nets
# The repair commands reroute the nets that they change through the router's incremental mode themselves, so the
# mode is opened here only around legalization, to reroute the nets of the cells that it moves. Opened ahead of
# repair (5f783ad), the nested mode stopped with GRT-0228, an edge usage of 65533; opened after legalization
# (75ea246), it could not see the moves (runs/rebuild_designed.rst).
source $repository/flow/layer_rc.tcl
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
global_route -start_incremental
# repair_design puts buffers along the nets' routes, some of them over the macros and more than 20 um from a row
# in one axis; with a limit of 20 um one such buffer (wire18581) stopped the stage with DPL-0036 in the rebuild of
# 67ff18b. The wider limit is as the route ECO's.
detailed_placement -max_displacement {50 50}
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_incremental.rpt
estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "Route: %s after global-route repair, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

write_db $build/route_global.odb
write_guides $build/route_global.guide

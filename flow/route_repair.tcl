# Allium-RXD second repair at global route
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
set_thread_count 12
read_db $build/route_global.odb
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

proc report_state {label} {
    foreach corner {ss ff} {
        puts [format "Route: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    report_tns -digits 1
}

# Route the repaired netlist again as a whole
# The first repair's legalization moved cells by up to 35 um to seat its hold buffers in the channels, and the
# read chains beside them lost up to 70 ps, so their nets are routed and timed again from their new places.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$max_routing_layer 0.15
global_route -congestion_report_file $reports/route_repair_congestion.rpt -verbose -allow_congestion \
    -congestion_iterations $congestion_iterations
source $repository/flow/layer_rc.tcl
estimate_parasitics -global_routing
report_state before
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/route_repair_before_setup_ss.rpt

# Legalize the repair's cells, route the moved nets again and time them on the new routes
# The limit lets a buffer that repair_design put over a macro reach a row (see route_global.tcl).
source $repository/flow/moves.tcl
proc legalize_and_reroute {label} {
    global_route -start_incremental
    set locations [record_locations]
    detailed_placement -max_displacement {50 50}
    check_placement
    report_moves $locations $::reports/route_repair_moves_$label.txt 5.0
    global_route -end_incremental -allow_congestion -congestion_report_file $::reports/route_repair_incremental_$label.rpt
    estimate_parasitics -global_routing
    report_state $label
}

# Repair what legalization broke, in three rounds that each end legalized on new routes
# The repair commands reroute the nets that they change; legalization's moves are rerouted inside the
# router's incremental mode. The margins cover what the extraction of route-rb2 read beyond this estimate, about
# 25 ps of setup on the read chains and a fifth more slew on the write-bus repeater inputs.
# repair_design buffers long nets along their routes, which cross the macros, and legalization then moved those
# buffers 15 to 29 um to the macro edges after the timing repair had counted on them where they were made (rebuild
# of 8b191f2: 97 cells moved over 5 um, 81 of them repair_design buffers, and setup went from +15.0 to -35.0 ps). So the
# electrical repair is legalized and routed before timing is repaired, and a last setup and hold round repairs
# what the second legalization moved.
repair_design -slew_margin 20 -cap_margin 10
legalize_and_reroute designed
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
legalize_and_reroute timed
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
legalize_and_reroute after

# Keep the paths for the run record
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/route_repair_setup_ss.rpt
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $reports/route_repair_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $reports/route_repair_hold_ff.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/route_repair_electrical.rpt

write_db $build/route_repair.odb
write_guides $build/route_repair.guide

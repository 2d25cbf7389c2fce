# Allium-RXD hold swaps on the extraction of the finished route
# The last stage before the fill. It reads HOLD_IN with its extraction HOLD_SPEF (the last flavour stage's,
# whose swaps keep every wire), and while the worst hold slack at FF lies below hold_target it takes that path's
# data cells from the launching register on and swaps the first one whose slower flavour (RVT) raises the
# endpoint's hold slack and keeps setup at SS at least min(its slack before, eco_flavour_margin). A swap keeps the
# footprint and the pin shapes, so no wire changes and the extraction stays that of the result; the stage refuses
# any other change. It writes HOLD_OUT.
# The trim's second round repairs hold on the placement estimate before its route; in route-rb13 its route then
# read -0.8 ps at FF on the scan link from u_write_xbar.first_a_q[229] to first_a_q[241] (0.5 ps of wire).
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
set_thread_count $eco_threads
set hold_in $::env(HOLD_IN)
set hold_spef $::env(HOLD_SPEF)
set hold_out $::env(HOLD_OUT)
set hold_target 3.0
set hold_rounds 40

source $repository/flow/repair_state.tcl
source $repository/flow/eco_changes.tcl
source $repository/flow/eco_swaps.tcl
eco_read_routed $hold_in $hold_spef
set reports $build/reports
file mkdir $reports
report_repair_state Hold route_hold before
set record [eco_record]
set copies [eco_copy_wires]
# The resizer's swaps need the global router's incremental mode (flow/route_flavour.tcl); it is never ended
global_route -start_incremental

set setup_floor [expr {min([sta::worst_slack -corner ss -max], $eco_flavour_margin)}]
proc endpoint_hold {pin} {
    get_property [get_pins $pin] slack_min
}
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set worst [sta::worst_slack -corner ff -min]
    if {$worst >= $hold_target} break
    # The path's pins run from the endpoint back to the clock source; its data cells end at the launching register.
    # The path object lives only until the next timing query, so its names are taken first.
    set end [lindex [find_timing_paths -path_delay min -corner ff -group_path_count 1 -endpoint_path_count 1] 0]
    set endpoint [get_full_name [$end pin]]
    set names {}
    foreach pin [[$end path] pins] {
        lappend names [get_full_name $pin]
    }
    set cells {}
    foreach name [lrange $names 1 end] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        lappend cells $cell
        if {[regexp {^(SDF|DFF|ASYNC)} [get_property $cell ref_name]]} break
    }
    set before [endpoint_hold $endpoint]
    set swapped ""
    foreach cell [lreverse $cells] {
        set old [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_(L|SL)$} $old {_ASAP7_75t_R} slow]} continue
        if {[llength [get_lib_cells -quiet */$slow]] == 0} continue
        replace_cell $cell $slow
        set after [endpoint_hold $endpoint]
        if {$after > $before && [sta::worst_slack -corner ss -max] >= $setup_floor} {
            set swapped [format "%s from %s to %s, %.1f to %.1f ps" [get_full_name $cell] $old $slow $before $after]
            break
        }
        replace_cell $cell $old
    }
    if {$swapped eq ""} {
        puts [format "Hold: no swap on the path to %s raises its %.1f ps" $endpoint $before]
        break
    }
    puts "Hold: $endpoint: $swapped"
}
puts "Hold: [eco_only_swaps $record] flavour swaps"
puts "Hold: [eco_restore_wires $copies] wires given back"
report_repair_state Hold route_hold after
write_db $hold_out

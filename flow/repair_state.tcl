# Slack and electrical state of a repair on the routed database, for the route ECO and the flavour stage
# Prints setup and hold WNS at SS and FF and the count of slew and capacitance misses under the given tag, and
# writes the reports as $::reports/<stem>_<label>_*.rpt.
proc report_repair_state {tag stem label} {
    foreach corner {ss ff} {
        puts [format "%s: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $tag $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    report_check_types -max_slew -max_capacitance -violators > $::reports/${stem}_${label}_electrical.rpt
    set count 0
    set handle [open $::reports/${stem}_${label}_electrical.rpt]
    foreach line [split [read $handle] "\n"] {
        if {[string match "*(VIOLATED)*" $line]} { incr count }
    }
    close $handle
    puts "$tag: $label $count slew and capacitance violations"
    report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1 \
        > $::reports/${stem}_${label}_setup_ss.rpt
    report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1 \
        > $::reports/${stem}_${label}_hold_ff.rpt
}

# Pins that break the slew or capacitance limit, each as {pin slack limit check}, with check slew or capacitance,
# written to the given report first
proc electrical_violators {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set pins {}
    set check ""
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "max slew"} { set check slew }
        if {$line eq "max capacitance"} { set check capacitance }
        if {![string match "*(VIOLATED)*" $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+\S+\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit slack] || $check eq ""} {
            error "repair: unparsed violation line: $line"
        }
        lappend pins [list $pin $slack $limit $check]
    }
    close $handle
    return $pins
}

# The slack of one pin among the violators, or met
proc violator_slack {report pin_name} {
    foreach violator [electrical_violators $report] {
        if {[lindex $violator 0] eq $pin_name} { return [lindex $violator 1] }
    }
    return met
}

# The cell that drives a violating pin's net, or nothing when the net has no single cell driver
proc violator_driver {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $pin_name]
    }
    if {[llength $pin] == 0} {
        error "repair: no pin or port $pin_name"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

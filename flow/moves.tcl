# Record where legalization moves cells
# Each repair at global route has lost setup to legalization, which moved cells up to 37 um (runs/route_rb5.rst,
# runs/groute_m2reserve.rst). These procedures list the largest moves so that the cause can be placed.

proc record_locations {} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    return $locations
}

# Write every move longer than min_um (Manhattan, um), largest first, and print a count by 20 um square
proc report_moves {locations report min_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set moves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $locations $name]} continue
        lassign [dict get $locations $name] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        if {$distance > $min_um} {
            lappend moves [list $distance $name [[$inst getMaster] getName] \
                [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        }
    }
    set moves [lsort -real -decreasing -index 0 $moves]
    set handle [open $report w]
    puts $handle "# distance_um instance master from_x from_y to_x to_y"
    set squares [dict create]
    foreach move $moves {
        lassign $move distance name master x0 y0 x1 y1
        puts $handle [format "%.2f %s %s %.2f %.2f %.2f %.2f" $distance $name $master $x0 $y0 $x1 $y1]
        dict incr squares "[expr {int($x0 / 20) * 20}],[expr {int($y0 / 20) * 20}]"
    }
    close $handle
    set top [lrange [lsort -integer -decreasing -stride 2 -index 1 $squares] 0 11]
    puts "Moves: [llength $moves] cells moved more than $min_um um; by 20 um square of origin: $top"
}

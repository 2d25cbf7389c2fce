# Allium-RXD supply strap table
source [file join [file dirname [info script]] doc_table.tcl]
set database $::env(SUPPLY_ODB)
set document $::env(SUPPLY_DOC)
set mode $::env(SUPPLY_TABLE_MODE)
set layers {M9 M8}
set begin_marker ".. supply table begin"
set end_marker ".. supply table end"
puts "Supply table: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Convert database units to microns
proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Give one value, or the range of values
proc value_range {values} {
    set values [lsort -integer -unique $values]
    if {[llength $values] == 1} {
        return [microns [lindex $values 0]]
    }
    return "[microns [lindex $values 0]] to [microns [lindex $values end]]"
}

# Collect the straps of each supply net on the mesh layers, merging the pieces of one strap
set rails {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend rails [$net getName]
}
set rails [lsort $rails]
if {$rails eq ""} {
    error "Supply table: $database has no supply nets"
}
set straps [dict create]
foreach rail $rails {
    foreach swire [[$block findNet $rail] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $layers} continue
            set vertical [expr {[$wire yMax] - [$wire yMin] > [$wire xMax] - [$wire xMin]}]
            if {$vertical} {
                set key [list $rail $layer [$wire xMin] [$wire xMax]]
                set run [list [$wire yMin] [$wire yMax]]
            } else {
                set key [list $rail $layer [$wire yMin] [$wire yMax]]
                set run [list [$wire xMin] [$wire xMax]]
            }
            if {[dict exists $straps $key]} {
                lassign [dict get $straps $key] was_vertical low high
                set run [list [expr {min($low, [lindex $run 0])}] [expr {max($high, [lindex $run 1])}]]
            }
            dict set straps $key [list $vertical {*}$run]
        }
    }
}

# Match every supply pin shape to a strap
set pins [dict create]
foreach rail $rails {
    foreach bterm [[$block findNet $rail] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set found 0
                foreach key [list [list $rail $layer [$box xMin] [$box xMax]] [list $rail $layer [$box yMin] [$box yMax]]] {
                    if {![dict exists $straps $key]} continue
                    lassign [dict get $straps $key] vertical low high
                    set run [expr {$vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
                    if {$run eq [list $low $high]} {
                        dict set pins $key 1
                        set found 1
                    }
                }
                if {!$found} {
                    error "Supply table: a $rail pin on $layer at ([microns [$box xMin]], [microns [$box yMin]]) is no strap of the table"
                }
            }
        }
    }
}

# Summarize each rail and layer
set rows {}
set notes {}
foreach rail $rails {
    foreach layer $layers {
        set edges {}
        set widths {}
        set starts {}
        set ends {}
        set directions {}
        set pin_count 0
        dict for {key strap} $straps {
            lassign $key key_rail key_layer low_edge high_edge
            if {$key_rail ne $rail || $key_layer ne $layer} continue
            lassign $strap vertical start end
            lappend directions $vertical
            lappend edges $low_edge
            lappend widths [expr {$high_edge - $low_edge}]
            lappend starts $start
            lappend ends $end
            if {[dict exists $pins $key]} { incr pin_count }
        }
        if {$edges eq ""} {
            error "Supply table: $rail has no straps on $layer"
        }
        if {[llength [lsort -unique $directions]] > 1} {
            error "Supply table: $rail has straps of both directions on $layer"
        }
        set edges [lsort -integer $edges]
        set count [llength $edges]
        set pitches {}
        for {set index 1} {$index < $count} {incr index} {
            lappend pitches [expr {[lindex $edges $index] - [lindex $edges [expr {$index - 1}]]}]
        }
        set pitch ""
        if {$count > 1} {
            set pitch [value_range $pitches]
        }
        lassign [expr {$vertical ? {x y} : {y x}}] across along
        set low [tcl::mathfunc::min {*}$starts]
        set high [tcl::mathfunc::max {*}$ends]
        if {$pin_count == $count} {
            set pin_text Yes
        } elseif {$pin_count == 0} {
            set pin_text No
        } else {
            set pin_text "$pin_count of $count"
        }
        lappend rows [list "``$rail``" $layer $count [value_range $widths] $pitch \
            "$across = [microns [lindex $edges 0]] to [microns [lindex $edges end]]" \
            "$along = [microns $low] to [microns $high]" $pin_text]
        puts "Supply table: $rail on $layer, $count straps [value_range $widths] um wide at a pitch of $pitch um, pins: $pin_text"

        # Note the ends of straps that do not all line up
        foreach {label values} [list start $starts end $ends] {
            set distinct [lsort -integer -unique $values]
            if {[llength $distinct] == 1} continue
            if {[llength $distinct] == 2} {
                set where "at $along = [microns [lindex $distinct 0]] or [microns [lindex $distinct 1]] um"
            } else {
                set where "between $along = [microns [lindex $distinct 0]] and [microns [lindex $distinct end]] um"
            }
            lappend notes "The ``$rail`` straps on $layer ${label} $where."
        }
    }
}

# Write the rows as a list table
set header {Rail Layer Straps {Width (um)} {Pitch (um)} {Edges (um)} {Span (um)} Pins}
set lines [list $begin_marker "" ".. Written by flow/supply_table.tcl (make supply-table) from the layout database." ""]
lappend lines ".. list-table::" "   :header-rows: 1" "   :widths: 10 8 8 10 10 20 22 12" ""
foreach row [concat [list $header] $rows] {
    set marker "   * - "
    foreach cell $row {
        lappend lines "$marker$cell"
        set marker "     - "
    }
}
lappend lines ""
if {$notes ne ""} {
    lappend lines [join $notes " "] ""
}
lappend lines $end_marker

# Write the table, or compare it with the document
doc_table "Supply table" $document $database $mode SUPPLY_TABLE_MODE $begin_marker $end_marker $lines

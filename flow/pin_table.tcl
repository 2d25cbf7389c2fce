# Allium-RXD pin order table
source [file join [file dirname [info script]] doc_table.tcl]
set database $::env(PIN_ODB)
set document $::env(PIN_DOC)
set mode $::env(PIN_TABLE_MODE)
set begin_marker ".. pin table begin"
set end_marker ".. pin table end"
puts "Pin table: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reach [expr {$dbu * 1.0}]

# Find each signal pin's edge, position along the edge and layer
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "Pin table: [$bterm getName] has [llength $bpins] pins"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set layer [[$box getTechLayer] getName]
    if {$x - [$die xMin] < $reach} {
        set edge west
        set position $y
    } elseif {[$die xMax] - $x < $reach} {
        set edge east
        set position $y
    } elseif {[$die yMax] - $y < $reach} {
        set edge north
        set position $x
    } elseif {$y - [$die yMin] < $reach} {
        set edge south
        set position $x
    } else {
        error "Pin table: [$bterm getName] lies on no edge"
    }
    dict lappend edges $edge [list [$bterm getName] [expr {$position / $dbu}] $layer]
}

# Split a name into its bus and bit
proc name_parts {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name ""]
}

# Count the pins from index that form one bus in rising bit order
proc bus_run {pins index} {
    lassign [name_parts [lindex $pins $index 0]] bus bit
    if {$bit eq ""} { return 1 }
    set length 1
    while {$index + $length < [llength $pins]} {
        lassign [name_parts [lindex $pins [expr {$index + $length}] 0]] next_bus next_bit
        if {$next_bus ne $bus || $next_bit ne [expr {$bit + $length}]} { break }
        incr length
    }
    return $length
}

# Count the pins from index that alternate between two buses, bit by bit
proc pair_run {pins index} {
    lassign [name_parts [lindex $pins $index 0]] first bit
    lassign [name_parts [lindex $pins [expr {$index + 1}] 0]] second second_bit
    if {$bit eq "" || $second_bit ne $bit || $second eq $first} { return 0 }
    set length 2
    while {$index + $length + 1 < [llength $pins]} {
        lassign [name_parts [lindex $pins [expr {$index + $length}] 0]] next_first next_bit
        lassign [name_parts [lindex $pins [expr {$index + $length + 1}] 0]] next_second next_second_bit
        set expected [expr {$bit + $length / 2}]
        if {$next_first ne $first || $next_second ne $second || $next_bit != $expected
            || $next_second_bit != $expected} { break }
        incr length 2
    }
    return $length
}

# Write one edge's rows, in the order in which the pins were placed
set order {
    west  {{from the north end} -decreasing}
    east  {{from the south end} -increasing}
    north {{from the west end} -increasing}
    south {{from the west end} -increasing}
}
set lines [list $begin_marker "" ".. Written by flow/pin_table.tcl (make pin-table) from the final database." ""]
foreach edge {west east north south} {
    lassign [dict get $order $edge] start sort
    set pins [lsort -real $sort -index 1 [dict get $edges $edge]]
    set count [regsub {([0-9])([0-9]{3})$} [llength $pins] {\1,\2}]
    set title "[string totitle $edge] edge, $count pins $start"
    lappend lines $title [string repeat ~ [string length $title]] ""
    set rows {}
    set index 0
    while {$index < [llength $pins]} {
        set single [bus_run $pins $index]
        set paired [pair_run $pins $index]
        if {$paired > $single} {
            set length $paired
            lassign [name_parts [lindex $pins $index 0]] first low
            lassign [name_parts [lindex $pins [expr {$index + 1}] 0]] second
            set high [expr {$low + $length / 2 - 1}]
            set label "``$first\[k\]``, ``$second\[k\]`` for k = $low to $high"
        } elseif {$single > 1} {
            set length $single
            set label "``[lindex $pins $index 0]`` to ``[lindex $pins [expr {$index + $length - 1}] 0]``"
        } else {
            set length 1
            set label "``[lindex $pins $index 0]``"
        }
        set run [lrange $pins $index [expr {$index + $length - 1}]]
        set layers [lsort -unique [lmap pin $run { lindex $pin 2 }]]
        lappend rows [list $label $length [format %.3f [lindex $run 0 1]] [format %.3f [lindex $run end 1]] \
            [join $layers ", "]]
        incr index $length
    }

    # Size the columns to their widest entry
    set header {Pins Count {From (um)} {To (um)} Layers}
    set widths {}
    foreach column {0 1 2 3 4} {
        set width [string length [lindex $header $column]]
        foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
        lappend widths $width
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set format [join [lmap width $widths { format "%%-%ds" $width }] " "]
    lappend lines $rule [string trimright [format $format {*}$header]] $rule
    foreach row $rows { lappend lines [string trimright [format $format {*}$row]] }
    lappend lines $rule ""
}
lappend lines $end_marker

# Write the table, or compare it with the document
doc_table "Pin table" $document $database $mode PIN_TABLE_MODE $begin_marker $end_marker $lines

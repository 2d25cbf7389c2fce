# Allium-RXD document table from the database

# Write the generated lines into the document's marked section, or compare them with it
proc doc_table {label document database mode variable begin_marker end_marker lines} {
    set handle [open $document]
    set text [split [read $handle] \n]
    close $handle
    set first [lsearch -exact $text $begin_marker]
    set last [lsearch -exact $text $end_marker]
    if {$first < 0 || $last < $first} {
        error "$label: $document has no section between '$begin_marker' and '$end_marker'"
    }
    set committed [lrange $text $first $last]

    if {$mode eq "write"} {
        set handle [open $document w]
        puts -nonewline $handle [join [concat [lrange $text 0 [expr {$first - 1}]] $lines \
            [lrange $text [expr {$last + 1}] end]] \n]
        close $handle
        puts "$label: [expr {[llength $lines] - 2}] lines written to $document"
    } elseif {$mode eq "check"} {
        set differences 0
        set count [expr {max([llength $lines], [llength $committed])}]
        for {set line 0} {$line < $count} {incr line} {
            if {[lindex $lines $line] ne [lindex $committed $line]} {
                if {$differences < 5} {
                    puts "$label: line [expr {$first + $line + 1}] of $document"
                    puts "  document: [lindex $committed $line]"
                    puts "  database: [lindex $lines $line]"
                }
                incr differences
            }
        }
        if {$differences} {
            puts "$label: FAIL, $differences lines differ from $database"
            exit 1
        }
        puts "$label: PASS, $document matches $database"
    } else {
        error "$label: $variable must be write or check, not $mode"
    }
}

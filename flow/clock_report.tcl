# Allium-RXD clock insertion and skew
set repository [file normalize [file dirname [info script]]/..]
source $repository/flow/settings.tcl

# Judge the sections and write the report
# Under tclsh, with the report and the OpenROAD sessions' sections as arguments, the script only judges. Every
# figure is read back from the sections, so a section that a session did not finish fails here.
if {$argc > 0} {
    set insertion_limit $clock_insertion_limit
    set skew_limit $clock_skew_limit
    if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} { set insertion_limit $::env(CLOCK_INSERTION_LIMIT) }
    if {[info exists ::env(CLOCK_SKEW_LIMIT)]} { set skew_limit $::env(CLOCK_SKEW_LIMIT) }
    set report [lindex $argv 0]
    set table {}
    set names {}
    set details {}
    set failures {}
    set pattern {^(\S+) (\S+) (\S+): (\d+) pins \((\d+) on macros\), insertion min ([-\d.]+) max ([-\d.]+) mean ([-\d.]+) ps, skew ([-\d.]+) ps, ([-\d.]+) ps with derates$}
    foreach section [lrange $argv 1 end] {
        if {![file exists $section]} {
            lappend failures "$section: not written"
            continue
        }
        set handle [open $section]
        set lines [split [string trimright [read $handle] \n] \n]
        close $handle
        if {[lindex $lines end] ne "Clock report: section done"} {
            lappend failures "$section: unfinished"
        }
        set clocks 0
        set row ""
        foreach line $lines {
            if {[regexp {^    (latest|earliest) +[-\d.]+ ps  (\S+)$} $line -> end pin] && $row ne ""} {
                dict set names $row $end $pin
            } elseif {[regexp {^FAIL (.*)$} $line -> failure]} {
                lappend failures $failure
            } elseif {[regexp $pattern $line -> clock corner mode pins macros earliest latest mean skew derated]} {
                incr clocks
                set row "$clock $corner $mode"
                lappend table [format "%-8s %-6s %-6s %6d %7d %9.1f %9.1f %9.1f %7.1f %8.1f" \
                    $clock $corner $mode $pins $macros $earliest $latest $mean $skew $derated]
                if {$pins == 0} {
                    lappend failures "$clock $corner $mode: no clock pins"
                }
                if {abs($latest - $earliest - $skew) > 0.2} {
                    lappend failures "$clock $corner $mode: skew $skew ps is not latest minus earliest"
                }
                if {$latest > $insertion_limit} {
                    lappend failures [format "%s %s %s: insertion %.1f ps exceeds %.0f ps" \
                        $clock $corner $mode $latest $insertion_limit]
                }
                if {$skew > $skew_limit} {
                    lappend failures [format "%s %s %s: skew %.1f ps exceeds %.0f ps" \
                        $clock $corner $mode $skew $skew_limit]
                }
            }
        }
        if {!$clocks} {
            lappend failures "$section: no clock figures found"
        }
        lappend details {*}$lines
    }
    if {![llength $table]} {
        lappend failures "no clock figures in any section"
    }

    # Skew is judged on the late arrivals. The spread with derates runs from the earliest early arrival to the
    # latest late one, so it adds the derates on the tree's unshared part; it is shown, not judged.
    set lines [list [format "limits: insertion %.0f ps, skew %.0f ps (late arrivals at each corner; times in ps)" \
        $insertion_limit $skew_limit] \
        [format "%-8s %-6s %-6s %6s %7s %9s %9s %9s %7s %8s" clock corner mode pins macros earliest latest mean skew derated]]
    lappend lines {*}[lsort -index 0 $table] {}
    foreach row [lsort -index 0 [dict keys $names]] {
        lappend lines [format "%-20s latest %s, earliest %s" $row [dict get $names $row latest] [dict get $names $row earliest]]
    }
    lappend lines {}
    foreach failure $failures {
        lappend lines "FAIL $failure"
    }
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    lappend lines "Clock report: $verdict" {} {*}$details
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    foreach line [lrange $lines 0 [expr {2 * [llength $table] + [llength $failures] + 4}]] {
        puts $line
    }
    puts "Clock report: written to $report"
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Measure one corner and mode
set_thread_count 4
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set parasitics [string map [list CORNER $corner] $::env(CLOCK_PARASITICS)]
set section $::env(CLOCK_SECTION)
set failures {}
set lines {}

proc finish {lines failures} {
    set handle [open $::section w]
    foreach line $lines { puts $handle $line }
    foreach failure $failures {
        puts $handle "FAIL $failure"
        puts "FAIL $failure"
    }
    puts $handle "Clock report: section done"
    close $handle
    puts "Clock report: $::corner $::mode written to $::section"
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Check the inputs before the long reads
foreach file [list $database $repository/constraints/allium_rxd_$mode.sdc] {
    if {![file exists $file]} { lappend failures "$corner $mode: $file is missing" }
}
if {$parasitics ne "estimate" && ![file exists $parasitics]} {
    lappend failures "$corner $mode: parasitics $parasitics are missing (make views writes them)"
} elseif {$parasitics ne "estimate" && [file exists $database] && [file mtime $parasitics] < [file mtime $database]} {
    lappend failures "$corner $mode: parasitics $parasitics are older than $database (make views writes them)"
}
if {[llength $failures]} { finish $lines $failures }

# Read this corner's cells
# Each corner has a session of its own, because with several corners loaded the fast corner can take the slow
# corner's delays. The fakeram's typical view serves every corner under its own derate.
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
puts "Clock report: $corner $mode, reading $database"
read_db $database
set ::clock_tree_built 1
cd $repository

# Read the parasitics and the mode's constraints
# The placement estimate serves the tree stage's database, with the flow's clock-wire layer.
if {$parasitics eq "estimate"} {
    read_sdc constraints/allium_rxd_$mode.sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    lappend lines "$corner $mode: $database on the placement estimate"
} else {
    read_spef $parasitics
    read_sdc constraints/allium_rxd_$mode.sdc
    lappend lines "$corner $mode: $database with $parasitics"
}
set_propagated_clock [all_clocks]

# Lift scan_en's case analysis in mode shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the registers behind the clock gates
# would have no arrival. The case analysis changes no delay in the tree.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    lappend lines "$corner $mode: scan_en case analysis lifted for the clock gates"
}

# Check the clock nets' parasitics
# A tree's dummy load (clkload*) drives no net and is left out.
if {$parasitics ne "estimate"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    foreach line [split $annotation \n] {
        set name [lindex [string trim $line] 0]
        if {$name eq "" || [llength [get_pins -quiet $name]] == 0} continue
        set pin [get_pins $name]
        if {[$pin net] eq "NULL"} continue
        if {[sta::is_clock $pin]} {
            lappend failures "$corner $mode: clock net driver $name has no parasitics"
            incr unannotated
        }
    }
    lappend lines "$corner $mode: $unannotated clock net drivers without parasitics"
}

# Find the register and macro clock pins
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [get_full_name [sta::find_instance [$inst getName]]] 1 }
}
set sinks [all_registers -clock_pins]
set macro_pins {}
foreach pin $sinks {
    if {[dict exists $macros [get_full_name [$pin instance]]]} { dict set macro_pins [get_full_name $pin] 1 }
}
lappend lines "$corner $mode: [llength $sinks] register and macro clock pins, [dict size $macro_pins] of them on [dict size $macros] macros"
if {![llength $sinks]} { lappend failures "$corner $mode: no register clock pins found" }
if {[dict size $macro_pins] != [dict size $macros]} {
    lappend failures "$corner $mode: [dict size $macro_pins] macro clock pins found for [dict size $macros] macros"
}

# Take the rising clock edge's late and early arrival at each pin
# The timer searches only on demand, so a slack query fills in the arrivals first. Each path tag names the
# scene, the clock and whether that clock is propagated.
sta::worst_slack -max
set late {}
set early {}
set slews {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [$vertex slew rise max]]
    set found 0
    foreach {extreme times} {max late min early} {
        set paths [$vertex path_iterator rise $extreme]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp "^\\S+ \\S+ \\^$extreme (\\S+) \\^ \\(clock (\\S+)\\)" [$path tag] -> clock propagation]} continue
            if {$propagation ne "prop"} {
                lappend failures "$corner $mode: $name: clock $clock reaches it unpropagated"
                continue
            }
            set time [sta::time_sta_ui [$path arrival]]
            if {![dict exists [set $times] $clock $name]
                || ($extreme eq "max" ? $time > [dict get [set $times] $clock $name] : $time < [dict get [set $times] $clock $name])} {
                dict set $times $clock $name $time
            }
            if {$extreme eq "max"} { incr found }
        }
        $paths finish
    }
    if {!$found} {
        lappend failures "$corner $mode: $name: no rising clock edge arrives"
        continue
    }
    foreach clock [dict keys $late] {
        if {[dict exists $late $clock $name] && (![dict exists $slews $clock] || $slew > [dict get $slews $clock])} {
            dict set slews $clock $slew
        }
    }
}

# Summarize each clock
dict for {clock pins} $late {
    set ranked [lsort -real -stride 2 -index 1 $pins]
    set times [dict values $pins]
    lassign [lrange $ranked 0 1] earliest_pin earliest
    lassign [lrange $ranked end-1 end] latest_pin latest
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    set macro_count 0
    foreach name [dict keys $pins] {
        if {[dict exists $macro_pins $name]} { incr macro_count }
    }
    set early_ranked [lsort -real -stride 2 -index 1 [dict get $early $clock]]
    lassign [lrange $early_ranked 0 1] early_pin early_time
    lappend lines [format "%s %s %s: %d pins (%d on macros), insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps, %.1f ps with derates" \
        $clock $corner $mode [llength $times] $macro_count $earliest $latest $mean $skew [expr {$latest - $early_time}]]
    lappend lines [format "    latest   %7.1f ps  %s" $latest $latest_pin]
    lappend lines [format "    earliest %7.1f ps  %s" $earliest $earliest_pin]
    lappend lines [format "    earliest early arrival %.1f ps  %s" $early_time $early_pin]
    lappend lines [format "    largest clock-pin slew %.1f ps" [dict get $slews $clock]]
    foreach {name time} [lrange $ranked end-9 end-2] {
        lappend lines [format "    late     %7.1f ps  %s" $time $name]
    }
    foreach {name time} [lrange $ranked 2 9] {
        lappend lines [format "    early    %7.1f ps  %s" $time $name]
    }
    dict for {name time} $pins {
        if {[dict exists $macro_pins $name]} {
            lappend lines [format "    macro    %7.1f ps  %+6.1f ps from the mean  %s" $time [expr {$time - $mean}] $name]
        }
    }
}
if {![dict size $late]} { lappend failures "$corner $mode: no clock arrival could be measured" }
foreach line $lines { puts $line }
finish $lines $failures

# Scan chain stitching by location

# Load the tracing procedures
source $repository/flow/scan_trace.tcl

# Sort the scan flops by clock domain
set block [ord::get_db_block]
set timer_flops {}
set core_flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    dict set domain [$inst getName] $clock
    switch $clock {
        tmr_clk { lappend timer_flops $inst }
        clk     { lappend core_flops $inst }
        default { error "Scan: [$inst getName] has no clock from a port (found '$clock')" }
    }
}
puts "Scan: [llength $core_flops] core flops, [llength $timer_flops] timer flops"

# Order flops along a serpentine over bins of the core
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {10.0 * $dbu}]
proc serpentine {flops bin} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $bin)}]
        set column [expr {int($x / $bin)}]
        if {$row % 2} { set column [expr {-$column}]; set x [expr {-$x}] }
        lappend keyed [list $row $column $x $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}
set timer_order [serpentine $timer_flops $bin]

# Keep each clock gate's flops together
# A shift path between flops of one gate sees only that gate's leaf skew. Between gates the skew
# reaches a tree's depth, and every such link needs hold buffers, so the core order takes the
# gates one at a time, in serpentine order of their flops' centre, and each gate's flops in
# serpentine order.
set gated [dict create]
foreach inst $core_flops {
    dict lappend gated [[[$inst findITerm CLK] getNet] getName] $inst
}
set centres {}
dict for {net flops} $gated {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $flops]
    set row [expr {int($sum_y / $count / ($scan_domain_bin * $dbu))}]
    set column [expr {$sum_x / $count}]
    if {$row % 2} { set column [expr {-$column}] }
    lappend centres [list $row $column $net]
}
set core_order {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $centres]] {
    lappend core_order {*}[serpentine [dict get $gated [lindex $entry 2]] $bin]
}
puts "Scan: [dict size $gated] core clock nets, taken one at a time"

# Follow each synchronizer's first stage by its second stage
# A chain must not end on a first stage, and the first stage should feed nothing but the next flop.
set successor [dict create]
foreach inst $core_order {
    set foreign 0
    foreach source [source_flops [[$inst findITerm D] getNet]] {
        set clock_pin [$source findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$source findITerm clk] }
        if {[clock_source [$clock_pin getNet]] ne "clk"} { set foreign 1 }
    }
    if {!$foreign} continue
    set next ""
    foreach load [load_flops [[$inst findITerm QN] getNet]] {
        if {[string match SDFH* [[$load getMaster] getName]] && [dict get $domain [$load getName]] eq "clk"} {
            set next $load
        }
    }
    if {$next eq ""} { error "Scan: [$inst getName] takes data from another clock but feeds no core flop" }
    dict set successor [$inst getName] $next
    puts "Scan: [$inst getName] is a synchronizer first stage, followed by [$next getName]"
}
dict for {first next} $successor {
    set index [lsearch -exact $core_order $next]
    set core_order [lreplace $core_order $index $index]
    set index [lsearch -exact $core_order [$block findInst $first]]
    set core_order [linsert $core_order [expr {$index + 1}] $next]
}

# Cut the core order into balanced chains
set core_chains [expr {$scan_chains - 1}]
set chains [dict create]
set total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    set last [lindex $core_order [expr {$end - 1}]]
    if {$chain < $core_chains - 1 && [dict exists $successor [$last getName]]} { incr end }
    dict set chains $chain [lrange $core_order $start [expr {$end - 1}]]
    set start $end
}
dict set chains $timer_chain $timer_order

# Connect each chain from scan_in to scan_out
dict for {chain flops} $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
            $output connect $net
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    puts [format "Scan: chain %2d holds %5d flops, %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

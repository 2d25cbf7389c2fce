# Allium-RXD flavour repair on the routed database
# It extracts a routed database in a session of its own, reads it with that extraction, swaps cells between the
# L, R and SL flavours on the paths that still miss setup and at the drivers of the pins that still break the
# slew or capacitance limit, and writes the result. By default it reads the route stage's route_eco.odb, writes
# its extraction to route.spef and the result to route.odb; FLAVOUR_IN, FLAVOUR_SPEF and FLAVOUR_OUT name other
# files (the flow runs it after the route stage and again after the clock trim, mk/flow.mk), FLAVOUR_NAME the
# reports' stem (route_flavour), and FLAVOUR_NETLIST also writes the DEF and the netlist without fill and taps
# beside FLAVOUR_OUT (revision B's final database).
# A swap keeps the footprint and the pin shapes, so no wire changes and the extraction stays the extraction of
# the result. The ECO's other moves time their changed nets on the placement estimate, which reads the read
# chains' nets between groups up to 73% short (route-rb9), so the last misses appear only on the extraction
# after that route.
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
set_thread_count $eco_threads
set flavour_in [expr {[info exists ::env(FLAVOUR_IN)] ? $::env(FLAVOUR_IN) : "$build/route_eco.odb"}]
set flavour_spef [expr {[info exists ::env(FLAVOUR_SPEF)] ? $::env(FLAVOUR_SPEF) : "$build/route.spef"}]
set flavour_out [expr {[info exists ::env(FLAVOUR_OUT)] ? $::env(FLAVOUR_OUT) : "$build/route.odb"}]
set flavour_name [expr {[info exists ::env(FLAVOUR_NAME)] ? $::env(FLAVOUR_NAME) : "route_flavour"}]

# Extract in a session of its own, since extraction reorders the loaded database's wires (flow/extract.tcl)
set ::env(EXTRACT_ODB) $flavour_in
set ::env(EXTRACT_SPEF) $flavour_spef
exec [info nameofexecutable] -no_init -exit $repository/flow/extract.tcl \
    > [file rootname $flavour_spef]_extract.log 2>@1
read_db $flavour_in
set ::clock_tree_built 1
prepare_timing
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports
source $repository/flow/layer_rc.tcl
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $flavour_spef
}

source $repository/flow/repair_state.tcl
proc report_flavour_state {label} {
    report_repair_state Flavour $::flavour_name $label
}
report_flavour_state before

# Record the masters, so that any change other than a flavour swap stops the stage, and copy every wire
# A swap marks the cell's nets for the global router's incremental mode, which takes their wires off (route-rb10:
# 61 nets of 14 swapped cells had none at sign-off). A swap keeps the pin shapes, so each net gets its own wire
# back afterwards.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Record each net's pins, since a net whose pins change would keep a wire that ends on another net's pin
proc flavour_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [flavour_net_pins $net]
}
set copies [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        dict set copies [$net getName] $copy
    }
}

# Swap flavours on the failing paths
# The resizer's swaps mark the changed cells' nets for the global router, which crashed in its dirty-net
# callback in a scratch session on route-rb9 until the incremental mode was started; it is never ended, so no net
# is routed again. On route-rb9's database and extraction (scratch) 42 swaps took setup at SS from -20.3 to
# +0.5 ps, and hold stayed at +10.8 ps (SS) and +7.5 ps (FF).
# Switch off every other move by name, since the repair's last gasp also sizes cells up and swaps the inputs of
# commutative cells whatever -sequence says. A swapped input keeps its wire, which then ends on the other net's pin.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $eco_flavour_margin -repair_tns 100 -max_utilization 75 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

# Swap the drivers of the nets whose pins still break the slew or capacitance limit
# The route ECO's slew repair also times its new nets on the placement estimate: in route-rb10 one of its wire
# buffers read 369 ps at its input against the 320 ps limit on the extraction. Each driver takes the fastest
# flavour of its footprint, and keeps it only if the pin's slack improves and hold at FF stays where it was.
set hold_before [sta::worst_slack -corner ff -min]
set electrical_swaps 0
foreach violator [electrical_violators $reports/${flavour_name}_violators.rpt] {
    lassign $violator pin_name slack
    set cell [violator_driver $pin_name]
    if {$cell eq ""} continue
    set old [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $old {_ASAP7_75t_SL} fast]} continue
    if {[llength [get_lib_cells -quiet */$fast]] == 0} continue
    replace_cell $cell $fast
    set now [violator_slack $reports/${flavour_name}_violators.rpt $pin_name]
    if {($now eq "met" || $now > $slack) && [sta::worst_slack -corner ff -min] >= min(0.0, $hold_before)} {
        puts "Flavour: $pin_name: driver [get_full_name $cell] from $old to $fast, slack $slack ps to $now"
        incr electrical_swaps
    } else {
        replace_cell $cell $old
        puts "Flavour: $pin_name: driver [get_full_name $cell] kept at $old, slack $slack ps ($now with $fast)"
    }
}
puts "Flavour: $electrical_swaps driver swaps for slew and capacitance"

# Count the swaps and refuse any other change
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "Flavour: [$inst getName] is new; only flavour swaps may change a routed cell here"
    }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new {}]} {
        error "Flavour: $name went from $old to $new, which is not a flavour swap"
    }
    incr swaps
}
if {[dict size $masters] != [llength [$block getInsts]]} {
    error "Flavour: the repair removed cells"
}
set rewired {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [flavour_net_pins $net]} {
        lappend rewired $name
    }
}
if {[llength $rewired] > 0 || [dict size $connections] != [llength [$block getNets]]} {
    error "Flavour: [llength $rewired] nets changed their pins ([lrange $rewired 0 9]), where only flavour swaps may\
        change a routed cell"
}
puts "Flavour: $swaps flavour swaps"

# Give every net its wire back, and stop if any net is left without the wire that it had
set restored 0
dict for {name copy} $copies {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        [odb::dbWire_create $net] append $copy
        incr restored
    }
    odb::dbWire_destroy $copy
}
set lost 0
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
        if {[dict exists $copies [$net getName]]} { incr lost }
    }
}
puts "Flavour: $restored wires given back, $unwired signal and clock nets without wires, $lost of them lost here"
if {$lost > 0} {
    error "Flavour: $lost nets lost their wires"
}
report_flavour_state after
write_db $flavour_out
if {[info exists ::env(FLAVOUR_NETLIST)] && $::env(FLAVOUR_NETLIST)} {
    set stem [file rootname $flavour_out]
    write_def $stem.def
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $stem.v
}

# Allium-RXD fill and final views
source [file dirname [info script]]/setup.tcl
source $repository/flow/settings.tcl
read_db $build/route.odb
set ::clock_tree_built 1
prepare_timing
set final $build/final
file mkdir $final

# Lift the keep-outs beside the strap pairs in the channels
# They are placement blockages (flow/channels.tcl), and the fill leaves a blockage empty: in route-rb10 the rows
# of the channels broke at them into pieces without a tap, and sign-off's LVS read 920 n-wells that reach no tap.
# A keep-out is a blockage narrower than 1.5 um over an M5 strap; the macros' blockages are wider.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
                lappend straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
set lifted 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] - [$box xMin] >= 1.5 * $dbu} continue
    foreach strap $straps {
        lassign $strap low high
        if {[$box xMax] > $low && [$box xMin] < $high} {
            odb::dbBlockage_destroy $blockage
            incr lifted
            break
        }
    }
}
puts "Final: $lifted keep-outs beside the strap pairs lifted before the fill"

# Fill the rows and write the database, the DEF and the netlist without fill and taps
source $repository/flow/final_write.tcl
fill_rows
global_connect
write_layout $final/allium_rxd

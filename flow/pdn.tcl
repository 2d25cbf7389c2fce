# Power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Align the cell straps to the bank-group channels
# Four strap pairs stand in each channel with equal margins to both macro edges, where the write multiplexers
# and hold cells draw the most current. The two channels lie eleven strap pitches apart, so both get the same
# straps, and the outer pairs stand 2.7 um from the macro edges, inside the channel rows, which begin 2.5 um from
# the edges. At ten pitches the outer pairs stood outside the rows and fed no rail in the channel, and the row
# ends read 3.47% static drop (route-rb5); the same layout with this grid read 1.89% (runs/route_rb5.rst).
# The deck bars M5 widths at even multiples of the minimum, so the straps are 13 minimum widths wide.
set strap_width 0.312
set strap_spacing 0.072
set macro_master [[ord::get_db] findMaster fakeram7_64x256]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set strap_pitch [expr {(2 * $macro_width + $channel_width + $column_gap) / 11}]
set channel_left 1e9
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $macro_master} continue
    set channel_left [expr {min($channel_left, double([[$inst getBBox] xMax]) / $dbu)}]
}
set pair_span [expr {3 * $strap_pitch + 2 * $strap_width + $strap_spacing}]
set first_strap [expr {$channel_left + ($channel_width - $pair_span) / 2 + $strap_width / 2}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_offset [expr {fmod($first_strap - $core_left, $strap_pitch)}]
puts [format "Grid: cell straps %.3f um wide every %.3f um from offset %.3f um" $strap_width $strap_pitch $strap_offset]

# Cell rails, cell straps and the top mesh that carries the supply pins
# M6 and M7 carry only the vias up to M8, so that the write-bus stubs keep their M6 tracks into the channels.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
# Feed every M5 strap each 14.4 um; the M5 run between stacks sets most of the drop.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 5.6 -pitch 14.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 5.6 -pitch 14.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# Two cut columns keep each rail stack's M3 and M4 pads 0.08 um wide. With a cut in every column across the
# 0.312 um strap, the pads were 0.288 um wide at every rail crossing and closed about 8 M3 tracks under each strap
# (runs/route_rb4.rst), and the outer pairs now stand beside the macro pin fields. At the floorplan, pdngen then
# drops the macro grid's M4-M5 vias on the lowest VSS pin of the four macros whose bottom edge is at y = 251.95 um
# (PDN-0195, 12 arrays of 5 cuts); each macro keeps its other supply pins' vias.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
# Space the stacked cuts to the deck's via spacing; pdngen's default arrays are denser. Four rows of cuts
# keep the M6 landing of each stack under the deck's largest M6 width, which the 1.6 um M8 strap would exceed.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.12 0.12} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro straps over the M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing -pitch 10.8 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.12 0.12} -max_rows 4

pdngen

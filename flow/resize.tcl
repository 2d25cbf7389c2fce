# Allium-RXD repair at placement
source [file dirname [info script]]/setup.tcl
read_db $build/global_place.odb
prepare_timing
estimate_parasitics -placement

# Free scan_mode while ports are buffered and the design is repaired
# Both steps skip a port under case analysis, which would leave the long scan_mode net unbuffered.
unset_case_analysis [get_ports scan_mode]

# Buffer the ports and distribute scan_en
buffer_ports -inputs -outputs
source $repository/flow/scan_enable_tree.tcl

# Give each constant pin a tie cell of its own beside it
# Synthesis maps the constants to one TIEHI and one TIELO cell (flow/synth.tcl, hilomap -singleton), and
# repair_design leaves a tie cell's net as it is. The TIEHI net holds the set pins of both reset synchronizers
# and the D pins of their first stages, which stand far apart in two clock domains: in route-rb15 it read 410 to
# 416 ps of slew at the timer synchronizer's pins at every corner against 320 ps.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1 $tie
}

# Repair slew, capacitance and fanout
# The buffers that repair adds in the bank-group channels go to the channels' centre lines before each
# legalization (flow/channel_centre.tcl).
source $repository/flow/channel_centre.tcl
set block [ord::get_db_block]
set placed_names [instance_names $block]
repair_design
set_case_analysis 0 [get_ports scan_mode]
puts "Resize: [centre_channel_buffers $block [new_instances $block $placed_names]] new buffers moved to the channel centres"
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement

# Repair setup with both corners loaded
repair_timing -setup -repair_tns 100 -max_utilization 70

# Repair the slew that timing repair left behind
set repaired_names [instance_names $block]
repair_design
puts "Resize: [centre_channel_buffers $block [new_instances $block $repaired_names]] new buffers moved to the channel centres"
detailed_placement -max_displacement {100 100}

write_db $build/resize.odb

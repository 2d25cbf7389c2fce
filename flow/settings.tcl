# Floorplan, scan and routing settings

# Outline
set target_utilization 0.52
set core_aspect 1.5
set core_margin 2.16
set tap_distance 25

# Port buffers, repair buffers and the scan-enable tree add about a tenth to the scan netlist's cell area before
# placement ends, so the outline counts them in to land at the target once placed.
set placement_growth 1.10

# Bank-group field
# Each channel carries both write buses and its column's read chain, about 1,550 wires, beside 1,042 macro pins.
# At 22 um these spilled over the macros, where only M6 runs across, and global routing overflowed.
set channel_width 34.0
set column_gap 2.0
set group_gap 1.08
set macro_halo 1.0

# Scan
set scan_chains 16
set timer_chain 15
# Rows of this height order the clock gates' flop groups along the chains
set scan_domain_bin 40.0

# Placement and routing
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7

# Cap the router's extra passes; the placed design needs 10
set congestion_iterations 15

# Detailed routing
# The router's own default is 64 passes; 20 bound a route that starts from overflow.
set route_iterations 20

# ECO on the routed database
# Threads are fixed so that runs repeat.
set eco_threads 12

# Clock tree
set clock_layers M5-M7
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_barred_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_macro_buffer BUFx12_ASAP7_75t_L
set clock_macro_reach 200
# Ungated registers whose clock arrives further than this from the registers' mean are hung again,
# in clusters of this size, like the macros; the hanging is corrected over a few timed rounds.
set clock_rehang_window 20
set clock_rehang_bin 20
set clock_rehang_rounds 6
set clock_rehang_per_tap 2
set clock_hang_guess 60
# Predicted delay of an unbuffered clock wire from a tree net to a hung group, per micron
set clock_hang_wire 0.3
set clock_insertion_limit 350
set clock_skew_limit 80
set hold_margin 10
set hold_cells {HB*_ASAP7_75t_L}

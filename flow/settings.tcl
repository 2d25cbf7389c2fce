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
set channel_width 14.0
set column_gap 2.0
set group_gap 1.08
set macro_halo 1.0

# Scan
set scan_chains 16
set timer_chain 15

# Placement and routing
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7

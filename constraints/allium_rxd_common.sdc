# Allium-RXD constraints shared by both modes

# Clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram has a typical view only, so its cells take twice the derate of the library cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port loads
set_load 4 [all_outputs]

# Timer tick into the core
# The tick toggles once every 160 timer cycles and is sampled by the two-flop synchronizer u_tick_sync,
# so setup is bounded to one core cycle without clock latency and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tmr_clk] -to [get_pins u_tick_sync.*/D]
set_false_path -hold -from [get_clocks tmr_clk] -to [get_pins u_tick_sync.*/D]

# Reset inputs
# rst_n and tmr_rst_n assert asynchronously into their reset synchronizers and, with scan_mode, bypass them,
# so their paths are bounded to one core cycle without clock latency and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n tmr_rst_n}]
set_false_path -hold -from [get_ports {rst_n tmr_rst_n}]

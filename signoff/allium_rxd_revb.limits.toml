# Allium-RXD, revision B: the specification's limits, the same as the base revision's
kind = "block"
kit = "asap7"

# planned size 51,000 cells; the ceiling is twice that
cells = 102000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 3.0

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tmr_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# lanes from the RS-FEC decoder, west edge
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

# segment ports to the switch core, east edge
[[timing.port]]
name = "seg*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# sideband to the transmit block, north edge
[[timing.port]]
name = "sb_*"
modes = ["func"]
output_ns = [0.0, 0.450]
load_ff = 4

# scan ports in functional mode
[[timing.port]]
name = "scan*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# sustained workload at line rate, segments delivered per 1,000 cycles
[[goal]]
figure = "bench_segments_per_kcycle"
min = 1560

# latency run without contention (isolated flits and back-to-back pairs), largest over the run
[[goal]]
figure = "bench_ack_latency_cycles"
max = 8

[[goal]]
figure = "bench_segment_latency_cycles"
max = 11

# outline at RTL freeze: 1.5 times taller than wide at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 81680

# clock tree, to match the neighbouring tiles: skew over the clock pins on the extracted layout, every mode and corner
[[goal]]
figure = "clock_skew_ns"
max = 0.080

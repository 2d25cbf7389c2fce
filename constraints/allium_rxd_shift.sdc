# Allium-RXD constraints, mode shift

# Core clock
create_clock -name clk -period 10000 [get_ports clk]

# Link-timer clock
create_clock -name tmr_clk -period 10000 [get_ports tmr_clk]

# Hold the scan controls for shift
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode so that the reset synchronizers are bypassed as in test
set_case_analysis 1 [get_ports scan_mode]

source constraints/allium_rxd_common.sdc

# Drivers of every input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set timer_clock [at_mean_arrival tmr_clk]

# Core inputs
set core_inputs [get_ports {lane*_data* lane*_valid lane*_marker seg0_ready seg1_ready scan_in[0] scan_in[1]
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# Core outputs
set core_outputs [get_ports {seg*_valid seg*_data* seg*_tag* sb_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Timer chain
set_input_delay {*}$timer_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$timer_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$timer_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$timer_clock -min 0 [get_ports {scan_out[15]}]

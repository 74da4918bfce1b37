# CLOCK
# The 1.2 GHz grade. Uncertainty, derates and port budgets stay those of the base part, because
# they stand for the library views, the neighbour's clock-to-output and the abutment wire.
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# scan_mode is tied low in the system, so the reset bypass from the rst_n pin is no functional path.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ring_inputs [get_ports {ring_in_valid ring_in_type[*] ring_in_data[*] ring_out_credit}]
set ring_outputs [get_ports {ring_in_credit ring_out_valid ring_out_type[*] ring_out_data[*]}]
set_input_delay {*}$outside -max 330 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 330 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

set host_inputs [get_ports {host_in_valid host_in_data[*] host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*]}]
set_input_delay {*}$outside -max 470 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 470 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 470 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift mode selects SI on every scan flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# In shift mode these ports are driven and read by registers of the neighbours and of the top that
# shift on the same clock, so they keep the hold budgets of mode func.
set_input_delay {*}$outside -max 2000 [get_ports {ps1_in[*] ps2_in[*] bs_in[*] cf_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {ps1_in[*] ps2_in[*] bs_in[*] cf_in[*]}]
set_input_delay {*}$outside -max 2000 [get_ports {win_stage2[*] win_stage1[*] win_valid win_swap position[*] rst_n}]
set_input_delay {*}$outside -min 20 [get_ports {win_stage2[*] win_stage1[*] win_valid win_swap position[*] rst_n}]
set_output_delay {*}$outside -max 2000 [get_ports {ps1_out[*] ps2_out[*] bs_out[*] cf_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {ps1_out[*] ps2_out[*] bs_out[*] cf_out[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {res_data[*] out_data[*] out_valid}]
set_output_delay {*}$outside -min -20 [get_ports {res_data[*] out_data[*] out_valid}]

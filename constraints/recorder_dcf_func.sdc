# CLOCKS
set core_period 904.224

create_clock -name clk -period $core_period [get_ports clk]

# The bus clock is clk divided by two outside the block, so its rising edges fall on every other clk rising edge.
create_clock -name s_axi_aclk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports s_axi_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 50 ps apart, either way round, which the interface note sets as an
# integration limit. Paths between the clocks carry that offset on top of their uncertainty.
set port_offset 50
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {27 + $port_offset}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $port_offset}]
}

# MODE
# Functional mode holds the scan enable and every clock gate's test enable low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their cells get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# PORT ELECTRICALS
# The hand-off timing views are written without drivers, since write_timing_model adds the clock port's
# driver to every arc.
if { ![info exists ::timing_views] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival s_axi_aclk]

# ADC AND DAC
set_input_delay {*}$core_clock -max 362 [get_ports {adc_stage1[*] adc_stage2[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {adc_stage1[*] adc_stage2[*]}]
set_output_delay {*}$core_clock -max 362 [get_ports {dac_test[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {dac_test[*]}]

# DECIMATOR
set_output_delay {*}$core_clock -max 407 [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {dec_data[*] dec_valid}]

# SCAN AND TEST
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 362 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 362 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$bus_clock -max 904 $axi_inputs
set_input_delay {*}$bus_clock -min 0 $axi_inputs
set_output_delay {*}$bus_clock -max 904 $axi_outputs
set_output_delay {*}$bus_clock -min 0 $axi_outputs

# CORE REQUEST HANDSHAKE
# The AXI slave sets a request's address, data and direction at least three bus clock edges before it raises
# request, and the core port takes them only at the clk edge that first finds request high in its idle state.
# That edge falls between two bus clock edges, so no field changes at an edge where the core port uses it,
# and a capture that races a change at a shared edge is overwritten before any use. The response data and
# error go the other way with acknowledge. Request and acknowledge keep their hold checks. An assertion in
# the core port and one in the top level check in every bench run that the fields do not change at an
# edge that uses them.
# The waivers end at the other clock's register D pins, so that a scan output or an SI pin that such a
# register feeds keeps its check.
foreach {clock name} {clk core_data_inputs s_axi_aclk bus_data_inputs} {
  set $name {}
  foreach pin [all_registers -edge_triggered -data_pins -clock [get_clocks $clock]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend $name $pin
    }
  }
}
set_false_path -hold -from [get_cells {u_axi_slave.address* u_axi_slave.write_data* u_axi_slave.request_write*}] \
  -to $core_data_inputs
set_false_path -hold -from [get_cells {u_core_port.response_data* u_core_port.response_error*}] \
  -to $bus_data_inputs

# ASYNCHRONOUS RESETS
# rst_n and s_axi_aresetn may change at any time, so their input delays only give the timer a start point.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$bus_clock 0 [get_ports s_axi_aresetn]

# Each reset feeds a two-stage synchronizer, so one clk period bounds its wire in place of a setup check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# A synchronizer input has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# As for rst_n, one clk period bounds the wire to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports s_axi_aresetn]
# As for rst_n, the synchronizer input has no hold requirement.
set_false_path -hold -from [get_ports s_axi_aresetn]

# The raw s_axi_aresetn also forces the AXI READY and VALID outputs low through one gate each. Its effect
# must reach the master within one bus clock period, the master's own 904 ps included.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports s_axi_aresetn] -to [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]

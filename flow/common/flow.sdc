source $::env(FUNC_SDC)

# Leave the test pins free in the flow, so that repair also sees the shift paths into SI and SE.
unset_case_analysis [get_ports {scan_en test_mode}]

# Shift mode gives the scan inputs no hold budget, because the top's scan pins drive them, so the
# flow repairs their paths to that bound in every mode.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports "[lindex $::env(SCAN_CHAIN_PORTS) 0]\[*\]"]

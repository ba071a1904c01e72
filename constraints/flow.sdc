# Layout constraints

# Functional mode
source constraints/func.sdc

# Test pins
# Free scan_en and test_mode, so that repair during layout also times the shift and reset bypass paths and fixes their hold.
unset_case_analysis [get_ports {scan_en test_mode}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 4.25 [get_ports {scan_en test_mode}]
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$reg_clock -max 4.25 -add_delay [get_ports {scan_en test_mode}]

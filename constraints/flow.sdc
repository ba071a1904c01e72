# Layout constraints

# Functional mode
source constraints/func.sdc

# Scan enable
# Free scan_en, so that repair during layout also times the shift paths and fixes their hold.
unset_case_analysis [get_ports scan_en]
# Give scan_en most of the cycle, because it is static while a chain shifts and only its buffer tree must settle.
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 1.0 [get_ports scan_en]
set reg_clock [at_mean_arrival clk_reg]
set_input_delay {*}$reg_clock -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_clock -max 1.0 -add_delay [get_ports scan_en]

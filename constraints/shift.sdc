# Scan shift mode

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# Case analysis
# Hold scan_en high, so that every flop takes its scan input and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so that the reset pins reach the flops past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets and exceptions
source constraints/common.sdc

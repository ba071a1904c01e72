# Functional mode

# Clocks
create_clock -name clk_core -period 8.5 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# Case analysis
# Hold scan_en low, so that no chain shifts and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so that both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {core*_in_valid core*_in_data[*] core*_out_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {link_*_in_valid link_*_in_data[*] link_*_out_ready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_reg rst_core_n rst_reg_n age_tick scan_en test_mode scan_in[*]}]

# Loads
set_load 0.010 [get_ports {core*_in_ready core*_out_valid core*_out_data[*]}]
set_load 0.020 [get_ports {link_*_in_ready link_*_out_valid link_*_out_data[*]}]
set_load 0.010 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# Budgets and exceptions
source constraints/common.sdc

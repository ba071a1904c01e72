# Constraints of both modes

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers. Set the
# clocks, case analysis, drivers, loads and derates before this point, or the
# arrival is measured on the wrong network once the clock tree is built.
source /opt/signoff/sdc.tcl

# Core ports
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {core*_in_valid core*_in_data[*] core*_out_ready}]
set core_outputs [get_ports {core*_in_ready core*_out_valid core*_out_data[*]}]
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$core_clock -max 3.4 $core_inputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_output_delay {*}$core_clock -max 3.4 $core_outputs

# Link ports
set link_inputs [get_ports {link_*_in_valid link_*_in_data[*] link_*_out_ready}]
set link_outputs [get_ports {link_*_in_ready link_*_out_valid link_*_out_data[*]}]
set_input_delay {*}$core_clock -min 0.0 $link_inputs
set_input_delay {*}$core_clock -max 4.25 $link_inputs
set_output_delay {*}$core_clock -min 0.0 $link_outputs
set_output_delay {*}$core_clock -max 4.25 $link_outputs

# Register port
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_input_delay {*}$reg_clock -max 18.0 $reg_inputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs
set_output_delay {*}$reg_clock -max 18.0 $reg_outputs

# Scan ports
# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg, in the order that
# stitching assigns them. Each scan port gets half a core period outside. The
# same budget holds in functional mode, where scan_out shows the last flop of
# its chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_input_delay {*}$core_clock -max 4.25 $core_scan_in
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$core_clock -max 4.25 $core_scan_out
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -max 4.25 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -max 4.25 [get_ports {scan_out[7]}]

# Resets
# Bound the core reset pin by one core period into its synchronizer. In test mode it also reaches the reset pins of the flops and the gating of the handshake outputs.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_core_n]
# Skip removal at the pin, because functional mode synchronizes assertion and release, and the pin stays high while chains shift.
set_false_path -hold -from [get_ports rst_core_n]
# Bound the register-port reset by one clk_reg period into its synchronizer. In test mode it also reaches the reset pins of the flops and the gating of reg_ack.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_reg_n]
# Skip removal at the pin, because functional mode synchronizes assertion and release, and the pin stays high while chains shift.
set_false_path -hold -from [get_ports rst_reg_n]

# Age tick
# Bound the age tick toggle by one core period into its two-flop synchronizer.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports age_tick]
# Skip hold on the age tick, which changes at any time and is taken by a synchronizer.
set_false_path -hold -from [get_ports age_tick]

# Register-port crossing
# Bound the request level and the held address and write data by one core period, so that the data settles before the synchronized request.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Skip hold from clk_reg to clk_core, which are asynchronous.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Bound the acknowledge level and the held read data by one core period, so that the data settles before the synchronized acknowledge.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Skip hold from clk_core to clk_reg, which are asynchronous.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

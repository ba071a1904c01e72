# Layout settings of the fast grade (clk_core at 7.5 ns)
# Read at the end of settings.tcl and settings_route.tcl through FLOW_EXTRA;
# every setting not named here is the base revision's.

# SRAM clock offset
# The sparse banks' input slack is measured before repair, when their address
# logic is far short, so they got no offset. In the first layout at 7.5 ns
# the sign-off read their inputs at +0.23 and +0.28 ns and their reads at
# +0.017 and +0.03 ns, with the macro clocked 0.12 ns after its registers.
# Every SRAM is therefore clocked at least 0.1 ns ahead, and repair takes the
# input side.
set sram_offset_min 0.1

# Input FIFOs at their ports' edge
# Each input FIFO stands in a box 120 um deep at its input pins (global
# placement), so that the input data, which the workload moves while valid is
# low, drives short wires, and the head registers drive the long ones.
set input_region_depth 120.0

# Room for the routed balance's larger buffers
# In the north band, beside the input FIFOs' boxes, the rows hold no room for
# a larger buffer within the base revision's 20 um of the clock buffers
# above the latest registers, so the balance may place one up to 40 um away.
set balance_reach 40.0

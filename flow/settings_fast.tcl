# Layout settings of the fast grade (clk_core at 7.5 ns)
# Read at the end of settings.tcl and settings_route.tcl through FLOW_EXTRA;
# every setting not named here is the base revision's.

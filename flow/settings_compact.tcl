# Layout settings of the compact derivative (spike_router_compact)
# Read at the end of settings.tcl and settings_route.tcl through FLOW_EXTRA;
# every setting not named here is the base revision's. The arithmetic of the
# outline and the floorplan's route demand are in doc/plan.rst (Compact
# derivative).

# Outline
# The scan-inserted netlist of commit 7137bad's sources has 661,944 um2 of
# cells with scan flops and 919,289 um2 of macros. At 65% over the core less
# the keep-out that asks for 2,432,666 um2, which the bisection of
# floorplan.tcl gives as a core of 1,854.72 x 1,383.48 um. Rounded to the
# nearest site that reads 64.99%, so the core is frozen one site narrower:
# 1,854.24 x 1,383.48 um, a die of 1,874.40 x 1,406.16 um (2,635,706 um2,
# 4:3 within 0.03%), keep-out 375.36 um, 65.01%.
set start_utilization 0.65
set start_utilization_floor 1
set frozen_core {1854.24 1383.48}
set die_area_max 2645000

# Macro places
set macro_script flow/macros_compact.tcl
set floorplan_plan compact
set west_strip_width 110.0
set east_strip_width 130.0
set macro_pair_gap 4.8
set sram_turned_grid 1

# Layout settings of the compact derivative (spike_router_compact)
# Read at the end of settings.tcl and settings_route.tcl through FLOW_EXTRA;
# every setting not named here is the base revision's. The arithmetic of the
# outline and the floorplan's route demand are in doc/plan.rst (Compact
# derivative).

# Outline
# Frozen from the scan-inserted netlist of commit 7137bad's sources at 65%
# or more, as doc/plan.rst (Compact derivative) derives it
set start_utilization 0.65
set start_utilization_floor 1
set frozen_core {1851.36 1379.70}
set die_area_max 2645000

# Macro places
set macro_script flow/macros_compact.tcl
set floorplan_plan compact
set west_strip_width 110.0
set east_strip_width 130.0
set macro_pair_gap 4.8
set sram_turned_grid 1

# Standard-cell Liberty
# The layout is timed with the flow platform's standard-cell Liberty, which
# the sign-off reads, in place of the kit's newer one. On the placed design
# the kit's read every compared path up to 0.26 ns slower (run
# liberty-compare-1), which at 65% costs repair area and power and set the
# fast grade's first SRAM offsets wrong. The SRAM views stay the kit's.
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters { lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
if {[info exists fast_libs]} {
  set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
  set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
  foreach master $sram_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
    lappend typical_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
  }
}

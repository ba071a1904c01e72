# Hand-off constraints read alone
#
# Run in OpenSTA (sta -no_splash -exit) with VIEW_DIR, VIEW_CORNER and
# VIEW_MODE set. Reads the view's netlist, the kit's Liberty files of the
# corner, the view's SPEF and one hand-off SDC, as a top-level tool would,
# and fails on negative slack or on no timed path.

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sdc $view_dir/spike_router_${mode}_$corner.sdc
foreach file [list $view_dir/spike_router.v $view_dir/spike_router_$corner.spef $sdc] {
  if {![file exists $file]} {
    puts "read_views: FAIL, $file does not exist"
    exit 1
  }
}

# Read the design
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_suffix.lib
}
read_verilog $view_dir/spike_router.v
link_design spike_router
read_spef $view_dir/spike_router_$corner.spef

# Read the constraints
# The make rule fails on any warning or error that reading prints.
read_sdc $sdc

# Time every check
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set result [expr {$setup >= 0 && $hold >= 0 && $setup < 1e6 ? "PASS" : "FAIL"}]
puts [format "read_views: %s %s %s, setup %.3f ns, hold %.3f ns: %s" \
  $view_dir $mode $corner $setup $hold $result]
exit [expr {$result eq "PASS" ? 0 : 1}]

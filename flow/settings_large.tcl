# Layout settings of the large-table derivative (spike_router_large)
# Read at the end of settings.tcl and settings_route.tcl through FLOW_EXTRA;
# every setting not named here is the base revision's. The outline's
# arithmetic and the floorplan's route demand are in doc/plan.rst
# (Large-table derivative).

# SRAMs
set sram_masters {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set sram_lefs [lmap master $sram_masters { string cat $kit_dir/sg13g2_sram/lef/$master.lef }]

# Outline
set start_utilization 0.52
# Frozen from the scan-inserted netlist (663,590 um2 of cells) at 52%: the
# bisection's core less three sites, which gives 52.00% in place of 51.97%
set frozen_core {2487.36 1859.76}
set die_area_max 4750000

# Standard-cell Liberty
# Timed with the flow platform's standard-cell Liberty, which the sign-off
# reads, as for the compact derivative. The SRAM views stay the kit's.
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

# Macro places
# The base revision's rows, with the taller banks. The centre channel is
# 920 um wide, twice the base's, so it gets no density limit, which would also
# keep the spare clusters out of reach of its middle.
set channel_max_density ""

# Spare cells
# Nine kinds in 75 clusters came to 2.06% of the placed logic cells on this
# die, and a repair buffer placed after the clusters stood 152.8 um from two
# kinds (run large-7). The buffer kind is left out, since the delay cell is a
# buffer too, and the clusters are laid 4 um closer than the base's.
set spare_cells [dict remove $spare_cells buf]
set spare_design_reach 128.0

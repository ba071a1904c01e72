# Layout settings

# Inputs
set design spike_router
set result_dir build/pnr
if {[info exists ::env(PNR_DIR)]} { set result_dir $::env(PNR_DIR) }
set netlist build/synth/spike_router.v
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
set sdc_layout constraints/flow.sdc
if {[info exists ::env(SDC_LAYOUT)]} { set sdc_layout $::env(SDC_LAYOUT) }
set sdc_func constraints/func.sdc
if {[info exists ::env(SDC_FUNC)]} { set sdc_func $::env(SDC_FUNC) }
set sdc_shift constraints/shift.sdc
if {[info exists ::env(SDC_SHIFT)]} { set sdc_shift $::env(SDC_SHIFT) }
set sdc_common constraints/common.sdc
if {[info exists ::env(SDC_COMMON)]} { set sdc_common $::env(SDC_COMMON) }
set threads 4

# Kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Take the flow platform's technology LEF, which sign-off also reads, so that
# the grid's TopVia1 arrays use a via rule that both know (viagen56).
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(SRAMS)]} { set sram_masters $::env(SRAMS) }
set slow_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend sram_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set site CoreSite
set row_height 3.78
set site_width 0.48

# Floorplan
set start_utilization 0.52
set aspect_width 4
set aspect_height 3
set core_margin_x 10.08
set core_margin_y 11.34
set keepout_fraction 0.2
# Core frozen at RTL freeze from 659,832 um2 of scan-inserted cells at 52%
set frozen_core {2071.68 1546.02}
set spine_height 300.0
# Macro places, blockages and density limits of the floorplan
set macro_script flow/macros_base.tcl
set floorplan_plan base
set macro_back_gap 3.78
set macro_side_gap 4.8
set macro_halo 4.0
set channel_max_density 45
set eco_reserve_width 240.0
set eco_reserve_height 120.0
set eco_reserve_max_density 40
set eco_cells 300

# Pins
set pin_layer_north Metal4
set pin_layer_south Metal4
set pin_layer_west Metal3
set pin_group_gap 12.0
set pin_edge_clearance 20.0

# Power grid
set rail_width 0.44
set topmetal_width 3.0
set topmetal_pitch 75.0
set topmetal_offset 18.75
set macro_metal5_width 2.0
set macro_metal5_pitch 24.0
set macro_metal5_offset 6.0

# Scan
set scan_chains_core 7
set scan_chains_reg 1
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set scan_strip_height 45.36
set scan_out_buffer sg13g2_buf_2
set sync_first_stage {*sync*stage1* *reset_sync*stage?0?* *_reset?stage?0?*}

# Spare cells
# The design reach, from a cluster's centre to the cells it serves, leaves
# 18 um of the 150 um plan for the cluster's half width and for legalization.
set spare_cells {
  inv sg13g2_inv_2 nand sg13g2_nand2_1 nor sg13g2_nor2_1 andor sg13g2_a21o_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_2 delay sg13g2_dlygate4sd3_1 flop sg13g2_sdfrbpq_1
  tielo sg13g2_tielo tiehi sg13g2_tiehi
}
set spare_design_reach 132.0
set spare_pattern spare_*

# Placement
set place_density 0.62
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
set signal_layers Metal2-Metal5
set max_fanout 8
set count_exclude {sg13g2_fill_* sg13g2_decap_*}
# Input FIFOs and their ports, and the box that holds each FIFO at its ports'
# edge in global placement (depth from the core's edge; 0 for none)
set input_fifo_ports {
  g_input[0] core0 g_input[1] core1 g_input[2] core2 g_input[3] core3
  g_input[4] link_n g_input[5] link_s g_input[6] link_e g_input[7] link_w
}
set input_region_depth 0
set input_region_margin 12.0

# Estimates
set supply_voltage 1.08
set ir_activity 0.2
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.3 Metal5 0.2}

# Settings of a level that differ from these, such as the fast grade's, in a
# file of their own named by FLOW_EXTRA; settings_route.tcl reads it again
if {[info exists ::env(FLOW_EXTRA)] && $::env(FLOW_EXTRA) ne ""} { source $::env(FLOW_EXTRA) }

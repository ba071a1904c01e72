# Back-end settings

# Threads
set route_threads 6
if {[info exists ::env(ROUTE_THREADS)]} { set route_threads $::env(ROUTE_THREADS) }

# Corners
# Only the slow corner is read in the front half. Here the fast corner joins it,
# so that hold is repaired at both.
set fast_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typical_libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  lappend typical_libs $kit_dir/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set extraction_rules $platform_dir/rcx_patterns.rules

# Extraction as sign-off takes it
# The kit's rules and via resistances, with capacitance 12% above nominal at
# the slow corner and 12% below at the fast one, as in the sign-off's
# parasitics of run clock-5. The clock is balanced and judged on these.
set signoff_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set signoff_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set signoff_cap_scale {slow 1.12 fast 0.88}

# Ports
set port_buffer sg13g2_buf_2

# Clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_trunk_buffer sg13g2_buf_16
set cts_root_at west
set cts_wide_nets 0
set cts_small_branch_buffer sg13g2_buf_8
set cts_small_branch_span 200.0
set cts_mid_buffer sg13g2_buf_8
set cts_leaf_buffer sg13g2_buf_4
set cts_gated_leaf_buffer sg13g2_buf_8
set cts_leaf_span 150.0
set cts_gate_size 64
set cts_gate_span 250.0
set cts_free_mid_span 300.0
set cts_gate_root_buffer sg13g2_buf_8
set cts_builder_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_skew 0.20
set cts_small_clock_buffer sg13g2_buf_8
set cts_delay_cells {clk_core {sg13g2_buf_2 0.25} clk_reg {sg13g2_buf_8 0.12}}
set cts_leaf_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_mid_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_free_mid_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_trim_delay_buffer sg13g2_buf_2
set cts_delay_min 0.12
set cts_trim_window 0.06
set cts_late_window 0.02

# Clock balance on the routed layout
set balance_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_target 0.14
set balance_step 0.001
set balance_passes 200
set balance_rounds 3
set balance_max_slew 0.15
set balance_reach 20.0
# Delay a whole early group from above its leaves where the leaves alone
# can't be moved
set balance_parent_delay 0

# Hold guard after the balance
# A pin under zero hold slack takes the first of these cells that lifts it to
# hold_margin, or the last that setup allows. More misses than the cell limit
# stop the stage without a repair, because a tree change that costly wants
# the tree built again rather than padded.
set balance_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set balance_hold_rounds 3
set balance_hold_max_cells 300

# A test of the guard can replace the constraints' hold uncertainty of every
# clock with BALANCE_HOLD_UNCERTAINTY (ns).
set balance_hold_uncertainty ""
if {[info exists ::env(BALANCE_HOLD_UNCERTAINTY)]} { set balance_hold_uncertainty $::env(BALANCE_HOLD_UNCERTAINTY) }

# SRAM clock offset
set sram_clock_pin A_CLK
set sram_offset_max 0.5
set sram_setup_reserve 0.1
set sram_tap_radius 400.0
set cts_sram_tap_buffer sg13g2_buf_8
set sram_tap_delay 0.15
# Least offset of every SRAM whatever its input slack before repair, empty for none
set sram_offset_min ""

# Clock targets
set plan_skew 0.20
set plan_insertion 1.5
# The routed balance works the late end down to this, because routing its
# changes has moved the late end later than the old wires showed
set balance_insertion_aim [expr {$plan_insertion - 0.01}]

# Repair
set setup_margin 0.0
set hold_margin 0.1
set rebuffer_chain_length 4

# Global route
set route_layers Metal1-Metal5
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_wns_limit -0.3

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Detailed route
set route_seed 0

# Fill
# Plain fill only, because the decap cells break M1.b in the kit's deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views
set view_dir build/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }

# A level's own settings, as at the end of settings.tcl
if {[info exists ::env(FLOW_EXTRA)] && $::env(FLOW_EXTRA) ne ""} { source $::env(FLOW_EXTRA) }
if {[info exists ::env(ROUTE_EXTRA)] && $::env(ROUTE_EXTRA) ne ""} { source $::env(ROUTE_EXTRA) }

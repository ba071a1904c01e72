# Macro places of the compact derivative's floorplan, sourced by floorplan.tcl
#
# The population banks keep two rows facing a spine, because a bank is 784 um
# wide and two of them fill all but 286 um of the core's width whatever their
# order. What the rows' channel must carry was counted from the netlist by
# flow/cut_demand.py (doc/plan.rst, Compact derivative): with the axon banks
# on the upper row, as in the base revision, its channel would carry 460 nets
# against 695 tracks, and the spine would have 84% of its area in cells.
# The axon banks therefore stand in the spine at its east end, which takes
# their 110 nets off the upper channel (350 nets, 50% of its tracks) and gives
# the north band back to the core ports. The sparse banks stay under the lower
# row at the west end, where the keep-out leaves the south band taller than
# the link units need (477 nets, 69% of the lower channel's tracks).

# Population rows
# Banks 2 and 3 face up into the spine from below, banks 0 and 1 face down into it
# from above. Bank 3 stands on the keep-out, so the lower row starts at its top edge.
set wide [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set narrow [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set wide_width [ord::dbu_to_microns [$wide getWidth]]
set narrow_width [ord::dbu_to_microns [$narrow getWidth]]
set sram_height [ord::dbu_to_microns [$wide getHeight]]

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set lower_row [expr {ceil($keepout_side / $row_height) * $row_height}]
set upper_row [expr {ceil(($lower_row + $sram_height + $spine_height) / $row_height) * $row_height}]
set east_column [expr {$core_right - $wide_width}]

place_macro -macro_name [lindex $population_banks 0] -location [list $core_left $upper_row] -orientation R0 -exact
place_macro -macro_name [lindex $population_banks 1] -location [list $east_column $upper_row] -orientation R0 -exact
place_macro -macro_name [lindex $population_banks 2] -location [list $core_left $lower_row] -orientation MX -exact
place_macro -macro_name [lindex $population_banks 3] -location [list $east_column $lower_row] -orientation MX -exact

# Sparse banks under the lower row at the west end, facing the south band
# Their address comes from the walkers through the lower channel, as in the
# base revision, and their read data goes into capture flops below them.
set sparse_row [expr {$lower_row - $macro_back_gap - $sram_height}]
set second_column [expr {$core_left + $narrow_width + $macro_side_gap}]
place_macro -macro_name [lindex $sparse_banks 0] -location [list $core_left $sparse_row] -orientation R0 -exact
place_macro -macro_name [lindex $sparse_banks 1] -location [list $second_column $sparse_row] -orientation R0 -exact

# Axon banks in the spine at its east end, facing up
# They stand axon_lift above bank 3's pin row, which leaves that row's capture
# flops their strip, and face the strip under bank 1's pin row, where the
# lookup's capture and tag compare sit. Nothing stands in front of a pin row.
set axon_row [expr {ceil(($lower_row + $sram_height + $axon_lift) / $row_height) * $row_height}]
set axon_east [expr {$core_right - $narrow_width}]
set axon_west [expr {$axon_east - $macro_side_gap - $narrow_width}]
place_macro -macro_name [lindex $axon_banks 0] -location [list $axon_west $axon_row] -orientation MX -exact
place_macro -macro_name [lindex $axon_banks 1] -location [list $axon_east $axon_row] -orientation MX -exact

foreach inst $macros { $inst setPlacementStatus FIRM }
puts [format "floorplan: sparse row %.2f, lower row %.2f, axon row %.2f, upper row %.2f, channel %.2f um" \
  $sparse_row $lower_row $axon_row $upper_row [expr {$east_column - $core_left - $wide_width}]]
puts [format "floorplan: strips of %.2f um under the axon banks and %.2f um over them, north band %.2f um" \
  [expr {$axon_row - $lower_row - $sram_height}] [expr {$upper_row - $axon_row - $sram_height}] \
  [expr {$core_margin_y + $core_height - $upper_row - $sram_height}]]

# Block the keep-out
block_keepout

# Close the slivers beside the macros
# Gaps of a few microns hold too few Metal2 to Metal4 tracks for the nets that
# crowd into them, so they are closed as in the base revision.
foreach row [list $lower_row $upper_row] {
  obstruct [list 0 $row $core_left [expr {$row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
  obstruct [list $core_right $row $die_width [expr {$row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
}
set pair_right [expr {$second_column + $narrow_width}]
obstruct [list 0 $sparse_row $core_left [expr {$sparse_row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
obstruct [list [expr {$core_left + $narrow_width}] $sparse_row $second_column [expr {$sparse_row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
obstruct [list $core_left [expr {$sparse_row + $sram_height}] $pair_right $lower_row] {Metal1 Metal2 Metal3 Metal4}
obstruct [list $core_right $axon_row $die_width [expr {$axon_row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
obstruct [list [expr {$axon_west + $narrow_width}] $axon_row $axon_east [expr {$axon_row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}

# Cut rows under macros and the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Limit density in the rows' channel
# Every north-south net squeezes between the population banks here, and the clock
# tree and repair need room for buffers beside the pin rows.
set channel_left [expr {$core_left + $wide_width + $macro_halo}]
set channel_right [expr {$east_column - $macro_halo}]
foreach row [list $lower_row $upper_row] {
  create_blockage -region [list $channel_left $row $channel_right [expr {$row + $sram_height}]] \
    -max_density $channel_max_density
}

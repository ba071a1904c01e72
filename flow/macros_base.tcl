# Macro places of the base revision's floorplan, sourced by floorplan.tcl
#
# Population banks in two rows facing a spine, the axon banks on the upper
# row and the sparse banks under the lower row, both at the west end.

# Place the population rows
# Banks 2 and 3 face up into the spine from below, banks 0 and 1 face down into it
# from above. Bank 3 stands on the keep-out, so the lower row starts at its top edge.
set wide [$db findMaster [lsearch -inline $sram_masters *x64_*]]
set narrow [$db findMaster [lsearch -inline $sram_masters *x32_*]]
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

# Place the axon and sparse banks back to back with the rows
# Axon banks sit on the upper row and face the north band, sparse banks hang under
# the lower row and face the south band, so no macro covers another one's pins.
set axon_row [expr {$upper_row + $sram_height + $macro_back_gap}]
set sparse_row [expr {$lower_row - $macro_back_gap - $sram_height}]
set second_column [expr {$core_left + $narrow_width + $macro_side_gap}]

place_macro -macro_name [lindex $axon_banks 0] -location [list $core_left $axon_row] -orientation MX -exact
place_macro -macro_name [lindex $axon_banks 1] -location [list $second_column $axon_row] -orientation MX -exact
place_macro -macro_name [lindex $sparse_banks 0] -location [list $core_left $sparse_row] -orientation R0 -exact
place_macro -macro_name [lindex $sparse_banks 1] -location [list $second_column $sparse_row] -orientation R0 -exact

foreach inst $macros { $inst setPlacementStatus FIRM }
puts [format "floorplan: sparse row %.2f, lower row %.2f, upper row %.2f, axon row %.2f, channel %.2f um" \
  $sparse_row $lower_row $upper_row $axon_row [expr {$east_column - $core_left - $wide_width}]]

# Block the keep-out
block_keepout

# Close the slivers beside the macros
# Gaps of a few microns hold too few Metal2 to Metal4 tracks for the nets that
# crowd into them, which overflowed at both side edges. Closing them sends the
# north-south traffic through the centre channel.
set pair_right [expr {$second_column + $narrow_width}]
foreach row [list $lower_row $upper_row] {
  obstruct [list 0 $row $core_left [expr {$row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
  obstruct [list $core_right $row $die_width [expr {$row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
}
foreach row [list $sparse_row $axon_row] {
  obstruct [list 0 $row $core_left [expr {$row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
  obstruct [list [expr {$core_left + $narrow_width}] $row $second_column [expr {$row + $sram_height}]] {Metal1 Metal2 Metal3 Metal4}
}
obstruct [list $core_left [expr {$sparse_row + $sram_height}] $pair_right $lower_row] {Metal1 Metal2 Metal3 Metal4}
obstruct [list $core_left [expr {$upper_row + $sram_height}] $pair_right $axon_row] {Metal1 Metal2 Metal3 Metal4}

# Cut rows under macros and the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Limit density in the centre channel
# Every north-south net squeezes between the population banks here, and the clock
# tree and repair need room for buffers beside the pin rows.
set channel_left [expr {$core_left + $wide_width + $macro_halo}]
set channel_right [expr {$east_column - $macro_halo}]
if {$channel_max_density ne ""} {
  foreach row [list $lower_row $upper_row] {
    create_blockage -region [list $channel_left $row $channel_right [expr {$row + $sram_height}]] \
      -max_density $channel_max_density
  }
}

# Reserve room at the walkers for the disable-mask ECO
set spine_middle [expr {($lower_row + $sram_height + $upper_row) / 2.0}]
set channel_middle [expr {($channel_left + $channel_right) / 2.0}]
create_blockage -max_density $eco_reserve_max_density -region [list \
  [expr {$channel_middle - $eco_reserve_width / 2}] [expr {$spine_middle - $eco_reserve_height / 2}] \
  [expr {$channel_middle + $eco_reserve_width / 2}] [expr {$spine_middle + $eco_reserve_height / 2}]]

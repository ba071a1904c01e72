# Compact derivative's macro places

set wide [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set narrow [$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set wide_width [ord::dbu_to_microns [$wide getWidth]]
set narrow_width [ord::dbu_to_microns [$narrow getWidth]]
set sram_height [ord::dbu_to_microns [$wide getHeight]]

set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

proc snap_x {value} { upvar #0 site_width site; return [expr {round($value / $site) * $site}] }
proc snap_y {value} { upvar #0 row_height row; return [expr {ceil($value / $row - 1e-9) * $row}] }

# Middle zone
# The upright banks start on the first row above the keep-out, because the
# east pair and the axon banks stand over its columns.
set zone_bottom [snap_y $keepout_side]
set zone_top [expr {$zone_bottom + $wide_width}]

# Columns, west to east
set west_pair [snap_x [expr {$core_left + $west_strip_width}]]
set west_inner [snap_x [expr {$west_pair + $sram_height + $macro_pair_gap}]]
set spine_left [expr {$west_inner + $sram_height}]
set axon_column [expr {$core_right - $sram_height}]
set east_outer [snap_x [expr {$axon_column - $east_strip_width - $sram_height}]]
set east_inner [snap_x [expr {$east_outer - $macro_pair_gap - $sram_height}]]
set spine_right $east_inner

# Population banks, upright (R90 faces east, R270 faces west)
place_macro -macro_name [lindex $population_banks 2] -location [list $west_pair $zone_bottom] -orientation R270 -exact
place_macro -macro_name [lindex $population_banks 0] -location [list $west_inner $zone_bottom] -orientation R90 -exact
place_macro -macro_name [lindex $population_banks 1] -location [list $east_inner $zone_bottom] -orientation R270 -exact
place_macro -macro_name [lindex $population_banks 3] -location [list $east_outer $zone_bottom] -orientation R90 -exact

# Axon banks, upright at the east edge, facing west into the east strip
set axon_low $zone_bottom
set axon_high [snap_y [expr {$axon_low + $narrow_width + $macro_back_gap}]]
place_macro -macro_name [lindex $axon_banks 0] -location [list $axon_column $axon_low] -orientation R270 -exact
place_macro -macro_name [lindex $axon_banks 1] -location [list $axon_column $axon_high] -orientation R270 -exact

# Sparse banks under the two pairs, facing the south band
# The pairs block Metal1 to Metal4 above them anyway, so the spine's south
# edge stays open to the link units. Bank 1 abuts the keep-out, because a
# gap there leaves a rail that the grid can't reach.
set sparse_row [expr {$zone_bottom - $macro_back_gap - $sram_height}]
set sparse_east [snap_x [expr {$die_width - $keepout_side - $narrow_width}]]
place_macro -macro_name [lindex $sparse_banks 0] -location [list $core_left $sparse_row] -orientation R0 -exact
place_macro -macro_name [lindex $sparse_banks 1] -location [list $sparse_east $sparse_row] -orientation R0 -exact

foreach inst $macros { $inst setPlacementStatus FIRM }
puts [format "floorplan: middle zone %.2f to %.2f um, west strip %.2f, spine %.2f to %.2f (%.2f wide), east strip %.2f um" \
  $zone_bottom $zone_top [expr {$west_pair - $core_left}] $spine_left $spine_right [expr {$spine_right - $spine_left}] \
  [expr {$axon_column - $east_outer - $sram_height}]]
puts [format "floorplan: axon banks at %.2f and %.2f um, sparse row %.2f um, north band %.2f um" \
  $axon_low $axon_high $sparse_row [expr {$core_top - $zone_top}]]

# The west pins stand along the middle zone, the spine's height here
set west_pin_span [list $zone_bottom $zone_top]

# Block the keep-out
block_keepout

# Close the slivers
# The gaps inside a pair, beside the axon banks and beside the sparse banks
# hold too few tracks for the nets that would crowd into them.
set metal {Metal1 Metal2 Metal3 Metal4}
obstruct [list [expr {$west_pair + $sram_height}] $zone_bottom $west_inner $zone_top] $metal
obstruct [list [expr {$east_inner + $sram_height}] $zone_bottom $east_outer $zone_top] $metal
obstruct [list $core_right $zone_bottom $die_width [expr {$axon_high + $narrow_width}]] $metal
obstruct [list $axon_column [expr {$axon_low + $narrow_width}] $core_right $axon_high] $metal
obstruct [list 0 $sparse_row $core_left [expr {$sparse_row + $sram_height}]] $metal

# Cut rows under macros and the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Floorplan

source flow/settings.tcl
set_thread_count $threads
file mkdir $result_dir/reports

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Measure the cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "floorplan: %d macros, %.0f um2 of macros, %.0f um2 of cells with scan flops" \
  [llength $macros] $macro_area $cell_area]

# Size the die for the starting utilization
# The keep-out square is measured from the die corner, so only part of it lies in
# the core. Bisect on the die width, then snap the core to rows and sites.
set needed [expr {($cell_area + $macro_area) / $start_utilization}]
set low 500.0
set high 6000.0
while {$high - $low > 0.01} {
  set width [expr {($low + $high) / 2.0}]
  set height [expr {$width * $aspect_height / $aspect_width}]
  set side [expr {$width * $keepout_fraction}]
  set free [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)
    - ($side - $core_margin_x) * ($side - $core_margin_y)}]
  if {$free < $needed} { set low $width } else { set high $width }
}
set core_width [expr {round(($high - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($high * $aspect_height / $aspect_width - 2 * $core_margin_y) / $row_height) * $row_height}]

# Keep the outline frozen at RTL freeze, and report what the netlist would ask for
puts [format "floorplan: the netlist asks for a core of %.2f x %.2f um" $core_width $core_height]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
  puts [format "floorplan: frozen core %.2f x %.2f um" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
# Round the keep-out up to whole sites, because a side off the manufacturing
# grid leaves the grid's straps and rails ending off grid at its edge.
set keepout_side [expr {ceil($die_width * $keepout_fraction / $site_width - 1e-9) * $site_width}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, keep-out %.2f um" \
  $die_width $die_height $core_width $core_height $keepout_side]

# Set routing tracks
# The cells' pins sit on 0.48 um columns and 0.42 um rows, so every signal layer gets both pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Swap the flops for scan flops
source flow/scan_swap.tcl

# Sort the SRAMs into their tables
proc banks_of {macros table} {
  set names {}
  foreach inst $macros {
    if {[string match "*$table*" [$inst getName]]} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}
set axon_banks [banks_of $macros axon]
set population_banks [banks_of $macros population]
set sparse_banks [banks_of $macros sparse]
if {[llength $axon_banks] != 2 || [llength $population_banks] != 4 || [llength $sparse_banks] != 2} {
  error "floorplan: expected 2 axon, 4 population and 2 sparse banks, found $axon_banks / $population_banks / $sparse_banks"
}

# Block routing on some layers over a box
proc obstruct {box layers} {
  set tech [[ord::get_db] getTech]
  foreach layer $layers {
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
}

# Block the keep-out
# The monitor's analog supply enters here, so it gets no cells, no signal wires and no grid.
proc block_keepout {} {
  upvar #0 die_width die_width keepout_side keepout_side keepout keepout
  set keepout [list [expr {$die_width - $keepout_side}] 0 $die_width $keepout_side]
  create_blockage -region $keepout
  obstruct $keepout {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
}

# Place the macros, block their slivers and limit the channel's density
source $macro_script

# Place the pins in the written order
# The west pins stand at the spine's height, between the population rows
# unless the macro script gives another span.
if {![info exists west_pin_span]} { set west_pin_span [list [expr {$lower_row + $sram_height}] $upper_row] }
set edge_range(north) [list [expr {$core_left + $pin_edge_clearance}] [expr {$core_right - $pin_edge_clearance}]]
set edge_range(south) [list [expr {$core_left + $pin_edge_clearance}] [expr {$die_width - $keepout_side - $pin_edge_clearance}]]
set edge_range(west) [list [expr {[lindex $west_pin_span 0] + $pin_edge_clearance}] [expr {[lindex $west_pin_span 1] - $pin_edge_clearance}]]

array set pin_groups {north {} south {} west {}}
set pin_file [open flow/pin_order.csv]
foreach line [split [read $pin_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "edge,*" $line]} { continue }
  lassign [split $line ,] edge group ports
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
    } else {
      lappend names $port
    }
  }
  lappend pin_groups($edge) $names
}
close $pin_file

# Check that the order lists every port once
set listed [concat {*}$pin_groups(north) {*}$pin_groups(south) {*}$pin_groups(west)]
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
if {[llength [lsort -unique $listed]] != [llength $listed] || [lsort $listed] ne [lsort $ports]} {
  error "floorplan: pin_order.csv does not list every port exactly once"
}

# Spread each edge's groups over its range, one slot a port and a gap between groups
foreach {edge layer track} [list north $pin_layer_north 0.48 south $pin_layer_south 0.48 west $pin_layer_west 0.42] {
  lassign $edge_range($edge) start end
  set count [llength [concat {*}$pin_groups($edge)]]
  set slot [expr {($end - $start - $pin_group_gap * ([llength $pin_groups($edge)] - 1)) / $count}]
  if {$slot < 2 * $track} { error "floorplan: $count pins do not fit on the $edge edge" }
  set position [expr {$start + $slot / 2}]
  foreach names $pin_groups($edge) {
    foreach name $names {
      set along [expr {round($position / $track) * $track}]
      switch $edge {
        north { set location [list $along $die_height] }
        south { set location [list $along 0] }
        west { set location [list 0 $along] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set position [expr {$position + $slot}]
    }
    set position [expr {$position + $pin_group_gap}]
  }
  puts [format "floorplan: %d pins on the %s edge at %.2f um" $count $edge $slot]
}

# Build the power grid
source flow/pdn.tcl

# Report the starting utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set keepout_in_core [expr {($keepout_side - $core_margin_x) * ($keepout_side - $core_margin_y)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
set report [open $result_dir/reports/1_floorplan.txt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "keepout_um %.2f" $keepout_side]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "start_utilization_pct %.2f" [expr {100 * $utilization}]]
close $report
puts [format "floorplan: starting utilization %.2f%%" [expr {100 * $utilization}]]

# Save the floorplan
write_db $result_dir/1_floorplan.odb
write_def $result_dir/1_floorplan.def

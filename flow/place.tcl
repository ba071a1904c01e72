# Placement repair and legalization

source flow/settings.tcl
set_thread_count $threads

# Read the stitched placement
foreach lib $slow_libs { read_liberty $lib }
read_db $result_dir/2_scan_place.odb
read_sdc $sdc_layout
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Hold the ports to the cells' fanout limit
# Liberty's limit of 8 binds cell outputs only. Set on the design it also binds
# the input ports, so scan_en, test_mode and the resets keep their buffer trees.
set_max_fanout $max_fanout [current_design]

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Drop the density limits before legalizing
# The legalizer and check_placement take a partial blockage for a hard one and
# would empty the channel and the ECO reserve. Global placement has already
# thinned the cells there, and legalizing keeps them where they are.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Count the placed cells
set cells 0
set cell_area 0.0
set macro_area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match $spare_pattern [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set excluded 0
  foreach pattern $count_exclude {
    if {[string match $pattern [$master getName]]} { set excluded 1 }
  }
  if {$excluded} { continue }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set keepout_side [expr {$die_width * $keepout_fraction}]
set keepout_in_core [expr {($keepout_side - $core_margin_x) * ($keepout_side - $core_margin_y)}]
set utilization [expr {100 * ($cell_area + $spare_area + $macro_area) / ($core_area - $keepout_in_core)}]

# Measure the scan enable tree
set tree_cells 0
set tree_depth 0
set tree_fanout 0
set level [list [$block findNet scan_en]]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { continue }; set iterm }]
    set tree_fanout [expr {max($tree_fanout, [llength $loads])}]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SCE"} { continue }
      incr tree_cells
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set level $next
  incr tree_depth
}

# Estimate the static IR drop
# Activity is a flat guess until the workload gives one, so the figure is a rough one.
set_power_activity -input -activity $ir_activity
set_power_activity -global -activity $ir_activity
report_power > $result_dir/reports/3_place_power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $result_dir/reports/3_place_ir_$net.csv
  set voltages [open $result_dir/reports/3_place_ir_$net.csv]
  set drop($net) 0.0
  foreach line [lrange [split [read $voltages] "\n"] 1 end] {
    if {$line eq ""} { continue }
    set voltage [lindex [split $line ,] end]
    set sag [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    set drop($net) [expr {max($drop($net), $sag)}]
  }
  close $voltages
}

# Time the placement with ideal clocks
set worst_slack [sta::worst_slack -max]
set total_negative [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format end > $result_dir/reports/3_place_endpoints.txt
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 > $result_dir/reports/3_place_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/3_place_limits.txt

# Save the legal placement
write_db $result_dir/3_place.odb
write_def $result_dir/3_place.def
write_verilog $result_dir/place.v

# Estimate congestion
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $result_dir/reports/3_place_congestion.rpt

# Sum the overflow over the congested gcell edges
set overflow 0
set edges 0
set congestion [open $result_dir/reports/3_place_congestion.rpt]
foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $congestion]] {
  incr overflow $tracks
  incr edges
}
close $congestion

# Write the summary
set report [open $result_dir/reports/3_place.txt w]
puts $report "placed_cells $cells"
puts $report "spare_cells $spares"
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report [format "layout_worst_slack_ns %.3f" $worst_slack]
puts $report [format "layout_wns_ns %.3f" [expr {min(0.0, $worst_slack)}]]
puts $report [format "layout_tns_ns %.3f" $total_negative]
puts $report [format "ir_drop_vdd_pct %.2f" [expr {100 * $drop(VDD) / $supply_voltage}]]
puts $report [format "ir_drop_vss_pct %.2f" [expr {100 * $drop(VSS) / $supply_voltage}]]
puts $report "overflow_tracks $overflow"
puts $report "overflow_gcell_edges $edges"
puts $report "scan_en_tree_cells $tree_cells"
puts $report "scan_en_tree_depth $tree_depth"
puts $report "scan_en_max_fanout $tree_fanout"
close $report
puts [format "place: %d cells, utilization %.2f%%, worst slack %.3f ns, TNS %.3f ns (layout constraints), overflow %d tracks on %d edges" \
  $cells $utilization $worst_slack $total_negative $overflow $edges]
puts "place: scan_en tree of $tree_cells cells, $tree_depth levels, fanout at most $tree_fanout"
puts [format "place: static IR drop %.2f%% on VDD and %.2f%% on VSS at %.0f%% activity" \
  [expr {100 * $drop(VDD) / $supply_voltage}] [expr {100 * $drop(VSS) / $supply_voltage}] [expr {100 * $ir_activity}]]

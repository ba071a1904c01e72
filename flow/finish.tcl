# Fill and final database

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
set start_time [clock seconds]

# Read the routes at both corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $result_dir/5_clock.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
file mkdir $result_dir/reports

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the wiring with the fill in place
set violations_file $result_dir/reports/6_final_drc.rpt
file delete $violations_file
detailed_route -check_only -output_drc $violations_file
set violations 0
if {[file exists $violations_file]} {
  set drc [open $violations_file]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $drc]]]
  close $drc
}
set antennas [check_antennas -report_file $result_dir/reports/6_final_antennas.rpt]
puts "finish: $violations routing violations, $antennas antenna violations after fill"

# Save the final layout before extraction
# Extraction drops the router's patches, so the database and DEF go first.
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v

# Count cells and area
set cells 0
set fills 0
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
  if {$excluded} {
    incr fills
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set keepout_side [expr {$die_width * $keepout_fraction}]
set keepout_in_core [expr {($keepout_side - $core_margin_x) * ($keepout_side - $core_margin_y)}]
set utilization [expr {100 * ($cell_area + $spare_area + $macro_area) / ($core_area - $keepout_in_core)}]

# Count the ports without a buffer of their own
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} { continue }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[llength [$net getITerms]] == 1 && [string match sg13g2_buf_* [$master getName]]} { continue }
  lappend unbuffered [$bterm getName]
}
puts "finish: [llength $unbuffered] ports without a buffer of their own [lrange $unbuffered 0 9]"

# Time the functional mode on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/6_final.spef
read_spef $result_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
set worst_setup [sta::worst_slack -max]
set total_setup [sta::total_negative_slack -max]
set hold_slow [sta::worst_slack -min -scene slow]
set hold_fast [sta::worst_slack -min -scene fast]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/6_final_worst_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/6_final_worst_hold.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end \
  > $result_dir/reports/6_final_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/6_final_limits.txt
report_clock_skew > $result_dir/reports/6_final_skew.txt

# Write the summary
set report [open $result_dir/reports/6_final.txt w]
puts $report "placed_cells $cells"
puts $report "spare_cells $spares"
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report "fill_cells $fills"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "unbuffered_ports [llength $unbuffered]"
puts $report [format "setup_wns_ns %.3f" [expr {min(0.0, $worst_setup)}]]
puts $report [format "setup_tns_ns %.3f" $total_setup]
puts $report [format "hold_wns_slow_ns %.3f" $hold_slow]
puts $report [format "hold_wns_fast_ns %.3f" $hold_fast]
puts $report "run_time_s [expr {[clock seconds] - $start_time}]"
close $report
puts [format "finish: %d cells, %.0f um2, utilization %.2f%%, %d fill cells" $cells $cell_area $utilization $fills]
puts [format "finish: functional mode, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow) and %.3f ns (fast)" \
  $worst_setup $total_setup $hold_slow $hold_fast]
puts "finish: done in [expr {[clock seconds] - $start_time}] s"

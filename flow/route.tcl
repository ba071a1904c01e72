# Global and detailed routing

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
set start_time [clock seconds]

# Read the clock tree at both corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $result_dir/4_cts.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $route_layers
set block [ord::get_db_block]
file mkdir $result_dir/reports

# Sum the overflow of a congestion report
# The router writes the report only when some edge overflows.
proc overflow {file} {
  if {![file exists $file]} { return 0 }
  set report [open $file]
  set text [read $report]
  close $report
  set counts [regexp -all -inline {congestion:(\d+)} $text]
  if {[string length [string trim $text]] && ![llength $counts]} { error "route: $file holds no overflow that can be read" }
  set tracks 0
  foreach {match count} $counts { incr tracks $count }
  return $tracks
}

# Print the timing of a step
proc report_step {step} {
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold_slow [sta::worst_slack -min -scene slow]
  set hold_fast [sta::worst_slack -min -scene fast]
  puts [format "route: %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow) and %.3f ns (fast)" \
    $step $worst $total $hold_slow $hold_fast]
  return [list $worst $total $hold_slow $hold_fast]
}

# Set the global routing capacity
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
set congestion $result_dir/reports/5_global_route_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
puts "route: global route overflows the reduced capacity by [overflow $congestion] tracks"

# Time on the global routes
set ::clock_tree_built 1
estimate_parasitics -global_routing
read_sdc $sdc_layout
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
report_step "global route"

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing
lassign [report_step "global route repaired"] global_worst global_total global_hold_slow global_hold_fast

# Repair antennas with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
global_connect

# Judge the global routes
# The layer reductions keep tracks back for the detailed router, so an edge
# over its reduced capacity may still route. Where the router can tell whether
# the design will route clean, its verdict decides, and the make include names
# the script that asks it. Otherwise any overflow stops the run.
set global_overflow [overflow $congestion]
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/5_global_route_worst_setup.txt
report_checks -path_delay min -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/5_global_route_worst_hold.txt
write_db $result_dir/5_1_global_route.odb
write_guides $result_dir/5_1_global_route.guide
set routable [expr {$global_overflow <= 0}]
if {[info exists ::env(ROUTABILITY)]} {
  source $::env(ROUTABILITY)
}
if {!$routable || $global_worst < $route_wns_limit} {
  error [format "route: stopped before detailed routing, overflow %d tracks, routable %d, setup WNS %.3f ns (limit %.2f)" \
    $global_overflow $routable $global_worst $route_wns_limit]
}
puts [format "route: global routes accepted, overflow %d tracks over the reduced capacity, setup WNS %.3f ns" \
  $global_overflow $global_worst]

# Route in detail
detailed_route -output_drc $result_dir/reports/5_route_drc_first.rpt -or_seed $route_seed -verbose 1

# Repair on extracted routes
# Repair after extraction needs the router's own command, since the plain
# extraction drops the router's patches from the database. The make include
# names the script that holds it.
if {[info exists ::env(ROUTED_REPAIR)]} {
  source $::env(ROUTED_REPAIR)
}

source flow/crossed_nets.tcl

# Route again the nets that cross in one point
# The sign-off extractor can lose a branch where four wires of one layer meet,
# and then times the net as open. Each round routes them with another seed, so
# that they take another shape.
set crossed [crossed_nets $block]
for {set round 1} {$round <= 3 && [llength $crossed]} {incr round} {
  puts "route: routing [llength $crossed] nets again for a four-way junction, round $round"
  global_route -start_incremental
  foreach net $crossed { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  detailed_route -or_seed [expr {$route_seed + $round}] -verbose 0
  set crossed [crossed_nets $block]
}
puts "route: [llength $crossed] nets left with a four-way junction"

# Count the violations that are left
set violations_file $result_dir/reports/5_route_drc.rpt
file delete $violations_file
detailed_route -check_only -output_drc $violations_file
set violations 0
if {[file exists $violations_file]} {
  set drc [open $violations_file]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $drc]]]
  close $drc
}
set antennas [check_antennas -report_file $result_dir/reports/5_route_antennas.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

# Save the routes before extraction
write_db $result_dir/5_route.odb
write_def $result_dir/5_route.def

# Time on the extracted routes
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/5_route.spef
read_spef $result_dir/5_route.spef
lassign [report_step "detailed route"] route_worst route_total route_hold_slow route_hold_fast
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/5_route_worst_setup.txt
report_checks -path_delay min -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/5_route_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/5_route_limits.txt

# Write the summary
set report [open $result_dir/reports/5_route.txt w]
puts $report "global_overflow_tracks $global_overflow"
puts $report "global_routable $routable"
puts $report [format "global_setup_wns_ns %.3f" [expr {min(0.0, $global_worst)}]]
puts $report [format "global_setup_tns_ns %.3f" $global_total]
puts $report [format "global_hold_wns_slow_ns %.3f" $global_hold_slow]
puts $report [format "global_hold_wns_fast_ns %.3f" $global_hold_fast]
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "four_way_junction_nets [llength $crossed]"
puts $report [format "setup_wns_ns %.3f" [expr {min(0.0, $route_worst)}]]
puts $report [format "setup_tns_ns %.3f" $route_total]
puts $report [format "hold_wns_slow_ns %.3f" $route_hold_slow]
puts $report [format "hold_wns_fast_ns %.3f" $route_hold_fast]
puts $report "run_time_s [expr {[clock seconds] - $start_time}]"
close $report
puts "route: done in [expr {[clock seconds] - $start_time}] s"

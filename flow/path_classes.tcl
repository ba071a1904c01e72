# Failing setup paths by class

source flow/settings.tcl
set_thread_count $threads

# Read the stage's database in functional mode at the slow corner
set database $result_dir/3_place.odb
if {[info exists ::env(CLASS_DB)]} { set database $::env(CLASS_DB) }
set stage [file rootname [file tail $database]]
foreach lib $slow_libs { read_liberty $lib }
read_db $database
if {$stage ne "3_place"} { set ::clock_tree_built 1 }
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

# Time the tree once it is built, with extracted wires when a SPEF is given
# The port budgets count from the registers' mean clock arrival once the tree
# is built, so the constraints are read after ::clock_tree_built is set.
if {[info exists ::env(CLASS_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(CLASS_SPEF)
  set parasitics "extracted ($::env(CLASS_SPEF)), propagated clocks"
} elseif {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set parasitics "placement estimate, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}
puts "path_classes: $database, $parasitics"

# Mark the endpoints whose worst path passes a register of the ECO or metal function
set added_cells [get_cells -quiet {*disabled* *core_disable* *age_check_off*}]
set added_ends {}
if {[llength $added_cells]} {
  foreach path [find_timing_paths -path_delay max -through [get_pins -of_objects $added_cells -filter "direction == output"] \
                  -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    dict set added_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
}
puts "path_classes: [llength $added_cells] registers of the ECO and metal functions"

# Sort each failing endpoint into its class
# The first rule that matches wins, so an SRAM read into a walker counts as a read.
proc path_class {start end slack added_ends} {
  if {[string match */RESET_B $end] || [string match */SET_B $end]} { return reset_recovery }
  if {[string match *u_macro/A_CLK $start] || [string match *u_macro/A_DOUT* $start]} { return sram_read }
  if {[string match *u_macro/* $end] || [regexp {bank_(enable|address|write_data|read)\[} $end]} { return sram_inputs }
  if {[string first / $start] < 0 || [string first / $end] < 0} { return port }
  if {[dict exists $added_ends $end] && abs([dict get $added_ends $end] - $slack) < 1e-12} { return eco_metal }
  if {[string match *walker* $end]} { return walker_step }
  if {[regexp {crossbar|credit} $end] || [regexp {crossbar|credit} $start]} { return crossbar_credits }
  return other
}

set classes {reset_recovery sram_read sram_inputs port eco_metal walker_step crossbar_credits other}
foreach class $classes {
  set count($class) 0
  set worst($class) ""
  set example($class) ""
}
set failing [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
foreach path $failing {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end $slack $added_ends]
  incr count($class)
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
}

# Write the table
set name $stage
if {[info exists ::env(CLASS_NAME)]} { set name $::env(CLASS_NAME) }
set table [open $result_dir/reports/${name}_path_classes.csv w]
puts $table "class,failing_endpoints,worst_slack_ns,worst_path"
foreach class $classes {
  set figure [expr {$worst($class) eq "" ? "" : [format %.3f $worst($class)]}]
  puts $table "$class,$count($class),$figure,$example($class)"
  puts [format "path_classes: %-16s %5d failing endpoints, worst %s ns  %s" $class $count($class) \
    [expr {$figure eq "" ? "-" : $figure}] $example($class)]
}
close $table
puts [format "path_classes: %d failing endpoints, worst slack %.3f ns, TNS %.3f ns, written to %s" [llength $failing] \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $result_dir/reports/${name}_path_classes.csv]

# Report each SRAM's input and read slack
# The two sides share the macro's clock offset, so their sum is what the
# offset can share out.
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set table [open $result_dir/reports/${name}_sram_slack.csv w]
puts $table "macro,input_slack_ns,read_slack_ns"
foreach macro $macros {
  set macro_name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set input_path [find_timing_paths -path_delay max -to $inputs]
  set read_path [find_timing_paths -path_delay max -from $macro]
  set input_slack [expr {[llength $input_path] ? [get_property [lindex $input_path 0] slack] : "inf"}]
  set read_slack [expr {[llength $read_path] ? [get_property [lindex $read_path 0] slack] : "inf"}]
  puts $table [format "%s,%.3f,%.3f" $macro_name $input_slack $read_slack]
  puts [format "path_classes: %-40s input %7.3f ns, read %7.3f ns" $macro_name $input_slack $read_slack]
}
close $table

# Standard-cell Liberty comparison

source flow/settings.tcl
set_thread_count $threads
set layout $result_dir/3_place.odb
if {[info exists ::env(COMPARE_DB)]} { set layout $::env(COMPARE_DB) }
set path_count 200

# Compare setup at the slow corner, or hold at the fast one
set check slow
if {[info exists ::env(LIBERTY_CORNER)] && $::env(LIBERTY_CORNER) ne ""} { set check $::env(LIBERTY_CORNER) }
if {$check eq "fast"} {
  set out $result_dir/reports/liberty_compare_fast
  set cell_suffix fast_1p32V_m40C
  set sram_suffix fast_1p32V_m55C
  set delay min
} else {
  set out $result_dir/reports/liberty_compare
  set cell_suffix slow_1p08V_125C
  set sram_suffix slow_1p08V_125C
  set delay max
}
file mkdir $out
set kit_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
set platform_lib $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib

# Read both libraries, one corner each, with the same SRAM views
define_corners kit platform
foreach corner {kit platform} lib [list $kit_lib $platform_lib] {
  read_liberty -corner $corner $lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
}
read_db $layout
read_sdc $sdc_layout
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Time the same endpoints at both corners
# Endpoints are taken from each corner's worst paths, so that a path that
# only one library shows short is still compared.
proc endpoint_slacks {corner count} {
  with_output_to_variable text {
    report_checks -path_delay $::delay -corner $corner -group_path_count $count -endpoint_path_count 1 -format end -digits 4
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin kind required arrival slack]} {
      dict set slacks $pin [list $kind $slack]
    }
  }
  return $slacks
}
set kit_worst [endpoint_slacks kit $path_count]
set platform_worst [endpoint_slacks platform $path_count]
set endpoints [lsort -unique [concat [dict keys $kit_worst] [dict keys $platform_worst]]]
set kinds [dict merge $platform_worst $kit_worst]

# Find an endpoint by its reported name, a port or a pin
proc endpoint {name kind} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  if {$kind in {input output inout}} { return [get_ports $pattern] }
  return [get_pins $pattern]
}
if {![llength $endpoints]} { error "liberty_compare: no endpoint read from the reports" }

# Write each endpoint's slack under both libraries
set table [open $out/endpoints.csv w]
puts $table "endpoint,kit_slack_ns,platform_slack_ns,difference_ns"
set differences {}
set slack_of {}
foreach pin $endpoints {
  set slack {}
  foreach corner {kit platform} {
    with_output_to_variable text {
      report_checks -path_delay $delay -corner $corner -to [endpoint $pin [lindex [dict get $kinds $pin] 0]] -format end -digits 4
    }
    if {![regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)} $text -> value]} { error "liberty_compare: no slack for $pin at $corner" }
    lappend slack $value
  }
  dict set slack_of $pin $slack
  lassign $slack kit platform
  set difference [expr {$platform - $kit}]
  lappend differences $difference
  puts $table [format "%s,%.4f,%.4f,%.4f" $pin $kit $platform $difference]
}
close $table

# Sum up the differences
set sorted [lsort -real $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
set worse 0
foreach difference $differences { if {$difference < 0} { incr worse } }
set summary [open $out/summary.txt w]
set kit_slacks {}
set platform_slacks {}
foreach pin $endpoints {
  lappend kit_slacks [lindex [dict get $slack_of $pin] 0]
  lappend platform_slacks [lindex [dict get $slack_of $pin] 1]
}
puts $summary [format "kit_worst_slack_ns %.4f" [tcl::mathfunc::min {*}$kit_slacks]]
puts $summary [format "platform_worst_slack_ns %.4f" [tcl::mathfunc::min {*}$platform_slacks]]
puts $summary [format "endpoints %d" [llength $differences]]
puts $summary [format "platform_minus_kit_min_ns %.4f" [lindex $sorted 0]]
puts $summary [format "platform_minus_kit_max_ns %.4f" [lindex $sorted end]]
puts $summary [format "platform_minus_kit_mean_ns %.4f" $mean]
puts $summary [format "platform_worse_count %d" $worse]
close $summary

# Keep the worst path of each library under both
foreach corner {kit platform} worst [list $kit_worst $platform_worst] {
  set pin [lindex [dict keys $worst] 0]
  foreach timed {kit platform} {
    with_output_to_variable text {
      report_checks -path_delay $delay -corner $timed -to [endpoint $pin [lindex [dict get $worst $pin] 0]] -fields {slew cap fanout} -digits 4
    }
    set file [open $out/worst_${corner}_timed_${timed}.txt w]
    puts $file $text
    close $file
  }
}
puts [format "liberty_compare: $check corner, %d endpoints, platform minus kit slack %.3f to %.3f ns, mean %.3f ns, %d worse under the platform's" \
  [llength $differences] [lindex $sorted 0] [lindex $sorted end] $mean $worse]

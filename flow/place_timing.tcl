# Functional timing of the placement

source flow/settings.tcl
set_thread_count $threads

# Read the legal placement in functional mode
foreach lib $slow_libs { read_liberty $lib }
read_db $result_dir/3_place.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Report setup with ideal clocks
set worst_slack [sta::worst_slack -max]
set total_negative [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $result_dir/reports/3_place_func_endpoints.txt
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 > $result_dir/reports/3_place_func_worst.txt
report_tns > $result_dir/reports/3_place_func_tns.txt

# Report the worst slack at each interface
set interfaces {
  core_in {core*_in_valid core*_in_data[*] core*_out_ready} {}
  core_out {} {core*_in_ready core*_out_valid core*_out_data[*]}
  link_in {link_*_in_valid link_*_in_data[*] link_*_out_ready} {}
  link_out {} {link_*_in_ready link_*_out_valid link_*_out_data[*]}
  register_in {reg_req reg_write reg_addr[*] reg_wdata[*]} {}
  register_out {} {reg_ack reg_rdata[*]}
}
set interface_slack {}
foreach {interface inputs outputs} $interfaces {
  if {$inputs ne ""} {
    set path [find_timing_paths -from [get_ports $inputs] -path_delay max -sort_by_slack]
  } else {
    set path [find_timing_paths -to [get_ports $outputs] -path_delay max -sort_by_slack]
  }
  lappend interface_slack $interface [get_property [lindex $path 0] slack]
}

set report [open $result_dir/reports/3_place_func.txt w]
foreach {interface slack} $interface_slack {
  puts $report [format "%s_slack_ns %.3f" $interface $slack]
}
puts $report [format "func_worst_slack_ns %.3f" $worst_slack]
puts $report [format "func_wns_ns %.3f" [expr {min(0.0, $worst_slack)}]]
puts $report [format "func_tns_ns %.3f" $total_negative]
close $report
puts [format "place_timing: worst slack %.3f ns, TNS %.3f ns in functional mode, slow corner, ideal clocks" \
  $worst_slack $total_negative]
foreach {interface slack} $interface_slack {
  puts [format "place_timing: %s worst slack %.3f ns" $interface $slack]
}

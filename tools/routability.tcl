# Routability verdict of laypnr

set routable [check_routability -report_file $result_dir/reports/5_routability.rpt]
puts "route: the router expects [expr {$routable ? "a clean" : "no clean"}] detailed route"

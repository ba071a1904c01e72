# Hand-off views of one corner

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $route_threads

set corner slow
if {[info exists ::env(VIEW_CORNER)]} { set corner $::env(VIEW_CORNER) }
switch $corner {
  slow { set libs $slow_libs }
  typ { set libs $typical_libs }
  fast { set libs $fast_libs }
  default { error "views: no corner named $corner" }
}
file mkdir $view_dir

# Read the final layout at this corner alone
# A session with several corners gives the fast model the slow clock-to-output.
foreach lib $libs { read_liberty $lib }
read_db $result_dir/6_final.odb
source $platform_dir/setRC.tcl

# Extract the wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# Read the constraints without the driving cells
# A timing model counts the clock port's driving cell into every arc, which
# would make the block look faster to the top level than it is.
set source [open $sdc_func]
set lines {}
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} { continue }
  lappend lines $line
}
close $source
set model_sdc $view_dir/${design}_model_$corner.sdc
set target [open $model_sdc w]
puts $target [join $lines "\n"]
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "views: wrote the $corner timing model and parasitics"

# Write the abstract, netlist and constraints once
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$design.lef
  write_verilog $view_dir/$design.v
  foreach file [list $sdc_func constraints/shift.sdc constraints/common.sdc] {
    file copy -force $file $view_dir/[file tail $file]
  }
  puts "views: wrote the abstract, netlist and constraints"
}

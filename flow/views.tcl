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
  foreach file [list $sdc_func $sdc_shift $sdc_common] {
    file copy -force $file $view_dir/[file tail $file]
  }
  puts "views: wrote the abstract, netlist and constraints"
}

# Write each mode's constraints for the top level
# The committed constraints count the port budgets from the clock arrival at
# a register that sign-off's own helper picks, which a top-level tool can't
# do. Each delay is written instead as a number from the clock edge at the
# port, with this corner's arrival at that register: the late one for input
# -max and output -min, the early one otherwise, so that no check gets easier.
# Each set_mode drops the constraints of the mode before.
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
  set_mode $mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set written $view_dir/${design}_${mode}_$corner.written.sdc
  write_sdc -digits 4 $written
  # Time the mode first, because OpenSTA crashes on an arrival asked of an untimed design
  report_worst_slack -max -digits 3

  set source [open $written]
  set lines {}
  set arrivals {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
        $line -> kind delay before pin after]} {
      if {![regexp { -(min|max) } $line -> side]} {
        error "views: no -min or -max in the port delay: $line"
      }
      set late [expr {($kind eq "input") == ($side eq "max")}]
      set property [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]
      if {![dict exists $arrivals $pin $property]} {
        dict set arrivals $pin $property [get_property [get_pins $pin] $property]
      }
      set arrival [dict get $arrivals $pin $property]
      set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
      set line [format "set_%s_delay %.4f %s%s" $kind $delay $before $after]
    }
    lappend lines $line
  }
  close $source
  file delete $written
  if {[lsearch -glob $lines "*-reference_pin*"] >= 0} {
    error "views: a port delay of mode $mode still names a reference pin"
  }

  set handoff_sdc $view_dir/${design}_${mode}_$corner.sdc
  set target [open $handoff_sdc w]
  puts $target [join $lines "\n"]
  close $target
  dict for {pin times} $arrivals {
    puts "views: $mode counts port delays from $pin with [join $times]"
  }
  puts "views: wrote $handoff_sdc"
}

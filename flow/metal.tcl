# Metal-only change on spare cells

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
set start_time [clock seconds]

# Read the ECO revision's final layout at both corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(METAL_BASE)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
file mkdir $result_dir/reports $result_dir/logs

# Record every cell as it stands
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find an instance or a net by its netlist name
proc find_object {kind name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [[ord::get_db_block] find$kind $form]
    if {$object ne "NULL"} { return $object }
  }
  return NULL
}

# Rewire the spare cells
# Each listed pin leaves its tie or old net for the named one. A named net that
# does not exist yet is made. Both nets are routed again.
set used {}
set connections {}
set handle [open $::env(METAL_PATCH)]
foreach line [split [read $handle] "\n"] {
  switch [lindex $line 0] {
    used { lappend used [lindex $line 1] }
    connect { lappend connections [lrange $line 1 3] }
  }
}
close $handle
set touched [dict create]
foreach connection $connections {
  lassign $connection inst_name pin net_name
  set inst [find_object Inst $inst_name]
  if {$inst eq "NULL"} { error "metal: no cell named $inst_name" }
  set iterm [$inst findITerm $pin]
  set net [find_object Net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}
puts "metal: [llength $used] spare cells used, [llength $connections] pins connected, [dict size $touched] nets touched"

# Route the touched nets again
# The router takes all signal layers. Held to Metal1 to Metal3 it judged every
# untouched net on the upper layers a violation (33,410 of them).
set_routing_layers -signal $route_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -or_seed $route_seed -verbose 0

# Route again the nets that cross in one point
source flow/crossed_nets.tcl
set crossed [crossed_nets $block]
for {set round 1} {$round <= 3 && [llength $crossed]} {incr round} {
  puts "metal: routing [llength $crossed] nets again for a four-way junction, round $round"
  global_route -start_incremental
  foreach net $crossed {
    odb::dbWire_destroy [$net getWire]
    dict set touched [$net getName] $net
  }
  global_route -end_incremental
  detailed_route -or_seed [expr {$route_seed + $round}] -verbose 0
  set crossed [crossed_nets $block]
}

# Count the violations that are left
set violations_file $result_dir/reports/metal_drc.rpt
file delete $violations_file
detailed_route -check_only -output_drc $violations_file
set violations 0
if {[file exists $violations_file]} {
  set drc [open $violations_file]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $drc]]]
  close $drc
}
set antennas [check_antennas -report_file $result_dir/reports/metal_antennas.rpt]
puts "metal: $violations routing violations, $antennas antenna violations, [llength $crossed] nets with a four-way junction"

# List the layers that the rerouted nets use
set decoder [odb::dbWireDecoder]
array set layer_use {}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer_use([[$decoder getLayer] getName]) 1
    }
  }
}
puts "metal: the rerouted nets use [join [lsort [array names layer_use]] {, }]"

# Check that no cell was added, moved, removed or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} { lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] removed" }
if {[llength $changed] || $violations || $antennas} {
  write_db $result_dir/metal_failed.odb
  error "metal: stopped with $violations routing violations, $antennas antenna violations and cell changes: [lrange $changed 0 4]"
}

# Save the layout before extraction
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v
set used_list [open $result_dir/reports/spares_used.txt w]
puts $used_list "# spare cells put to use by the metal-only change"
foreach name $used { puts $used_list $name }
close $used_list

# Time on the extracted routes
source flow/signoff_parasitics.tcl
read_signoff_parasitics metal_final
set ::clock_tree_built 1
read_sdc $sdc_layout
set_propagated_clock [all_clocks]
set worst [sta::worst_slack -max]
set hold_slow [sta::worst_slack -min -scene slow]
set hold_fast [sta::worst_slack -min -scene fast]
report_checks -path_delay max -through [get_pins -of_objects [get_nets [dict keys $touched]]] -digits 3 \
  > $result_dir/reports/metal_worst_setup.txt
report_checks -path_delay min -through [get_pins -of_objects [get_nets [dict keys $touched]]] -digits 3 \
  > $result_dir/reports/metal_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/metal_limits.txt
puts [format "metal: setup WNS %.3f ns, hold WNS %.3f ns (slow) and %.3f ns (fast)" $worst $hold_slow $hold_fast]

# Write the summary
set report [open $result_dir/reports/metal.txt w]
puts $report "spare_cells_used [llength $used]"
puts $report "pins_connected [llength $connections]"
puts $report "nets_rerouted [dict size $touched]"
puts $report "route_layers [join [lsort [array names layer_use]] ,]"
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
puts $report [format "setup_wns_ns %.3f" $worst]
puts $report [format "hold_wns_slow_ns %.3f" $hold_slow]
puts $report [format "hold_wns_fast_ns %.3f" $hold_fast]
puts $report "run_time_s [expr {[clock seconds] - $start_time}]"
close $report
puts "metal: done in [expr {[clock seconds] - $start_time}] s"

# Clock tree and repair

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
set start_time [clock seconds]

# Read the placement at both corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $result_dir/3_place.odb
read_sdc $sdc_layout
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
# Liberty's fanout limit binds cell outputs only. Set on the design it also
# binds the clock tree, which sign-off holds to the same limit.
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
file mkdir $result_dir/reports

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic.
# buffer_ports leaves out some inputs, such as those under case analysis,
# and these get theirs by hand.
buffer_ports -buffer_cell $port_buffer
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} { continue }
  set loads [$net getITerms]
  if {![llength $loads]} { continue }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [$first getName] eq $port_buffer} { continue }
  insert_buffer -buffer_cell $port_buffer -net [$net getName]
  puts "cts: [$bterm getName] buffered by hand"
}

# Keep the port buffers and their port nets
# Hold repair would otherwise turn the buffers into delay cells or put delay
# cells on the port side, and sign-off takes neither for a port buffer.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] ne $port_buffer} { continue }
  set_dont_touch [sta::db_inst_to_sta $inst]
  set_dont_touch [sta::db_net_to_sta $net]
  incr port_buffers
}
puts "cts: $port_buffers port buffers kept from repair"
detailed_placement

# Take the SRAM clock pins off the clock
# Left on, they get a macro tree of their own. They are hung on the register
# tree once it stands, at an offset that their measured slack allows.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set iterm [$inst findITerm $sram_clock_pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk_core"} {
    error "cts: [$inst getName]/$sram_clock_pin is not on clk_core"
  }
  $iterm disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off clk_core"

# Build the trees
# The trees are balanced for skew alone and the data paths are left to repair,
# so that no skew is spent on purpose beyond the plan's bound.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_inverters -no_timing \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Give every clock a tree
# The builder may leave a clock of ten registers or fewer on its port net,
# which sign-off counts as no tree.
foreach clock [all_clocks] {
  set port_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set loads [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { continue }; set iterm }]
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [$master getName] in $cts_buffers} { continue }
  insert_buffer -buffer_cell $cts_small_clock_buffer -net [$port_net getName] -buffer_name [get_name $clock]_root
  puts "cts: [get_name $clock] had no tree, one buffer added for [llength $loads] loads"
}

# Time with the built tree
# Port budgets count from the mean register arrival, so the constraints are read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $sdc_layout
set_max_fanout $max_fanout [current_design]

# Collect the ungated nets of the clk_core tree
set tree_nets {}
set leaf_nets {}
set level [list [[$block findBTerm clk_core] getNet]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $cts_buffers} { incr sinks; continue }
      lappend next [[$inst findITerm X] getNet]
    }
    if {[$net getName] eq "clk_core"} { continue }
    lappend tree_nets $net
    if {$sinks} { lappend leaf_nets $net }
  }
  set level $next
}
puts "cts: clk_core tree has [llength $tree_nets] ungated nets, [llength $leaf_nets] of them leaves"

# Measure an SRAM's timing at its pins
proc sram_timing {inst} {
  set cell [sta::db_inst_to_sta $inst]
  set setup 1e30
  set hold 1e30
  set read 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { continue }
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {[get_property $pin direction] eq "input"} {
      set setup [expr {min($setup, $late)}]
      set hold [expr {min($hold, $early)}]
    } else {
      set read [expr {min($read, $late)}]
    }
  }
  return [list $setup $hold $read]
}

# Find the mean clock arrival of the registers around an SRAM
proc neighbour_arrival {inst} {
  set cell [sta::db_inst_to_sta $inst]
  set inputs [get_pins -of_objects $cell -filter "direction==input && !is_register_clock"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set pins [get_fanin -to $inputs -startpoints_only]
  set ends [get_fanout -from $outputs -endpoints_only]
  if {[llength $ends]} {
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $ends] -filter "is_register_clock"]
  }
  set times {}
  foreach pin $pins {
    if {![get_property $pin is_register_clock]} { continue }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} { continue }
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} { error "cts: no registers around [$inst getName]" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Find the pin of a net nearest an SRAM clock pin
# A new load joins a net where its wire runs closest, so distance and arrival
# are taken at the net's nearest pin.
proc nearest_pin {net iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach other [$net getITerms] {
    lassign [$other getAvgXY] found other_x other_y
    set length [expr {hypot($x - $other_x, $y - $other_y)}]
    if {$length < $best_distance} {
      set best $other
      set best_distance $length
    }
  }
  return [list $best [expr {$best_distance / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]]
}

# Count the loads a net still has room for
proc room {net} {
  expr {$::max_fanout - [llength [$net getITerms]] + 1}
}

# Hang each SRAM on the nearest leaf with room
foreach inst $srams {
  set iterm [$inst findITerm $sram_clock_pin]
  set best ""
  set best_distance 1e30
  foreach net $leaf_nets {
    if {[room $net] < 1} { continue }
    lassign [nearest_pin $net $iterm] pin length
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  $iterm connect $best
}
estimate_parasitics -placement

# Choose each SRAM's clock offset from its slack
# An earlier SRAM clock gives its read path and the hold of its inputs time,
# and takes the same from the setup of its inputs, where the bank address is
# decoded. The offset is what that setup can spare, up to the most the plan allows.
set offset_report [open $result_dir/reports/4_cts_sram_clock.txt w]
puts $offset_report [format "%-40s %10s %8s %8s %8s %8s %8s %8s  %s" \
  sram neighbours on_leaf target arrival offset setup_ns read_ns net]
foreach inst $srams {
  set iterm [$inst findITerm $sram_clock_pin]
  set clock_pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_register_clock"]
  set neighbours [neighbour_arrival $inst]
  set on_leaf [get_property $clock_pin arrival_max_rise]
  lassign [sram_timing $inst] setup hold read
  set spare [expr {max(0.0, $setup - $sram_setup_reserve)}]
  set target [expr {max($neighbours - $sram_offset_max, $on_leaf - $spare)}]

  # Pick the tree net whose arrival comes nearest the target
  set best [$iterm getNet]
  set best_error [expr {abs($on_leaf - $target)}]
  foreach net $tree_nets {
    if {$net ne [$iterm getNet] && [room $net] < 1} { continue }
    lassign [nearest_pin $net $iterm] pin length
    if {$length > $sram_tap_radius || $pin eq $iterm} { continue }
    set sta_pin [get_pins -of_objects [sta::db_inst_to_sta [$pin getInst]] -filter "lib_pin_name==[[$pin getMTerm] getName]"]
    set arrival [get_property $sta_pin arrival_max_rise]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  set arrival [get_property $clock_pin arrival_max_rise]
  lassign [sram_timing $inst] setup hold read
  set offset [expr {$neighbours - $arrival}]
  puts $offset_report [format "%-40s %10.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" [$inst getName] \
    $neighbours $on_leaf $target $arrival $offset $setup $read [$best getName]]
  puts [format "cts: %s clocked %.3f ns ahead of its registers, input setup %.3f ns, read %.3f ns" \
    [$inst getName] $offset $setup $read]
}
close $offset_report

# Report the tree before repair
report_clock_skew > $result_dir/reports/4_cts_skew.txt
report_clock_latency > $result_dir/reports/4_cts_latency.txt
puts [format "cts: before repair, setup WNS %.3f ns, hold WNS %.3f ns (slow) and %.3f ns (fast)" \
  [sta::worst_slack -max] [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]

# Repair slew, load and fanout
repair_design

# Repair setup, then hold at both corners
# Hold into the SRAMs needs a margin, since their hold windows are wide.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Find chains of rebuffer cells
# Setup repair can string buffers along a side path and then fail on it.
proc rebuffer_chains {block length} {
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} { continue }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
    set chain [list $inst]
    set net [[$inst findITerm X] getNet]
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { continue }; set iterm }]
      if {[llength $loads] != 1} { break }
      set next [[lindex $loads 0] getInst]
      if {![string match rebuffer* [$next getName]] || ![string match sg13g2_buf_* [[$next getMaster] getName]]} { break }
      lappend chain $next
      set net [[$next findITerm X] getNet]
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} { continue }
    if {[llength $chain] >= $length} {
      lappend names {*}[lmap cell $chain { $cell getName }]
    }
  }
  return $names
}

# Take out the chains and repair again
set chained [rebuffer_chains $block $rebuffer_chain_length]
puts "cts: [llength $chained] cells in rebuffer chains of $rebuffer_chain_length or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing after repair
report_checks -path_delay max -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/4_cts_worst_setup.txt
report_checks -path_delay min -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/4_cts_worst_hold.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $result_dir/reports/4_cts_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/4_cts_limits.txt
report_clock_skew > $result_dir/reports/4_cts_skew_repaired.txt

# Count cells and area
set cells 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  incr cells
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} { incr buffers }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Write the summary
set worst_setup [sta::worst_slack -max]
set total_setup [sta::total_negative_slack -max]
set hold_slow [sta::worst_slack -min -scene slow]
set hold_fast [sta::worst_slack -min -scene fast]
set report [open $result_dir/reports/4_cts.txt w]
puts $report [format "setup_wns_ns %.3f" [expr {min(0.0, $worst_setup)}]]
puts $report [format "setup_tns_ns %.3f" $total_setup]
puts $report [format "hold_wns_slow_ns %.3f" $hold_slow]
puts $report [format "hold_wns_fast_ns %.3f" $hold_fast]
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "rebuffer_chain_cells_removed [llength $chained]"
puts $report "run_time_s [expr {[clock seconds] - $start_time}]"
close $report
puts [format "cts: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow) and %.3f ns (fast), %d cells, %.0f um2" \
  $worst_setup $total_setup $hold_slow $hold_fast $cells $cell_area]

# Save the tree
write_db $result_dir/4_cts.odb
write_def $result_dir/4_cts.def
puts "cts: done in [expr {[clock seconds] - $start_time}] s"

# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Gather the scan flops of each clock
set chain_clocks {}
foreach {clock count} [list clk_core $scan_chains_core clk_reg $scan_chains_reg] {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} { continue }
    if {[[$inst getMaster] getName] ni $scan_masters} {
      error "scan_stitch: [$inst getName] is no scan flop"
    }
    lappend flops $inst
  }
  set domain($clock) $flops
  for {set k 0} {$k < $count} {incr k} { lappend chain_clocks $clock }
}
set total [llength [concat $domain(clk_core) $domain(clk_reg)]]
set scan_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} { incr scan_count }
}
if {$total != $scan_count} {
  error "scan_stitch: $scan_count scan flops, but only $total are clocked by clk_core or clk_reg"
}

# Order each clock's flops along a serpentine
# Strips run east to west and back, so neighbours in a chain are neighbours on the die.
foreach clock {clk_core clk_reg} {
  set keyed {}
  foreach inst $domain($clock) {
    lassign [$inst getLocation] x y
    set strip [expr {int([ord::dbu_to_microns $y] / $scan_strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set domain($clock) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut the orders into balanced chains
set chains {}
foreach clock {clk_core clk_reg} {
  set flops $domain($clock)
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $flops] / $count}]
    set last [expr {($k + 1) * [llength $flops] / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
}

# Keep synchronizer first stages off the chain ends
# A first stage at the end of a chain would drive scan_out straight from a
# metastable capture, so the nearest other flop moves to the end instead.
proc is_first_stage {inst} {
  set names [list [$inst getName]]
  set output [$inst findITerm Q]
  if {[$output getNet] ne "NULL"} { lappend names [[$output getNet] getName] }
  foreach name $names {
    foreach pattern $::sync_first_stage {
      if {[string match $pattern $name]} { return 1 }
    }
  }
  return 0
}
set chains [lmap chain $chains {
  set index [llength $chain]
  while {[incr index -1] >= 0 && [is_first_stage [lindex $chain $index]]} {}
  if {$index < 0} { error "scan_stitch: a chain holds only synchronizer first stages" }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

# Free the scan outputs from their ties
# Whatever drove scan_out in the netlist is removed back to the tie cells.
set unused {}
for {set k 0} {$k < [llength $chains]} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  if {[$port getNet] ne "NULL"} {
    lappend unused [[$port getNet] getName]
    $port disconnect
  }
}
while {[llength $unused] > 0} {
  set net [$block findNet [lindex $unused 0]]
  set unused [lrange $unused 1 end]
  if {$net eq "NULL"} { continue }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { continue }; set iterm }]
  if {[llength [$net getBTerms]] > 0 || [llength $loads] > 0} { continue }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend unused [[$input getNet] getName] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Stitch each chain from scan_in[k] to scan_out[k]
set buffer_master [$db findMaster $scan_out_buffer]
set listing [open $result_dir/reports/scan_chains.csv w]
puts $listing "chain,clock,position,instance"
for {set k 0} {$k < [llength $chains]} {incr k} {
  set chain [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  set position 0
  foreach inst $chain {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    puts $listing "$k,[lindex $chain_clocks $k],$position,[$inst getName]"
    incr position
  }

  # Drive the scan output through a buffer beside the last flop
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set net_name "scan_out\[$k\]"
  if {[$block findNet $net_name] ne "NULL"} { set net_name "scan_out_chain_$k" }
  set output_net [odb::dbNet_create $block $net_name]
  [$buffer findITerm X] connect $output_net
  [$block findBTerm "scan_out\[$k\]"] connect $output_net
  puts [format "scan_stitch: chain %d on %s, %d flops" $k [lindex $chain_clocks $k] [llength $chain]]
}
close $listing

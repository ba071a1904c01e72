# Clock balance on the routed layout

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $route_threads
set start_time [clock seconds]

# Keep a test of the hold guard out of the build's own layout
if {$balance_hold_uncertainty ne ""} {
  if {![string is double -strict $balance_hold_uncertainty]} { error "clock_balance: BALANCE_HOLD_UNCERTAINTY is not a number" }
  if {[file normalize $result_dir] eq [file normalize build/pnr]} { error "clock_balance: BALANCE_HOLD_UNCERTAINTY needs a PNR_DIR of its own" }
}

# Read the routes at both corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $result_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_layout
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
file mkdir $result_dir/reports

# Extract the routes
# The stage's passes are timed on these parasitics. A resized buffer keeps its
# old wires until its nets are routed again at the end.
source flow/signoff_parasitics.tcl
read_signoff_parasitics 5_clock_start

# Read the late arrival of a rising clock at a register pin, at the slow corner
# The midpoint of early and late leaves the derates out, as in the clock report.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set at [string first "(clk_core ^) r " $text]
  if {$at < 0} { return "" }
  if {[scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} { return "" }
  return [expr {($early + $late) / 2.0}]
}

# Gather the clk_core register pins by the buffer that drives them
set leaf_pins [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} { continue }
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} { continue }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  dict lappend leaf_pins $driver $pin
}

# Find the buffer that drives an instance's input
proc parent_of {inst} {
  if {[[$inst getMaster] getName] ni $::balance_sizes} { return "" }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Find the leaves under a cell, two levels down at most
proc loads_of {inst} {
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
  }
  return $loads
}
proc leaves_under {inst} {
  if {[dict exists $::leaf_pins $inst]} { return [list $inst] }
  set leaves {}
  foreach child [loads_of $inst] {
    if {[dict exists $::leaf_pins $child]} { lappend leaves $child }
    foreach grandchild [loads_of $child] {
      if {[dict exists $::leaf_pins $grandchild]} { lappend leaves $grandchild }
    }
  }
  return [lsort -unique $leaves]
}

# Measure the pins under some leaves, or every pin
proc measure {leaves} {
  foreach leaf $leaves {
    foreach pin [dict get $::leaf_pins $leaf] { set ::at($pin) [arrival $pin] }
  }
}
proc leaf_span {leaf} {
  set times [lmap pin [dict get $::leaf_pins $leaf] { set ::at($pin) }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
proc skew {} {
  set first 1e9
  set last -1e9
  dict for {leaf pins} $::leaf_pins {
    lassign [leaf_span $leaf] low high
    set first [expr {min($first, $low)}]
    set last [expr {max($last, $high)}]
  }
  list $first $last
}
measure [dict keys $leaf_pins]
lassign [skew] first last
set start_skew [expr {$last - $first}]
puts [format "clock_balance: start, %d registers on %d leaves, arrivals %.3f to %.3f ns, skew %.3f ns" \
  [array size at] [dict size $leaf_pins] $first $last $start_skew]

# Find room for a resized cell
# The cell keeps its place where the new size fits, else it takes the nearest
# gap in its own row or the two rows either side, within balance_reach. Fill
# is not in yet, so gaps are common.
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc room_for {inst master} {
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$box dy]
  set site [ord::microns_to_dbu $::site_width]
  set reach [ord::microns_to_dbu $::balance_reach]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach shift {0 -1 1 -2 2} {
    set y [expr {[$box yMin] + $shift * $height}]
    if {![dict exists $::row_spans $y]} { continue }
    set taken [lsort -integer -index 0 [lmap entry [expr {[dict exists $::row_cells $y] ? [dict get $::row_cells $y] : {}}] {
      if {[lindex $entry 2] eq $inst} { continue }
      set entry
    }]]
    foreach span [dict get $::row_spans $y] {
      lassign $span low high orient
      set start $low
      foreach entry [concat $taken [list [list $high $high ""]]] {
        lassign $entry left right
        if {$right <= $start} { continue }
        set end [expr {min($left, $high)}]
        if {$end - $start >= $width} {
          set x [expr {max($start, min($end - $width, $centre - $width / 2))}]
          set x [expr {$low + (($x - $low + $site - 1) / $site) * $site}]
          if {$x + $width <= $end} {
            set cost [expr {abs($x + $width / 2 - $centre) + abs($shift) * $height}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $x $y $orient] }
          }
        }
        set start [expr {max($start, $right)}]
        if {$start >= $high} { break }
      }
    }
  }
  return [lrange $best 1 end]
}

# Try a size for one buffer
# It is kept if its leaf moves toward the middle and the skew does not grow,
# so that leaves tied at one end can each move in turn.
proc try_size {inst size leaf step} {
  set master [[ord::get_db] findMaster $size]
  set old_master [[$inst getMaster] getName]
  set old_place [$inst getLocation]
  set old_orient [$inst getOrient]
  set old_y [[$inst getBBox] yMin]
  set place [room_for $inst $master]
  if {$place eq ""} {
    incr ::refused(room)
    return 0
  }
  set parent [parent_of $inst]
  set leaves [leaves_under [expr {$parent ne "" ? $parent : $inst}]]
  lassign [skew] first last
  lassign [leaf_span $leaf] low high
  foreach pin [concat {*}[lmap other $leaves { dict get $::leaf_pins $other }]] { set saved($pin) $::at($pin) }
  replace_cell [$inst getName] $size
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  measure $leaves
  lassign [skew] new_first new_last
  lassign [leaf_span $leaf] new_low new_high
  set slew [get_property [get_pins [$inst getName]/X] slew_max_rise]
  set toward [expr {$step > 0 ? $high - $new_high : $new_low - $low}]
  if {$new_last - $new_first <= $last - $first + 1e-6 && $toward >= $::balance_step && $slew <= $::balance_max_slew} {
    dict set ::row_cells $old_y [lmap entry [dict get $::row_cells $old_y] {
      if {[lindex $entry 2] eq $inst} { continue }
      set entry
    }]
    dict lappend ::row_cells [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
    return 1
  }
  incr ::refused([expr {$slew > $::balance_max_slew ? "slew" : ($toward < $::balance_step ? "no gain" : "skew")}])
  replace_cell [$inst getName] $old_master
  $inst setOrient $old_orient
  $inst setLocation {*}$old_place
  array set ::at [array get saved]
  return 0
}

# Try a delay buffer ahead of an early leaf, or ahead of the buffer above it
# It stands in the nearest room to the cell it drives and is kept on the same
# terms as a size.
proc try_delay {leaf {driven ""}} {
  if {$driven eq ""} { set driven $leaf }
  set parent [parent_of $driven]
  if {$parent eq ""} { return "" }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::cts_trim_delay_buffer]
  set name clk_core_balance_delay_[incr ::balance_delays]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[$driven getLocation]
  set place [room_for $inst $master]
  if {$place eq ""} {
    odb::dbInst_destroy $inst
    incr ::refused(room)
    return ""
  }
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set leaves [leaves_under $parent]
  lassign [skew] first last
  lassign [leaf_span $leaf] low high
  foreach pin [concat {*}[lmap other $leaves { dict get $::leaf_pins $other }]] { set saved($pin) $::at($pin) }
  set input [$driven findITerm A]
  set parent_net [$input getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$inst findITerm A] connect $parent_net
  [$inst findITerm X] connect $net
  measure $leaves
  lassign [skew] new_first new_last
  lassign [leaf_span $leaf] new_low new_high
  if {$new_last - $new_first <= $last - $first + 1e-6 && $new_low - $low >= $::balance_step} {
    dict lappend ::row_cells [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
    return $inst
  }
  incr ::refused([expr {$new_low - $low < $::balance_step ? "no gain" : "skew"}])
  $input disconnect
  $input connect $parent_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  array set ::at [array get saved]
  return ""
}

# Take out a delay buffer above a leaf that comes after the insertion aim
# Delay buffers go in at the tree stage for groups that the estimate put
# early. Once routed such a group can come last, and sizing alone may not
# bring it back. The buffer's loads move to its input net where the fanout
# limit allows, and the change is kept on the same terms as a size.
proc try_bypass {leaf} {
  set inst $leaf
  set delay ""
  for {set level 0} {$level < 3 && $delay eq ""} {incr level} {
    set inst [parent_of $inst]
    if {$inst eq ""} { break }
    if {[regexp {^clk_core_(trim_)?delay_} [$inst getName]]} { set delay $inst }
  }
  if {$delay eq ""} { return "" }
  set parent [parent_of $delay]
  if {$parent eq ""} { return "" }
  set input_net [[$delay findITerm A] getNet]
  set output_net [[$delay findITerm X] getNet]
  set moved [lmap iterm [$output_net getITerms] { if {[$iterm isOutputSignal]} { continue }; set iterm }]
  set kept [llength [lmap iterm [$input_net getITerms] { if {[$iterm isOutputSignal]} { continue }; set iterm }]]
  if {$kept - 1 + [llength $moved] > $::max_fanout} {
    incr ::refused(fanout)
    return ""
  }
  set leaves [leaves_under $parent]
  foreach iterm $moved {
    if {[dict exists $::leaf_pins [$iterm getInst]]} { continue }
    set leaves [concat $leaves [leaves_under [$iterm getInst]]]
  }
  set leaves [lsort -unique $leaves]
  lassign [skew] first last
  lassign [leaf_span $leaf] low high
  foreach pin [concat {*}[lmap other $leaves { dict get $::leaf_pins $other }]] { set saved($pin) $::at($pin) }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $input_net
  }
  measure $leaves
  lassign [skew] new_first new_last
  lassign [leaf_span $leaf] new_low new_high
  if {$new_last - $new_first <= $last - $first + 1e-6 && $high - $new_high >= $::balance_step} {
    puts "clock_balance: [$delay getName] taken out above [$leaf getName]"
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
    return $parent
  }
  incr ::refused([expr {$high - $new_high < $::balance_step ? "no gain" : "skew"}])
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output_net
  }
  array set ::at [array get saved]
  return ""
}

# Move the leaves at both ends toward the middle
# The latest leaf takes a larger buffer, or its parent does, or past the
# insertion aim loses a delay buffer above it. Past the aim with the skew
# on target, only the latest end moves. The earliest
# takes a smaller one, or its parent does, or a delay buffer ahead of it. A
# leaf that no move helps is set aside, and the next one at its end is tried.
proc balance {round} {
  set changed {}
  set stuck {}
  for {set pass 1} {$pass <= $::balance_passes} {incr pass} {
    lassign [skew] first last
    set over [expr {$last > $::balance_insertion_aim}]
    if {$last - $first <= $::balance_target && !$over} { break }
    set spans [lmap leaf [dict keys $::leaf_pins] { if {$leaf in $stuck} { continue }; list $leaf {*}[leaf_span $leaf] }]
    set late [lindex [lsort -real -decreasing -index 2 $spans] 0 0]
    set early [lindex [lsort -real -index 1 $spans] 0 0]
    if {$last - $first <= $::balance_target} { set early "" }
    set moved 0
    foreach {leaf step} [list $late 1 $early -1] {
      if {$leaf eq "" || $moved} { continue }
      foreach inst [list $leaf [parent_of $leaf]] {
        if {$inst eq "" || [string match *_root* [$inst getName]] || [[$inst getMaster] getName] ni $::balance_sizes} { continue }
        set sizes [expr {$inst eq $leaf ? $::balance_leaf_sizes : $::balance_sizes}]
        set index [expr {[lsearch $sizes [[$inst getMaster] getName]] + $step}]
        if {$index < 0 || $index >= [llength $sizes]} { continue }
        if {[try_size $inst [lindex $sizes $index] $leaf $step]} {
          lappend changed $inst
          set moved 1
          break
        }
      }
      if {!$moved && $step > 0 && [lindex [leaf_span $leaf] 1] > $::balance_insertion_aim} {
        set parent [try_bypass $leaf]
        if {$parent ne ""} {
          lappend changed $parent
          set moved 1
        }
      }
      if {!$moved && $step < 0} {
        set delay [try_delay $leaf]
        if {$delay eq "" && $::balance_parent_delay && [parent_of $leaf] ne ""} { set delay [try_delay $leaf [parent_of $leaf]] }
        if {$delay ne ""} {
          lappend changed $delay
          set moved 1
        }
      }
      if {!$moved} { lappend stuck $leaf }
    }
  }
  lassign [skew] first last
  puts [format "clock_balance: round %d, %d buffers resized or added, %d leaves set aside, skew %.3f ns on the old wires" \
    $round [llength [lsort -unique $changed]] [llength $stuck] [expr {$last - $first}]]
  foreach reason [lsort [array names ::refused]] { puts "clock_balance: $::refused($reason) sizes refused for $reason" }
  set spans [lmap leaf [dict keys $::leaf_pins] { list $leaf {*}[leaf_span $leaf] }]
  foreach entry [concat [lrange [lsort -real -index 1 $spans] 0 2] [lrange [lsort -real -decreasing -index 2 $spans] 0 2]] {
    lassign $entry leaf low high
    set parent [parent_of $leaf]
    puts [format "clock_balance: leaf %s (%s, %d registers) %.3f to %.3f ns, under %s (%s)" [$leaf getName] \
      [[$leaf getMaster] getName] [llength [dict get $::leaf_pins $leaf]] $low $high \
      [expr {$parent eq "" ? "-" : [$parent getName]}] [expr {$parent eq "" ? "-" : [[$parent getMaster] getName]}]]
  }
  array unset ::refused
  return [lsort -unique $changed]
}

# Route the nets of the resized buffers again
proc reroute {changed} {
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend touched $net }
    }
  }
  set touched [lsort -unique $touched]
  global_route -start_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -or_seed $::route_seed -verbose 0
  puts "clock_balance: [llength $touched] clock nets routed again"
  return $touched
}

# Balance, route and extract again, a round at a time
set balance_delays 0
set all_changed {}
set all_touched {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set changed [balance $round]
  if {![llength $changed]} { break }
  set all_changed [lsort -unique [concat $all_changed $changed]]
  set all_touched [lsort -unique [concat $all_touched [reroute $changed]]]
  read_signoff_parasitics 5_clock_round$round
  measure [dict keys $leaf_pins]
  lassign [skew] first last
  puts [format "clock_balance: round %d routed, arrivals %.3f to %.3f ns, skew %.3f ns" $round $first $last [expr {$last - $first}]]
}

# Guard hold on the balanced routes
# Every round above ends on a fresh extraction, so the parasitics match the
# routes here.
if {$balance_hold_uncertainty ne ""} {
  set_clock_uncertainty -hold $balance_hold_uncertainty [all_clocks]
  puts "clock_balance: hold uncertainty of every clock set to $balance_hold_uncertainty ns for a test of the guard"
}
set balanced_hold_slow [sta::worst_slack -min -scene slow]
set balanced_hold_fast [sta::worst_slack -min -scene fast]
puts [format "clock_balance: balanced, hold WNS %.3f ns (slow) and %.3f ns (fast)" $balanced_hold_slow $balanced_hold_fast]

# List the pins under zero hold slack, worst first
proc hold_misses {} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack] {
    if {[get_property $path_end slack] < 0.0} { lappend misses $path_end }
  }
  return $misses
}

# Put a delay cell ahead of a capturing pin
# Sizes are tried upward on the old wires, and the new net counts no wire
# until the round's extraction. insert_buffer is given both names because it
# crashes without them.
proc delay_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm $iterm]} { return {"" port} }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {[string match $::spare_pattern [$inst getName]]} { return {"" spare} }
  if {[$inst isDoNotTouch] || $net eq "NULL" || [$net isDoNotTouch]} { return {"" dont_touch} }
  if {[$net getSigType] ne "SIGNAL" || [sta::is_clock $pin]} { return {"" clock} }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set cell ""
  set kept ""
  foreach master $::balance_hold_cells {
    if {$cell eq ""} {
      set cell [insert_buffer -buffer_cell $master -load_pins $pin -location $location \
        -buffer_name hold_guard_ -net_name hold_guard_net_]
    } else {
      replace_cell [get_full_name $cell] $master
    }
    if {[get_property $pin slack_max] < $::setup_margin} { break }
    set kept $master
    if {[get_property $pin slack_min] >= $::hold_margin} { break }
  }
  set buffer [sta::sta_to_db_inst $cell]
  if {$kept eq ""} {
    set load_net [[$buffer findITerm X] getNet]
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $load_net
    return {"" setup}
  }
  if {[[$buffer getMaster] getName] ne $kept} { replace_cell [$buffer getName] $kept }
  return [list $buffer ""]
}

# Repair the misses, a round at a time
set hold_cells {}
set hold_pins [dict create]
set hold_refused [dict create]
for {set round 1} {$round <= $balance_hold_rounds} {incr round} {
  set misses [hold_misses]
  if {![llength $misses]} { break }
  if {[llength $hold_cells] + [llength $misses] > $balance_hold_max_cells} {
    puts "clock_balance: hold guard round $round, [llength $misses] pins under zero, more than the limit of $balance_hold_max_cells cells allows"
    break
  }
  global_route -start_incremental
  set added {}
  set touched {}
  foreach path_end $misses {
    set pin [$path_end pin]
    set name [get_full_name $pin]
    lassign [delay_pin $pin] buffer reason
    if {$buffer eq ""} {
      dict set hold_refused $name $reason
      continue
    }
    lappend added $buffer
    lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
    if {![dict exists $hold_pins $name]} { dict set hold_pins $name [dict create pin $pin round $round before [get_property $path_end slack] cells {}] }
    dict set hold_pins $name cells [linsert [dict get $hold_pins $name cells] end [[$buffer getMaster] getName]]
  }
  if {![llength $added]} {
    global_route -end_incremental
    puts "clock_balance: hold guard round $round, [llength $misses] pins under zero, none could take a cell"
    break
  }
  set hold_cells [concat $hold_cells $added]

  # Legalize the new cells alone
  set new_cells [dict create]
  foreach buffer $added { dict set new_cells $buffer [$buffer getLocation] }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells $inst]} { continue }
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst placement} $status { $inst setPlacementStatus $placement }
  check_placement
  set moved 0
  dict for {buffer start} $new_cells {
    lassign [$buffer getLocation] x y
    set moved [expr {max($moved, abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]))}]
  }

  # Route the nets of the new cells
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -or_seed $route_seed -verbose 0
  read_signoff_parasitics 5_clock_hold_round$round
  puts [format "clock_balance: hold guard round %d, %d pins under zero, %d delay cells added and moved %.2f um at most, hold WNS %.3f ns (slow) and %.3f ns (fast)" \
    $round [llength $misses] [llength $added] [ord::dbu_to_microns $moved] \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
}
foreach reason [lsort -unique [dict values $hold_refused]] {
  set names [dict keys [dict filter $hold_refused value $reason]]
  puts "clock_balance: hold guard gave no cell to [llength $names] pins for $reason, first [lindex $names 0]"
}

# Route again the nets that cross in one point
source flow/crossed_nets.tcl
set crossed [crossed_nets $block]
for {set round 1} {$round <= 3 && [llength $crossed]} {incr round} {
  puts "clock_balance: routing [llength $crossed] nets again for a four-way junction, round $round"
  global_route -start_incremental
  foreach net $crossed { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  detailed_route -or_seed [expr {$route_seed + $round}] -verbose 0
  set crossed [crossed_nets $block]
}

# Count the violations that are left
# A wider or shifted buffer can cover a neighbour's wire. Each round routes
# the nets named in the violations again.
proc route_violations {file} {
  file delete $file
  detailed_route -check_only -output_drc $file
  if {![file exists $file]} { return {} }
  set drc [open $file]
  set text [read $drc]
  close $drc
  return [regexp -all -inline -line {^\s*violation type:.*$} $text]
}
set violations_file $result_dir/reports/5_clock_drc.rpt
set violations [route_violations $violations_file]
for {set round 1} {$round <= 3 && [llength $violations]} {incr round} {
  set drc [open $violations_file]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $drc]]]
  close $drc
  set nets [lmap name $names { $block findNet [string range $name 4 end] }]
  puts "clock_balance: [llength $violations] routing violations, routing [llength $nets] nets again, round $round"
  global_route -start_incremental
  foreach net $nets {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -or_seed [expr {$route_seed + $round}] -verbose 0
  set violations [route_violations $violations_file]
}
set violations [llength $violations]
set antennas [check_antennas -report_file $result_dir/reports/5_clock_antennas.rpt]
puts "clock_balance: $violations routing violations, $antennas antenna violations, [llength $crossed] four-way junctions"

# Measure the routed result
read_signoff_parasitics 5_clock_end
measure [dict keys $leaf_pins]
lassign [skew] first last
set end_skew [expr {$last - $first}]
set worst [sta::worst_slack -max]
set hold_slow [sta::worst_slack -min -scene slow]
set hold_fast [sta::worst_slack -min -scene fast]
puts [format "clock_balance: routed, arrivals %.3f to %.3f ns, skew %.3f ns (%.3f at the start)" $first $last $end_skew $start_skew]
puts [format "clock_balance: setup WNS %.3f ns, hold WNS %.3f ns (slow) and %.3f ns (fast)" $worst $hold_slow $hold_fast]

# Stop on a hold miss
# The layout is kept under another name, so that make stops here.
set misses [hold_misses]
if {[llength $misses]} {
  foreach path_end [lrange $misses 0 9] {
    puts [format "clock_balance: hold miss %.3f ns at %s from %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
  file delete $result_dir/5_clock.odb $result_dir/5_clock.def
  write_db $result_dir/5_clock_hold_failed.odb
  error [format "clock_balance: %d pins under zero hold slack, WNS %.3f ns (slow) and %.3f ns (fast), after %d delay cells" \
    [llength $misses] $hold_slow $hold_fast [llength $hold_cells]]
}

# Save the balanced layout
write_db $result_dir/5_clock.odb
write_def $result_dir/5_clock.def

# List the repaired pins
set pin_list [open $result_dir/reports/5_clock_hold.csv w]
puts $pin_list "pin,round,slack_before_ns,slack_after_ns,cells"
dict for {name repair} $hold_pins {
  puts $pin_list [format "%s,%d,%.3f,%.3f,%s" $name [dict get $repair round] [dict get $repair before] \
    [get_property [dict get $repair pin] slack_min] [join [dict get $repair cells] " "]]
}
close $pin_list

# Write the summary
set report [open $result_dir/reports/5_clock.txt w]
puts $report [format "start_skew_ns %.3f" $start_skew]
puts $report [format "end_skew_ns %.3f" $end_skew]
puts $report [format "end_first_ns %.3f" $first]
puts $report [format "end_last_ns %.3f" $last]
set added [llength [lsearch -all [lmap inst $all_changed { $inst getName }] *balance_delay*]]
puts $report "resized_buffers [expr {[llength $all_changed] - $added}]"
puts $report "added_delay_buffers $added"
puts $report "rerouted_nets [llength $all_touched]"
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "four_way_junction_nets [llength $crossed]"
puts $report [format "setup_wns_ns %.3f" [expr {min(0.0, $worst)}]]
puts $report [format "balanced_hold_wns_slow_ns %.3f" $balanced_hold_slow]
puts $report [format "balanced_hold_wns_fast_ns %.3f" $balanced_hold_fast]
puts $report "hold_delay_cells [llength $hold_cells]"
puts $report "hold_repaired_pins [dict size $hold_pins]"
puts $report [format "hold_wns_slow_ns %.3f" $hold_slow]
puts $report [format "hold_wns_fast_ns %.3f" $hold_fast]
if {$balance_hold_uncertainty ne ""} { puts $report "hold_uncertainty_ns $balance_hold_uncertainty" }
puts $report "run_time_s [expr {[clock seconds] - $start_time}]"
close $report
puts "clock_balance: done in [expr {[clock seconds] - $start_time}] s"

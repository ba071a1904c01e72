# Functional ECO on the routed layout

source flow/settings.tcl
source flow/settings_route.tcl
source flow/settings_eco.tcl
set_thread_count $route_threads
set start_time [clock seconds]

# Load tcllib
# The router's interpreter may start without a package path, so the system's
# Tcl shell is asked for its own.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

# Read the signed-off layout at both corners
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $eco_base
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $route_layers
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $result_dir/reports

# Read the patch
set patch_file [open $eco_patch]
set patch [json::json2dict [read $patch_file]]
close $patch_file
foreach key {cells_added registers_added nets_added reconnect cells_removed nets_removed} {
  if {![dict exists $patch $key]} { error "eco: $eco_patch has no $key" }
}
set patch_cells [expr {[llength [dict get $patch cells_added]] + [llength [dict get $patch registers_added]]}]
if {$patch_cells > $eco_cells} { error "eco: the patch adds $patch_cells cells, more than $eco_cells" }
puts "eco: patch adds [llength [dict get $patch cells_added]] cells and [llength [dict get $patch registers_added]] registers,\
  removes [llength [dict get $patch cells_removed]] cells, reconnects [llength [dict get $patch reconnect]] pins"

# Print the timing of a step
proc report_step {step} {
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set hold_slow [sta::worst_slack -min -scene slow]
  set hold_fast [sta::worst_slack -min -scene fast]
  puts [format "eco: %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow) and %.3f ns (fast)" \
    $step $worst $total $hold_slow $hold_fast]
  return [list $worst $total $hold_slow $hold_fast]
}

# Time the start layout on global routes
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_layout
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
set start_timing [report_step "start layout on global routes"]

# Record the start placement
proc is_fill {inst} {
  foreach pattern $::count_exclude {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}
set start_place [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} { continue }
  dict set start_place [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_place] cells in the start layout"

# Find objects by the patch's names
# The patch may spell a name as the netlist does, with plain brackets, or as
# the database stores it, where a bracket inside a hierarchical name is escaped.
proc database_name {name} {
  if {[regexp {^\\([^\[].*?) *$} $name -> plain]} { set name $plain }
  if {[string first "\\\[" $name] >= 0 || [regexp {^[A-Za-z_][\w$]*\[\d+\]$} $name]} { return $name }
  return [string map {[ \\[ ] \\]} $name]
}
proc find_object {kind name} {
  foreach form [list $name [database_name $name]] {
    set object [[ord::get_db_block] find$kind $form]
    if {$object ne "NULL"} { return $object }
  }
  error "eco: no [string tolower $kind] named $name"
}

# Connect a pin and mark both nets for routing
set touched [dict create]
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
    $iterm connect $net
  }
}
proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [[$inst getMaster] getName] has no pin $pin" }
  return $iterm
}

# Read the scan chains
set listing [open $eco_scan_listing]
gets $listing header
set chains [dict create]
while {[gets $listing line] >= 0} {
  if {![regexp {^(\d+),(\w+),(\d+),(.+)$} $line -> chain clock position name]} { error "eco: bad scan listing line: $line" }
  dict set chain_clock $chain $clock
  dict lappend chains $chain [find_object Inst $name]
}
close $listing
set start_lengths [dict map {chain flops} $chains { llength $flops }]

# Trace a scan input back to its flop
# Hold buffers on the shift paths are passed through.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] isSequential]} { return $driver }
    set inputs [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} { continue }; set pin }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the pin that takes a chain's data from its last flop
proc chain_output {chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lindex [lmap pin [[$iterm getInst] getITerms] { if {![$pin isInputSignal]} { continue }; set pin }] 0]
    }
  }
  error "eco: no driver on scan_out\[$chain\]"
}

# Check the listing against the database
dict for {chain flops} $chains {
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    if {[scan_source [$flop findITerm SCD]] ne [lindex $flops $position-1]} {
      error "eco: scan listing does not match the layout at [$flop getName]"
    }
  }
  if {[scan_source [chain_output $chain]] ne [lindex $flops end]} {
    error "eco: scan listing does not match the layout at the end of chain $chain"
  }
}

# Start the routing edits
global_route -start_incremental

# Remove the dead cells
# They go first, so that a new cell may take the name of a removed one. A
# removed flop leaves its chain, and its successor takes its scan input.
set removed_cells 0
foreach name [dict get $patch cells_removed] {
  set inst [find_object Inst $name]
  dict for {chain flops} $chains {
    set position [lsearch -exact $flops $inst]
    if {$position < 0} { continue }
    if {$position < [llength $flops] - 1} {
      set next [[lindex $flops $position+1] findITerm SCD]
    } else {
      set next [chain_output $chain]
    }
    attach $next [[$inst findITerm SCD] getNet]
    dict set chains $chain [lreplace $flops $position $position]
    puts "eco: $name taken out of chain $chain at position $position"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { attach $iterm NULL }
  }
  odb::dbInst_destroy $inst
  incr removed_cells
}

# Create the nets
foreach name [dict get $patch nets_added] {
  set name [database_name $name]
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create $block $name
}

# Create the cells
set new_cells {}
foreach cell [dict get $patch cells_added] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} { error "eco: no master [dict get $cell master]" }
  set name [database_name [dict get $cell name]]
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} [dict get $cell pins] { attach [pin_of $inst $pin] [find_object Net $net] }
  lappend new_cells $inst
}

# Create the registers as scan flops
set new_registers {}
set register_clock [dict create]
set register_gate [dict create]
set register_leaf [dict create]
set clock_nets [dict create]
foreach register [dict get $patch registers_added] {
  set master_name [dict get $register master]
  if {[dict exists $scan_twin $master_name]} { set master_name [dict get $scan_twin $master_name] }
  if {$master_name ni $scan_masters} { error "eco: [dict get $register name] has no scan twin for $master_name" }
  set name [database_name [dict get $register name]]
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  dict for {pin net} [dict get $register pins] {
    if {$pin in {CLK SCD SCE}} { error "eco: $name names its $pin, which the layout connects" }
    attach [pin_of $inst $pin] [find_object Net $net]
  }
  if {![dict exists $register clock]} { error "eco: $name names no clock" }
  dict set register_clock $name [dict get $register clock]
  if {[dict exists $register gate]} { dict set register_gate $name [dict get $register gate] }
  lappend new_cells $inst
  lappend new_registers $inst
}

# Reconnect the changed pins
foreach change [dict get $patch reconnect] {
  set inst [find_object Inst [dict get $change inst]]
  attach [pin_of $inst [dict get $change pin]] [find_object Net [dict get $change net]]
}

# Remove the dead nets
foreach name [dict get $patch nets_removed] {
  set net [find_object Net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "eco: net $name is still connected" }
  odb::dbNet_destroy $net
}
global_connect

# Find the leaf nets below a clock root
# Buffers are followed down from the root. A clock gate ends the search, so a
# leaf found from the clock port is ungated. A port drives no leaf, since a
# leaf needs a driving cell. Nets that feed clock gates are left out, because
# the tree clocks them early to balance the gated branches.
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                && [$master findMTerm GCLK] eq "NULL"} {
        incr registers
      }
    }
    if {$loads > 0 && $registers == $loads} { lappend leaves $net }
  }
  return $leaves
}

# Set each new cell at the centroid of its neighbours
# Cells that meet only other new cells are set in later rounds, once those
# have a place. A centroid over a macro or a cut row moves to the nearest
# point of a row.
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
proc row_point {x y width} {
  set best_distance inf
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$x1 - $x0 < $width} { continue }
    set px [expr {min(max($x, $x0 + $width / 2), $x1 - $width / 2)}]
    set py [expr {($y0 + $y1) / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set target [dict create]

# Place each new register behind a clock gate among that gate's registers
# Placed by its data pins alone, it can land hundreds of um from the gate's
# leaves, and its clock wire then delays the whole leaf.
foreach inst $new_registers {
  set name [$inst getName]
  if {![dict exists $register_gate $name]} { continue }
  set gate [find_object Inst [dict get $register_gate $name]]
  set x 0
  set y 0
  set count 0
  foreach leaf [clock_leaves [[$gate findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || [dict exists $new_names [[$iterm getInst] getName]]} { continue }
      lassign [center [$iterm getInst]] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} { continue }
  set master [$inst getMaster]
  lassign [row_point [expr {$x / $count}] [expr {$y / $count}] [$master getWidth]] x y
  dict set target $name [list $x $y]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  puts "eco: $name placed among the $count registers of [$gate getName]"
}

set pending [lmap inst $new_cells { if {[dict exists $target [$inst getName]]} { continue }; set inst }]
for {set round 1} {$round <= 10 && [llength $pending]} {incr round} {
  set unplaced {}
  foreach inst $pending {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $eco_pull_pins} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} { continue }
        if {[dict exists $new_names [$neighbour getName]]} {
          if {![dict exists $target [$neighbour getName]]} { continue }
          lassign [dict get $target [$neighbour getName]] px py
        } else {
          lassign [center $neighbour] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count == 0} {
      lappend unplaced $inst
      continue
    }
    set master [$inst getMaster]
    lassign [row_point [expr {$x / $count}] [expr {$y / $count}] [$master getWidth]] x y
    dict set target [$inst getName] [list $x $y]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set pending $unplaced
}
if {[llength $pending]} { error "eco: no placed neighbour for [lmap inst $pending {$inst getName}]" }

# Find the nearest net with room under the fanout limit
proc nearest_net {point nets} {
  lassign $point x y
  set best NULL
  set best_distance inf
  foreach net $nets {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads >= $::max_fanout} { continue }
    lassign [center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}


# Hang each new register on a clock leaf
set leaves [dict create]
foreach inst $new_registers {
  set name [$inst getName]
  if {[dict exists $register_gate $name]} {
    set gate [find_object Inst [dict get $register_gate $name]]
    set root [[$gate findITerm GCLK] getNet]
  } else {
    set port [$block findBTerm [dict get $register_clock $name]]
    if {$port eq "NULL"} { error "eco: no clock port [dict get $register_clock $name] for $name" }
    set root [$port getNet]
  }
  if {![dict exists $leaves $root]} { dict set leaves $root [clock_leaves $root] }
  set leaf [nearest_net [dict get $target $name] [dict get $leaves $root]]
  if {$leaf eq "NULL"} { error "eco: no clock leaf with room for $name" }
  attach [$inst findITerm CLK] $leaf
  dict set register_leaf $name [$leaf getName]
  dict set clock_nets [$leaf getName] 1
  puts "eco: $name clocked from [$leaf getName]"
}

# Splice each new register behind the nearest flop of a chain on its clock
# Only the shortest chains of that clock are candidates, so the chains stay
# within one flop of each other. A synchronizer's first stage never ends a
# chain, so it goes in ahead of a last flop instead.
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
set enable_nets [dict create]
dict for {chain flops} $chains {
  foreach flop $flops {
    set net [[$flop findITerm SCE] getNet]
    if {$net ne "NULL"} { dict set enable_nets $net 1 }
  }
}
foreach inst $new_registers {
  set name [$inst getName]
  lassign [dict get $target $name] x y
  set best_distance inf
  set shortest inf
  dict for {chain flops} $chains {
    if {[dict get $chain_clock $chain] ne [dict get $register_clock $name]} { continue }
    set shortest [expr {min($shortest, [llength $flops])}]
  }
  dict for {chain flops} $chains {
    if {[dict get $chain_clock $chain] ne [dict get $register_clock $name]} { continue }
    if {[llength $flops] > $shortest} { continue }
    for {set position 0} {$position < [llength $flops]} {incr position} {
      lassign [center [lindex $flops $position]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $chain $position]
      }
    }
  }
  if {$best_distance == inf} { error "eco: no chain on [dict get $register_clock $name] for $name" }
  lassign $best chain position
  set flops [dict get $chains $chain]
  if {$position < [llength $flops] - 1} {
    set next [[lindex $flops $position+1] findITerm SCD]
    incr position
  } elseif {[is_first_stage $inst]} {
    set next [[lindex $flops $position] findITerm SCD]
  } else {
    set next [chain_output $chain]
    incr position
  }
  attach [$inst findITerm SCD] [$next getNet]
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "${name}_scan_q"] }
  attach $next [$output getNet]
  set enable [nearest_net [list $x $y] [dict keys $enable_nets]]
  if {$enable eq "NULL"} { error "eco: no scan enable net with room for $name" }
  attach [$inst findITerm SCE] $enable
  dict set chains $chain [linsert $flops $position $inst]
  puts "eco: $name spliced into chain $chain at position $position"
}

# Check the chain ends and write the new listing
set listing [open $result_dir/reports/scan_chains.csv w]
puts $listing $header
dict for {chain flops} $chains {
  if {[is_first_stage [lindex $flops end]]} { error "eco: chain $chain ends on a synchronizer first stage" }
  if {[scan_source [chain_output $chain]] ne [lindex $flops end]} { error "eco: chain $chain is broken at its end" }
  set position 0
  foreach flop $flops {
    puts $listing "$chain,[dict get $chain_clock $chain],$position,[$flop getName]"
    incr position
  }
  if {[llength $flops] != [dict get $start_lengths $chain]} {
    puts "eco: chain $chain grows from [dict get $start_lengths $chain] to [llength $flops] flops"
  }
}
close $listing

# Legalize new cells among locked ones
# Fill is taken out around each cell first. Every other cell is locked, so
# only the given cells move, and gets its own status back afterwards. A cell
# that lands farther off than its window goes back to where it stood, and the
# next round takes out fill from a window twice as large.
set fill_removed 0
proc take_out_fill {cells scale} {
  set block [ord::get_db_block]
  set room_x [ord::microns_to_dbu [expr {$::eco_room_x * $scale}]]
  set room_y [ord::microns_to_dbu [expr {$::eco_room_y * $scale}]]
  set band [ord::microns_to_dbu 50.0]
  set windows [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set window [list [expr {[$box xMin] - $room_x}] [expr {[$box yMin] - $room_y}] \
      [expr {[$box xMax] + $room_x}] [expr {[$box yMax] + $room_y}]]
    for {set key [expr {[lindex $window 1] / $band}]} {$key <= [lindex $window 3] / $band} {incr key} {
      dict lappend windows $key $window
    }
  }
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} { continue }
    set box [$inst getBBox]
    set key [expr {[$box yMin] / $band}]
    if {![dict exists $windows $key]} { continue }
    foreach window [dict get $windows $key] {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr ::fill_removed
        break
      }
    }
  }
}
proc legalize {cells} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach inst $cells { dict set free $inst [$inst getLocation] }
  set far $cells
  for {set scale 1} {$scale <= 8 && [llength $far]} {set scale [expr {2 * $scale}]} {
    take_out_fill $far $scale
    set status [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $free $inst]} { continue }
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst placement} $status { $inst setPlacementStatus $placement }
    set limit [ord::microns_to_dbu [expr {$::eco_room_x * $scale}]]
    set far {}
    dict for {inst aim} $free {
      lassign [$inst getLocation] x y
      if {abs($x - [lindex $aim 0]) + abs($y - [lindex $aim 1]) > $limit} { lappend far $inst }
    }
    if {[llength $far]} {
      puts "eco: [llength $far] cells landed over [expr {$::eco_room_x * $scale}] um off, widening their windows"
      if {$scale < 8} {
        foreach inst $far { $inst setLocation {*}[dict get $free $inst] }
      }
    }
  }
  check_placement -verbose
}
legalize $new_cells

# Count the start cells that moved
proc moved_cells {} {
  set moved {}
  dict for {name placement} $::start_place {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { continue }
    if {[$inst getLocation] ne [lindex $placement 0] || [$inst getOrient] ne [lindex $placement 1]} { lappend moved $inst }
  }
  return $moved
}
set moved [moved_cells]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
puts "eco: [llength $new_cells] cells added, [llength $moved] start cells moved, $fill_removed fill cells taken out"

# Route the changed nets globally
proc clear_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
clear_wires [dict keys $touched]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set patch_timing [report_step "patch on global routes"]

# Find the hold misses at patched pins
proc hold_misses {} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::hold_margin] {
    set pin [sta::sta_to_db_pin [$path_end pin]]
    if {[string match *dbITerm $pin] && [$pin getNet] ne "NULL"
        && ([dict exists $::touched [[$pin getNet] getName]] || [dict exists $::new_names [[$pin getInst] getName]])} {
      lappend misses [$path_end pin]
    }
  }
  return $misses
}

# Hold all but the patch
# Every start cell is locked and set dont_touch, and so is every unchanged
# net, so that a repair only sizes the new cells and buffers patched nets.
# The clock leaves that took new registers are held too, to keep buffers off
# the clock tree.
proc hold_start {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::new_names [$inst getName]]} { continue }
    lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[dict exists $::touched $name] && ![dict exists $::clock_nets $name]} { continue }
    lappend held [list $net [$net isDoNotTouch] ""]
    $net setDoNotTouch 1
  }
  return $held
}
proc release_start {held} {
  foreach entry $held {
    lassign $entry object touch placement
    $object setDoNotTouch $touch
    if {$placement ne ""} { $object setPlacementStatus $placement }
  }
}

# Repair on the patched nets alone
# The make include may name a script that runs the repair with the router's
# own options.
set cell_masters [dict create]
foreach inst [$block getInsts] { dict set cell_masters [$inst getName] [[$inst getMaster] getName] }
lassign $patch_timing patch_worst patch_total patch_hold_slow patch_hold_fast

# Drive loads from a new buffer centred on a point
proc buffer_loads {net loads x y stem count} {
  set master [$::db findMaster $::eco_split_buffer]
  set buffer [odb::dbInst_create $::block $master ${stem}_$count]
  set load_net [odb::dbNet_create $::block ${stem}_net_$count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  foreach iterm $loads { attach $iterm $load_net }
  dict set ::touched [$net getName] 1
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set ::new_names [$buffer getName] 1
  return $buffer
}

# Buffer the far loads of spread patched nets
# A new gate can take over a net whose loads lie in both walkers, 700 um
# apart. Global routes read such a wire at about half its extracted load, so
# repair leaves it on a small gate. The loads beyond reach of the driver get a
# buffer beside it for each direction.
proc split_spread_nets {} {
  set reach [ord::microns_to_dbu $::eco_split_reach]
  set added {}
  foreach name [dict keys $::new_names] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] in $::scan_masters} { continue }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
      set net [$output getNet]
      if {[$net getSigType] ne "SIGNAL"} { continue }
      lassign [center $inst] dx dy
      set groups [dict create]
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} { continue }
        lassign [center [$iterm getInst]] lx ly
        set ox [expr {$lx - $dx}]
        set oy [expr {$ly - $dy}]
        if {abs($ox) + abs($oy) <= $reach} { continue }
        set side [expr {abs($ox) >= abs($oy) ? ($ox > 0 ? "east" : "west") : ($oy > 0 ? "north" : "south")}]
        dict lappend groups $side $iterm
      }
      dict for {side loads} $groups {
        lappend added [buffer_loads $net $loads $dx $dy eco_split [llength $added]]
        puts "eco: [$net getName] buffered towards the $side for [llength $loads] loads"
      }
    }
  }
  return $added
}

# Buffer new loads far from a start cell's output
# A new gate can also land far from a start cell that drives it, and the old
# small driver then sees the whole new wire. The far new loads get a buffer
# beside that driver for each direction.
proc split_far_new_loads {} {
  set reach [ord::microns_to_dbu $::eco_split_reach]
  set groups [dict create]
  foreach name [lsort [dict keys $::new_names]] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] in $::scan_masters} { continue }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
      set net [$input getNet]
      if {[$net getSigType] ne "SIGNAL" || [dict exists $::clock_nets [$net getName]]} { continue }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [dict exists $::new_names [[$driver getInst] getName]]} { continue }
      lassign [center [$driver getInst]] dx dy
      lassign [center $inst] lx ly
      set ox [expr {$lx - $dx}]
      set oy [expr {$ly - $dy}]
      if {abs($ox) + abs($oy) <= $reach} { continue }
      set side [expr {abs($ox) >= abs($oy) ? ($ox > 0 ? "east" : "west") : ($oy > 0 ? "north" : "south")}]
      dict lappend groups [list [$net getName] $side] $input
    }
  }
  set added {}
  dict for {key loads} $groups {
    lassign $key name side
    set net [$::block findNet $name]
    lassign [center [[$net getFirstOutput] getInst]] dx dy
    set buffer [buffer_loads $net $loads $dx $dy eco_far [llength $added]]
    dict set ::touched [[[$buffer findITerm X] getNet] getName] 1
    lappend added $buffer
    puts "eco: $name buffered at its start driver towards the $side for [llength $loads] new loads"
  }
  return $added
}
global_route -start_incremental
set split_buffers [concat [split_spread_nets] [split_far_new_loads]]
if {[llength $split_buffers]} {
  legalize [concat $new_cells $split_buffers]
  global_connect
  clear_wires [dict keys $touched]
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set patch_timing [report_step "patch with far loads buffered"]
lassign $patch_timing patch_worst patch_total patch_hold_slow patch_hold_fast
set misses [hold_misses]
set crowded [lmap name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] - 1 <= $max_fanout} { continue }
  set name
}]
puts "eco: [llength $misses] patched hold ends under the margin [lrange [lmap pin $misses { get_full_name $pin }] 0 4]"
puts "eco: [llength $crowded] patched nets over the fanout limit [lrange $crowded 0 4]"

# Repair the patch
# Its nets are priced here on global routes at nominal RC, while sign-off's
# slow corner takes 1.12 times the capacitance, so the repair always runs and
# keeps a margin on slew and load.
global_route -start_incremental
set held [hold_start]
if {[info exists ::env(ECO_REPAIR)]} {
  source $::env(ECO_REPAIR)
} else {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  if {$patch_worst < $eco_setup_margin} { repair_timing -setup -setup_margin $eco_setup_margin }
  repair_timing -hold -hold_margin $hold_margin
}
release_start $held

# Buffer the hold misses that repair left
for {set round 1} {$round <= $eco_hold_rounds && [llength [set misses [hold_misses]]]} {incr round} {
  foreach pin $misses {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    dict set touched [[[sta::sta_to_db_pin $pin] getNet] getName] 1
  }
  estimate_parasitics -global_routing
}

# Place and route what the repair changed
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_masters $name]} {
    lappend repair_cells $inst
    dict set new_names $name 1
  } elseif {[dict get $cell_masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
# Repair may remove cells that the patch added, so they are found again by name
if {[llength $repair_cells]} {
  legalize [lmap name [dict keys $new_names] { set inst [$block findInst $name]; if {$inst eq "NULL"} { continue }; set inst }]
}
global_connect
clear_wires [dict keys $touched]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set repair_added 0
set repair_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_masters $name]} {
    if {![is_fill $inst]} { incr repair_added }
  } elseif {[dict get $cell_masters $name] ne [[$inst getMaster] getName]} {
    incr repair_resized
  }
}
set repair_timing [report_step "repaired on global routes"]
puts "eco: repair added $repair_added cells and resized $repair_resized, [llength [hold_misses]] patched hold ends left under the margin"

# Route in detail
# A routed block can stop the router on pins of nets that were not touched
# (DRT-1231). Their neighbours' wires are then cleared too and it runs again.
set rerouted [dict keys $touched]
if {[catch {detailed_route -output_drc $result_dir/reports/eco_route_drc_first.rpt -or_seed $route_seed -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  puts "eco: routing stopped on a pin without access, clearing the wires around the new cells"
  set near [dict create]
  set reach [ord::microns_to_dbu [expr {2 * $eco_room_x}]]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} { continue }
    lassign [center $inst] x y
    foreach name [dict keys $new_names] {
      set new [$block findInst $name]
      if {$new eq "NULL"} { continue }
      lassign [center $new] nx ny
      if {abs($nx - $x) < $reach && abs($ny - $y) < $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set near [$net getName] 1 }
        }
        break
      }
    }
  }
  global_route -start_incremental
  clear_wires [dict keys $near]
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $result_dir/reports/eco_route_drc_first.rpt -or_seed $route_seed -verbose 1
  set rerouted [lsort -unique [concat $rerouted [dict keys $near]]]
}

# Find the rerouted nets whose wires meet four ways in one point of a layer
# The sign-off extractor can lose a branch at such a point and time the net as open.
proc crossed_nets {names} {
  set decoder [odb::dbWireDecoder]
  set crossed {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    array unset arms
    set previous ""
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        if {$previous ne "" && $previous ne $point} {
          incr arms($layer,$previous)
          incr arms($layer,$point)
        }
        set previous $point
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set previous ""
      }
    }
    foreach key [array names arms] {
      if {$arms($key) >= 4} {
        lappend crossed $name
        break
      }
    }
  }
  return $crossed
}

# Repair antennas and four-way junctions
# Rerouted long nets can break the antenna rules again, so repair and routing
# repeat until both are clean.
set diodes {}
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  set antennas [check_antennas -report_file $result_dir/reports/eco_antennas_$round.rpt]
  set crossed [crossed_nets $rerouted]
  puts "eco: round $round, $antennas antenna violations, [llength $crossed] nets with a four-way junction"
  if {!$antennas && ![llength $crossed]} { break }
  global_route -start_incremental
  if {$antennas} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before $inst 1 }
    set status [dict create]
    foreach inst [$block getInsts] {
      dict set status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    dict for {inst placement} $status { $inst setPlacementStatus $placement }
    set added [lmap inst [$block getInsts] { if {[dict exists $before $inst]} { continue }; set inst }]
    if {[llength $added]} {
      legalize $added
      global_connect
      foreach inst $added {
        dict set new_names [$inst getName] 1
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend crossed [[$iterm getNet] getName] }
        }
      }
      set diodes [concat $diodes $added]
    }
  }
  clear_wires $crossed
  global_route -end_incremental -allow_congestion
  detailed_route -or_seed [expr {$route_seed + $round}] -verbose 0
  set rerouted [lsort -unique [concat $rerouted $crossed]]
}

# Repair on extracted routes
# Extraction drops the router's patches from the database, so repair after
# detailed routing needs the router's own command, which the make include
# names. Only the patch is open to it, and fill is taken out beside every pin
# of a patched net to give its buffers room.
set routed_added 0
set routed_resized 0
if {[info exists ::env(ECO_ROUTED_REPAIR)]} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  set neighbours [dict create]
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $clock_nets $name]} { continue }
    foreach iterm [$net getITerms] { dict set neighbours [$iterm getInst] 1 }
  }
  take_out_fill [dict keys $neighbours] 1
  set held [hold_start]
  source $::env(ECO_ROUTED_REPAIR)
  release_start $held
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      if {[is_fill $inst]} { continue }
      dict set new_names $name 1
      incr routed_added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr routed_resized
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend rerouted [[$iterm getNet] getName] }
    }
  }
  set rerouted [lsort -unique $rerouted]
  puts "eco: routed repair added $routed_added cells and resized $routed_resized"
}
set crossed [crossed_nets $rerouted]

# Fill the rows again
set fill_before 0
foreach inst [$block getInsts] { if {[is_fill $inst]} { incr fill_before } }
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose
set fill_added [expr {-$fill_before}]
foreach inst [$block getInsts] { if {[is_fill $inst]} { incr fill_added } }

# Check the wiring with the fill in place
set violations_file $result_dir/reports/eco_drc.rpt
file delete $violations_file
detailed_route -check_only -output_drc $violations_file
set violations 0
if {[file exists $violations_file]} {
  set drc [open $violations_file]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $drc]]]
  close $drc
}
set antennas [check_antennas -report_file $result_dir/reports/eco_antennas.rpt]
puts "eco: $violations routing violations, $antennas antenna violations, [llength $crossed] nets with a four-way junction after fill"

# Count the changes against the start layout
set moved [moved_cells]
set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_place [$inst getName]] && ![is_fill $inst]} { incr added_cells }
}
set changed [expr {$added_cells + [llength $moved]}]
set rerouted [lmap name $rerouted { if {[$block findNet $name] eq "NULL"} { continue }; set name }]
puts "eco: $added_cells cells added, [llength $moved] start cells moved, $removed_cells removed, [llength $rerouted] nets rerouted"

# Stop on a layout that is not clean
if {$violations || $antennas || $changed > $eco_cells} {
  write_db $result_dir/eco_failed.odb
  error "eco: stopped with $violations routing violations, $antennas antenna violations and $changed cells added or moved (limit $eco_cells)"
}

# Save the layout before extraction
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v

# List where the new cells stand
set cell_list [open $result_dir/reports/eco_cells.csv w]
puts $cell_list "instance,master,x_um,y_um,target_x_um,target_y_um,clock_leaf,scan_chain,scan_position"
set scan_place [dict create]
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    dict set scan_place [$flop getName] [list $chain $position]
    incr position
  }
}
set xs {}
set ys {}
foreach name [lsort [dict keys $new_names]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { continue }
  lassign [lmap value [center $inst] { ord::dbu_to_microns $value }] x y
  lappend xs $x
  lappend ys $y
  lassign {"" ""} target_x target_y
  if {[dict exists $target $name]} { lassign [lmap value [dict get $target $name] { ord::dbu_to_microns $value }] target_x target_y }
  set leaf [expr {[dict exists $register_leaf $name] ? [dict get $register_leaf $name] : ""}]
  lassign [expr {[dict exists $scan_place $name] ? [dict get $scan_place $name] : {{} {}}}] chain position
  puts $cell_list [join [list $name [[$inst getMaster] getName] [format %.2f $x] [format %.2f $y] $target_x $target_y $leaf $chain $position] ,]
}
close $cell_list
set region [format "x %.0f to %.0f um, y %.0f to %.0f um" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
  [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
puts "eco: new cells stand within $region"

# Time on the extracted routes
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/6_final.spef
read_spef $result_dir/6_final.spef
lassign [report_step "extracted routes"] final_worst final_total final_hold_slow final_hold_fast
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/eco_worst_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $result_dir/reports/eco_worst_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/reports/eco_limits.txt

# Write the summary
set report [open $result_dir/reports/eco.txt w]
puts $report "patch_cells_added [llength [dict get $patch cells_added]]"
puts $report "patch_registers_added [llength [dict get $patch registers_added]]"
puts $report "patch_cells_removed $removed_cells"
puts $report "patch_pins_reconnected [llength [dict get $patch reconnect]]"
puts $report "repair_cells_added $repair_added"
puts $report "repair_cells_resized $repair_resized"
puts $report "antenna_cells_added [llength $diodes]"
puts $report "routed_repair_cells_added $routed_added"
puts $report "routed_repair_cells_resized $routed_resized"
puts $report "cells_added $added_cells"
puts $report "start_cells_moved [llength $moved]"
puts $report "fill_cells_removed $fill_removed"
puts $report "fill_cells_added $fill_added"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "new_cell_region $region"
dict for {chain flops} $chains {
  puts $report "scan_chain_${chain}_length [dict get $start_lengths $chain] [llength $flops]"
}
puts $report "route_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "four_way_junction_nets [llength $crossed]"
foreach {step figures} [list start $start_timing patch $patch_timing repaired $repair_timing] {
  lassign $figures worst total hold_slow hold_fast
  puts $report [format "${step}_global_setup_wns_ns %.3f" [expr {min(0.0, $worst)}]]
  puts $report [format "${step}_global_hold_wns_slow_ns %.3f" $hold_slow]
  puts $report [format "${step}_global_hold_wns_fast_ns %.3f" $hold_fast]
}
puts $report [format "setup_wns_ns %.3f" [expr {min(0.0, $final_worst)}]]
puts $report [format "setup_tns_ns %.3f" $final_total]
puts $report [format "hold_wns_slow_ns %.3f" $final_hold_slow]
puts $report [format "hold_wns_fast_ns %.3f" $final_hold_fast]
puts $report "run_time_s [expr {[clock seconds] - $start_time}]"
close $report
puts "eco: done in [expr {[clock seconds] - $start_time}] s"

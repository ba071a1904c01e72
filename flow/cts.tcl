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

# Find a pin's place
proc pin_place {pin} {
  [$pin getInst] getLocation
}

# Split pins into groups of at most size pins within span microns
# Each cut halves the longer side of the pins' box, in proportion to the
# number of groups on either side.
proc split_pins {pins size span} {
  set xs [lmap pin $pins { lindex [pin_place $pin] 0 }]
  set ys [lmap pin $pins { lindex [pin_place $pin] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $pins]
  if {$count == 1 || ($count <= $size && max($width, $height) <= $span * 1000)} { return [list $pins] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 0 [lmap pin $pins { list [lindex [pin_place $pin] $axis] $pin }]] { lindex $pair 1 }]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
  concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $size $span] [split_pins [lrange $sorted $cut end] $size $span]
}

# Drive pins from a new clock buffer at their centre and return its input
# The net takes a name of its own, since parasitics files share one name map
# between nets and instances.
proc drive_pins {pins master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  set x 0.0
  set y 0.0
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lassign [pin_place $pin] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst findITerm A
}

# Build a branch over pins, top down, each buffer over at most eight equal groups
# A lowest buffer whose pins lie close together is a smaller one: it switches
# always, and its lighter input speeds the wire above it.
proc build_branch {pins} {
  if {[llength $pins] <= $::max_fanout} {
    set xs [lmap pin $pins { lindex [pin_place $pin] 0 }]
    set ys [lmap pin $pins { lindex [pin_place $pin] 1 }]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set master [expr {$span <= $::cts_small_branch_span ? $::cts_small_branch_buffer : $::cts_trunk_buffer}]
    return [drive_pins $pins $master clk_core_branch_[incr ::branch_count]]
  }
  set size 1
  while {$size * $::max_fanout < [llength $pins]} { set size [expr {$size * $::max_fanout}] }
  set inputs [lmap group [split_pins $pins $size 1e9] { build_branch $group }]
  drive_pins $inputs $::cts_trunk_buffer clk_core_branch_[incr ::branch_count]
}

# Tell the branch buffers of the clk_core tree
proc is_sram_load {iterm} {
  set inst [$iterm getInst]
  expr {[[$inst getMaster] isBlock] || [string match clk_core_sram_tap_* [$inst getName]]}
}

proc is_branch {inst} {
  expr {[string match clk_core_branch_* [$inst getName]] || [string match clk_core_root* [$inst getName]]}
}

# List the gate-level pins below a tree buffer
proc branch_sinks {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[is_branch [$iterm getInst]]} { lappend pins {*}[branch_sinks [$iterm getInst]] } else { lappend pins $iterm }
  }
  return $pins
}

# Move each branch buffer to the corner of its sinks' box nearest its driver
# A buffer at the centre of its sinks would send far branches back past it.
proc place_branch {inst x y} {
  set sinks [branch_sinks $inst]
  set xs [lmap pin $sinks { lindex [pin_place $pin] 0 }]
  set ys [lmap pin $sinks { lindex [pin_place $pin] 1 }]
  set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  $inst setLocation $x $y
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [is_branch [$iterm getInst]]} { place_branch [$iterm getInst] $x $y }
  }
}

# Find the latest register clock arrival at or behind a sink pin
proc sink_latest {pin} {
  set inst [$pin getInst]
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" && [[$inst getMaster] getName] in $::cts_buffers} { set output [$inst findITerm X] }
  if {$output eq "NULL"} {
    set sta_pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "lib_pin_name==[[$pin getMTerm] getName]"]
    return [get_property $sta_pin arrival_max_rise]
  }
  set latest 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} { set latest [expr {max($latest, [sink_latest $iterm])}] }
  }
  return $latest
}

# Tell a clock buffer that drives another clock buffer or a clock gate
proc is_inner_buffer {inst} {
  if {[[$inst getMaster] getName] ni $::cts_buffers} { return 0 }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set master [[[$iterm getInst] getMaster] getName]
    if {$master in $::cts_buffers || [string match sg13g2_*lgcp_* $master]} { return 1 }
  }
  return 0
}

# Find the latest arrival below each inner buffer, and at each sink, of an ungated tree
# Leaves that drive registers alone count as sinks, so that no delay lands
# between such a leaf and its registers. SRAMs keep their offset, so they
# are neither sinks nor delayed.
proc branch_latest {inst} {
  set latest 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [is_sram_load $iterm]} { continue }
    if {[is_inner_buffer [$iterm getInst]]} {
      set ::below($iterm) [branch_latest [$iterm getInst]]
    } elseif {[info exists ::bias($iterm)]} {
      set ::below($iterm) [expr {[sink_latest $iterm] + $::bias($iterm)}]
    } else {
      set ::below($iterm) [sink_latest $iterm]
    }
    set latest [expr {max($latest, $::below($iterm))}]
  }
  return $latest
}

# Delay early branches as near the root as they allow
# A delay buffer above a branch that has come out late by half a step or
# more, as under an SRAM's clock wire, is taken out again.
proc delay_loads {loads target added prefix rounding} {
  foreach iterm $loads {
    set child [$iterm getInst]
    set net [$iterm getNet]
    set late [expr {$::below($iterm) + $added - $target}]
    if {[string match *_delay_* [$child getName]] && $late >= $::cts_delay_step * (1.0 - $rounding)} {
      set output [[$child findITerm X] getNet]
      set grandchildren [lmap load [$output getITerms] { if {[$load isOutputSignal]} { continue }; set load }]
      foreach load $grandchildren {
        $load disconnect
        $load connect $net
      }
      odb::dbInst_destroy $child
      odb::dbNet_destroy $output
      incr ::delay_removed
      set grandchildren [lmap load $grandchildren { if {[is_sram_load $load]} { continue }; set load }]
      foreach load $grandchildren { if {![info exists ::below($load)]} { set ::below($load) [sink_latest $load] } }
      delay_loads $grandchildren $target [expr {$added - $::cts_delay_step}] $prefix $rounding
      continue
    }
    set count [expr {max(0, int((- $late) / $::cts_delay_step + $rounding))}]
    set pin $iterm
    for {set stage 0} {$stage < $count} {incr stage} {
      set pin [drive_pins [list $pin] $::cts_delay_buffer ${prefix}_[incr ::delay_count]]
    }
    $pin connect $net
    if {$count && [info exists ::bias($iterm)]} { set ::bias($pin) $::bias($iterm) }
    if {[is_inner_buffer $child]} {
      set below_child [lmap load [[[$child findITerm X] getNet] getITerms] {
        if {[$load isOutputSignal] || [is_sram_load $load]} { continue }
        set load
      }]
      delay_loads $below_child $target [expr {$added + $count * $::cts_delay_step}] $prefix $rounding
    }
  }
}

# Build the trees
# The clk_core tree is built here from the registers' places, and the builder
# makes only the small trees behind the clock gates and the clk_reg tree. The
# builder's own tree put every clock gate six levels down with two more behind
# it, which set the insertion delay.
set core_net [[$block findBTerm clk_core] getNet]

# Find the spine and the macro rows on either side of it
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set west_edge [$die xMin]
set east_edge [$die xMax]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMax] < $middle} { set spine_bottom [expr {max($spine_bottom, [$box yMax])}] }
  if {[$box yMin] > $middle} { set spine_top [expr {min($spine_top, [$box yMin])}] }
  if {[$box xMax] < ([$die xMin] + [$die xMax]) / 2} { set west_edge [expr {max($west_edge, [$box xMax])}] }
  if {[$box xMin] > ([$die xMin] + [$die xMax]) / 2} { set east_edge [expr {min($east_edge, [$box xMin])}] }
}
set south_top $spine_bottom
set north_bottom $spine_top
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMax] == $spine_bottom} { set south_top [expr {min($south_top, [$box yMin])}] }
  if {[$box yMin] == $spine_top} { set north_bottom [expr {max($north_bottom, [$box yMax])}] }
}

# Build a fixed two-level tree over registers: leaves of at most eight
# registers within the leaf span, and one buffer over the leaves. Every
# register then sits two buffer levels below the cell that drives the
# returned input, whatever the size of its group.
proc build_cluster {pins leaf_master mid_master prefix} {
  set groups [split_pins $pins $::max_fanout $::cts_leaf_span]
  # Registers spread wider than the leaf span can need more leaves than one
  # buffer may drive: those are split by count alone
  if {[llength $groups] > $::max_fanout} { set groups [split_pins $pins $::max_fanout 1e9] }
  set leaves [lmap group $groups {
    drive_pins $group $leaf_master ${prefix}_leaf_[incr ::cluster_leaf_count]
  }]
  drive_pins $leaves $mid_master ${prefix}_mid_[incr ::cluster_mid_count]
}

# Split pins by band, since a wire between bands runs through the centre channel
proc band_split {pins} {
  set bands {{} {} {}}
  foreach pin $pins {
    set y [lindex [pin_place $pin] 1]
    set band [expr {$y < $::south_top ? 0 : ($y > $::north_bottom ? 2 : 1)}]
    lset bands $band [concat [lindex $bands $band] [list $pin]]
  }
  lmap pins $bands { if {![llength $pins]} { continue }; set pins }
}

# Split the clock gates and build the trees behind them
# On the workload most gates pass under 1% of the clock edges, so the tree
# behind a gate costs little, while each gate copy switches with every edge.
# A gate is therefore copied only where its registers spread beyond what one
# copy serves: a copy clocks at most cts_gate_size registers within
# cts_gate_span in one band, through one buffer at the copy and leaves of at
# most eight registers below it.
set gates {}
foreach iterm [$core_net getITerms] {
  if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
}
set gate_copies 0
set cluster_leaf_count 0
set cluster_mid_count 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} { continue }; set iterm }]
  set index 0
  foreach group [concat {*}[lmap pins [band_split $loads] { split_pins $pins $cts_gate_size $cts_gate_span }]] {
    set copy $gate
    set net $output
    if {$index} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        if {[[$gate findITerm $pin] getNet] ne "NULL"} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      }
      [$copy findITerm GCLK] connect $net
      incr gate_copies
    }
    set mid [build_cluster $group $cts_gated_leaf_buffer $cts_mid_buffer clk_core_gated]
    $mid connect $net
    lassign [pin_place $mid] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "cts: [llength $gates] clk_core clock gates, $gate_copies copies added, $cluster_mid_count trees of $cluster_leaf_count leaves behind them"

# Put the ungated registers on leaves, and the leaves under buffers
# The extra level matches the buffer behind each gate copy, so that ungated
# and gated branches tap the tree at the same level.
set gate_pins {}
set free_pins {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} { lappend gate_pins $iterm } else { lappend free_pins $iterm }
}
set leaf_pins {}
foreach group [split_pins $free_pins $max_fanout $cts_leaf_span] {
  lappend leaf_pins [drive_pins $group $cts_leaf_buffer clk_core_leaf_[llength $leaf_pins]]
}
set mid_pins {}
foreach group [split_pins $leaf_pins $max_fanout $cts_free_mid_span] {
  lappend mid_pins [drive_pins $group $cts_mid_buffer clk_core_free_[llength $mid_pins]]
}
puts "cts: [llength $free_pins] ungated registers on [llength $leaf_pins] leaves under [llength $mid_pins] buffers"

# Build a branch for each band
# The north and south bands reach the spine only through the centre channel,
# so no branch may mix them with the spine.
set bands {{} {} {}}
foreach pin [concat $gate_pins $mid_pins] {
  set y [lindex [pin_place $pin] 1]
  set band [expr {$y < $south_top ? 0 : ($y > $north_bottom ? 2 : 1)}]
  lset bands $band [concat [lindex $bands $band] [list $pin]]
}
# A band's top buffer is left out where the root can drive the groups
# under it of every band within the fanout limit, which saves a level.
proc band_groups {pins} {
  if {[llength $pins] <= $::max_fanout} { return [list $pins] }
  set size 1
  while {$size * $::max_fanout < [llength $pins]} { set size [expr {$size * $::max_fanout}] }
  split_pins $pins $size 1e9
}
set branch_count 0
proc band_inputs_of {bands} {
  set groups [concat {*}[lmap pins $bands { if {[llength $pins]} { band_groups $pins } else { continue } }]]
  if {[llength $groups] <= $::max_fanout} { return [lmap group $groups { build_branch $group }] }
  lmap pins $bands { if {[llength $pins]} { build_branch $pins } else { continue } }
}

# Split the bands into a west and an east half, each under a root of its own
# On a die so wide that the spine's far ends set the insertion delay, each
# root stands at the middle of its half, and the trunk feeds both.
set half_bands {}
if {$cts_root_at eq "halves"} {
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach half {west east} {
    lappend half_bands [lmap pins $bands {
      lmap pin $pins {
        set x [lindex [pin_place $pin] 0]
        if {($half eq "west") != ($x < $middle_x)} { continue }
        set pin
      }
    }]
  }
  set band_inputs [lmap bands_of_half $half_bands { band_inputs_of $bands_of_half }]
} else {
  set band_inputs [band_inputs_of $bands]
}
puts "cts: bands of [join [lmap pins $bands { llength $pins }] {, }] gate-level sinks, $branch_count branch buffers"

# Place the root at the channel's west edge in the spine
# Every branch then runs away from the clock pin on the west edge. On a die
# wide enough that the east branches set the insertion delay, the root stands
# at the channel's middle instead, at the end of a wide trunk.
set root_x [expr {$west_edge + 2000}]
if {$cts_root_at eq "middle"} { set root_x [expr {($west_edge + $east_edge) / 2}] }
if {[string is double -strict $cts_root_at]} { set root_x [expr {round($west_edge + $cts_root_at * ($east_edge - $west_edge))}] }
set root_y [expr {($spine_bottom + $spine_top) / 2}]
if {$cts_root_at eq "halves"} {
  set roots {}
  foreach half {west east} inputs $band_inputs x [list [expr {([$die xMin] + $middle_x) / 2}] [expr {($middle_x + [$die xMax]) / 2}]] {
    set root [drive_pins $inputs $cts_trunk_buffer clk_core_root_$half]
    [$root getInst] setLocation $x $root_y
    foreach input $inputs { place_branch [$input getInst] $x $root_y }
    lappend roots $root
    puts [format "cts: %s root at %.0f %.0f um over %d branches" $half [expr {$x / 1000.0}] [expr {$root_y / 1000.0}] [llength $inputs]]
  }
} else {
  set root [drive_pins $band_inputs $cts_trunk_buffer clk_core_root]
  [$root getInst] setLocation $root_x $root_y
  foreach input $band_inputs { place_branch [$input getInst] $root_x $root_y }
  set roots [list $root]
}

# Drive the roots from a buffer at the pin
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set trunk [drive_pins $roots $cts_trunk_buffer clk_core_trunk]
[$trunk getInst] setLocation [expr {[$pin_box xMax] + 12000}] [$pin_box yMin]
$trunk connect $core_net
if {$cts_root_at ne "halves"} { puts [format "cts: root at %.0f %.0f um" [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]] }

# Give the branch nets the builder's double spacing
create_ndr -name clock_trunk -spacing *2
foreach inst [$block getInsts] {
  if {[$inst getName] ne "clk_core_trunk" && ![is_branch $inst]} { continue }
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm X] getNet] getName]
}

# Widen the trunk from the pin to the root where the plan asks for it
# Only the trunk gains: on the shorter branch nets the buffer's drive sets
# the delay, and a wider wire only adds capacitance (run large-3).
if {$cts_wide_nets} {
  create_ndr -name clock_trunk_wide -spacing *2 -width *2
  assign_ndr -ndr clock_trunk_wide -net [[[[$block findInst clk_core_trunk] findITerm X] getNet] getName]
}
detailed_placement

# Build the clk_reg tree
# With -clk_nets the builder leaves the clk_core nets alone, whose trees
# behind the clock gates were built above.
set tree_nets [list [[[$block findBTerm clk_reg] getNet] getName]]
foreach iterm [[[$block findBTerm clk_reg] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
}
clock_tree_synthesis -buf_list $cts_builder_buffers -root_buf $cts_gate_root_buffer -no_inverters -no_timing \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -clk_nets $tree_nets

# Find the top buffer of a clock's tree
proc tree_top {clock} {
  set port_net [[[ord::get_db_block] findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set top [[lindex [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { continue }; set iterm }] 0] getInst]
  if {[[$top getMaster] getName] ni $::cts_buffers} { return "" }
  return $top
}

# Learn each sink's arrival on global routes against the placement estimate
proc learn_bias {} {
  array unset ::bias
  global_route -allow_congestion
  estimate_parasitics -global_routing
  array unset ::below
  foreach clock [all_clocks] { if {[tree_top $clock] ne ""} { branch_latest [tree_top $clock] } }
  array set routed [array get ::below]
  estimate_parasitics -placement
  array unset ::below
  foreach clock [all_clocks] { if {[tree_top $clock] ne ""} { branch_latest [tree_top $clock] } }
  foreach iterm [array names routed] {
    if {![is_inner_buffer [$iterm getInst]]} { set ::bias($iterm) [expr {$routed($iterm) - $::below($iterm)}] }
  }
}

# Delay the early branches of every clock to its latest
proc delay_round {round rounding} {
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set top [tree_top $clock]
    if {$top eq ""} { continue }
    set name [get_name $clock]
    array unset ::below
    set latest [branch_latest $top]
    if {![info exists ::delay_target($name)]} { set ::delay_target($name) $latest }
    lassign [dict get $::cts_delay_cells $name] ::cts_delay_buffer ::cts_delay_step
    set added $::delay_count
    set removed $::delay_removed
    set loads [lmap iterm [[[$top findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [is_sram_load $iterm]} { continue }
      set iterm
    }]
    delay_loads $loads $::delay_target($name) 0.0 ${name}_delay $rounding
    puts [format "cts: %s round %d, latest %.3f ns, %d delay buffers added, %d taken out" $name $round $latest \
      [expr {$::delay_count - $added}] [expr {$::delay_removed - $removed}]]
    if {$round == 1} {
      set sinks [lmap iterm [array names ::below] { if {[is_inner_buffer [$iterm getInst]]} { continue }; list $iterm $::below($iterm) }]
      foreach entry [lrange [lsort -real -decreasing -index 1 $sinks] 0 4] {
        lassign $entry iterm time
        lassign [[$iterm getInst] getLocation] x y
        puts [format "cts: %s late sink %s at %.0f %.0f um, %.3f ns" $name [[$iterm getInst] getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}] $time]
      }
    }
  }
  detailed_placement
}

# Delay the early branches
# The gated branches and the clk_reg tree's ungated ones come out of the
# builder unbalanced against each other. A delay buffer's own delay depends on
# its load, so these rounds add only whole steps. The last round follows the
# SRAMs, whose clock wires load the tree. The rounds are timed on placement
# estimates, each sink's corrected by its difference on global routes, once
# learnt: placement estimates price the long branches 0.03 to 0.07 ns slower
# than the short ones against the routed layout, and global routes taken
# afresh for each round move sinks by as much.
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set delay_count 0
set delay_removed 0
learn_bias
delay_round 1 0.0
delay_round 2 0.0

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

# Hang each SRAM on the nearest leaf with room, through a buffer of its own
# The buffer stands at the tree net, so that the wire to the SRAM's clock
# pin does not load the net and its other loads.
set sram_taps [dict create]
foreach inst $srams {
  set iterm [$inst findITerm $sram_clock_pin]
  set best ""
  set best_distance 1e30
  foreach net $leaf_nets {
    if {[room $net] < 1} { continue }
    lassign [nearest_pin $net $iterm] pin length
    if {$length < $best_distance} {
      set best $net
      set best_pin $pin
      set best_distance $length
    }
  }
  set name clk_core_sram_tap_[dict size $sram_taps]
  set tap [drive_pins [list $iterm] $cts_sram_tap_buffer $name]
  lassign [pin_place $best_pin] x y
  [$tap getInst] setLocation $x $y
  $tap connect $best
  dict set sram_taps $inst $tap
}
estimate_parasitics -placement

# Choose each SRAM's clock offset from its slack
# An earlier SRAM clock gives its read path and the hold of its inputs time,
# and takes the same from the setup of its inputs, where the bank address is
# decoded. The offset is what that setup can spare, up to the most the plan
# allows. A net's arrival at the SRAM is taken as the arrival at its nearest
# pin plus the SRAM's buffer.
set offset_report [open $result_dir/reports/4_cts_sram_clock.txt w]
puts $offset_report [format "%-40s %10s %8s %8s %8s %8s %8s %8s  %s" \
  sram neighbours on_leaf target arrival offset setup_ns read_ns net]
foreach inst $srams {
  set iterm [$inst findITerm $sram_clock_pin]
  set tap [dict get $sram_taps $inst]
  set clock_pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_register_clock"]
  set neighbours [neighbour_arrival $inst]
  set on_leaf [get_property $clock_pin arrival_max_rise]
  lassign [sram_timing $inst] setup hold read
  set spare [expr {max(0.0, $setup - $sram_setup_reserve)}]
  set target [expr {max($neighbours - $sram_offset_max, $on_leaf - $spare)}]
  if {$sram_offset_min ne ""} { set target [expr {min($target, $neighbours - $sram_offset_min)}] }

  # Pick the tree net whose arrival comes nearest the target
  set best [$tap getNet]
  set best_pin ""
  set best_error [expr {abs($on_leaf - $target)}]
  foreach net $tree_nets {
    if {$net ne [$tap getNet] && [room $net] < 1} { continue }
    lassign [nearest_pin $net $iterm] pin length
    if {$length > $sram_tap_radius || $pin eq $tap} { continue }
    set sta_pin [get_pins -of_objects [sta::db_inst_to_sta [$pin getInst]] -filter "lib_pin_name==[[$pin getMTerm] getName]"]
    set arrival [expr {[get_property $sta_pin arrival_max_rise] + $sram_tap_delay}]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_pin $pin
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  if {$best_pin ne ""} {
    $tap disconnect
    $tap connect $best
    lassign [pin_place $best_pin] x y
    [$tap getInst] setLocation $x $y
  }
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

# Top up the delays to the nearest step
delay_round 3 0.0
estimate_parasitics -placement

# Find the latest register arrival below a buffer
# Each arrival carries its sink's correction from the global route, as in the
# delay rounds.
proc sink_bias {inst} {
  set input [$inst findITerm A]
  if {[info exists ::bias($input)]} { return $::bias($input) }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0.0 }
  set above [$driver getInst]
  if {[string match sg13g2_*lgcp_* [[$above getMaster] getName]]} {
    set clock [$above findITerm CLK]
    return [expr {[info exists ::bias($clock)] ? $::bias($clock) : 0.0}]
  }
  if {[[$above getMaster] getName] in $::cts_buffers} { return [sink_bias $above] }
  return 0.0
}
proc group_arrival {inst {bias ""}} {
  if {$bias eq ""} { set bias [sink_bias $inst] }
  set latest 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set load [$iterm getInst]
    set load_bias [expr {[info exists ::bias($iterm)] ? $::bias($iterm) : $bias}]
    if {[[$load getMaster] getName] in $::cts_buffers} {
      set arrival [group_arrival $load $load_bias]
    } else {
      set arrival [expr {[get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] + $load_bias}]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}
proc is_trimmed {inst} { regexp {^clk_core_(.*leaf|gated_mid|free)_} [$inst getName] }
proc early_by {inst} { expr {$::delay_target(clk_core) - [group_arrival $inst]} }

# Trim the early and late groups below the delay rounds
# A delay buffer steps by about 0.25 ns and a size by about 0.05 ns. A buffer
# over leaves that comes early by half a step or more gets one small delay
# buffer, which costs no power behind a closed gate. Each sizing pass then
# makes a leaf or a buffer over leaves one size smaller where its registers
# come more than the window ahead of the latest, and one size larger where
# they come after it. A second round delays what is still early.
proc delay_early {} {
  set delayed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_trimmed $inst] || [string match *leaf_* [$inst getName]]} { continue }
    if {[early_by $inst] <= $::cts_delay_min} { continue }
    set input [$inst findITerm A]
    set net [$input getNet]
    set delay [drive_pins [list $input] $::cts_trim_delay_buffer clk_core_trim_delay_[incr ::trim_delay_count]]
    $delay connect $net
    incr delayed
  }
  estimate_parasitics -placement
  puts "cts: $delayed buffers over leaves delayed"
}
proc size_groups {passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set smaller 0
    set larger 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_trimmed $inst]} { continue }
      set name [$inst getName]
      set sizes [expr {[string match *leaf_* $name] ? $::cts_leaf_sizes : ([string match clk_core_free_* $name] ? $::cts_free_mid_sizes : $::cts_mid_sizes)}]
      set size [lsearch $sizes [[$inst getMaster] getName]]
      set early [early_by $inst]
      if {$early < -$::cts_late_window && $size < [llength $sizes] - 1} {
        replace_cell [sta::db_inst_to_sta $inst] [lindex $sizes [expr {$size + 1}]]
        incr larger
      } elseif {$early > $::cts_trim_window && $size > 0} {
        replace_cell [sta::db_inst_to_sta $inst] [lindex $sizes [expr {$size - 1}]]
        incr smaller
      }
    }
    estimate_parasitics -placement
    puts "cts: sizing pass $pass, $smaller made smaller and $larger larger"
  }
}
set trim_delay_count 0
foreach round {1 2} {
  delay_early
  size_groups 3
}

# Report the leaves' spread with the global route's correction
set arrivals [lmap inst [$block getInsts] {
  if {![string match clk_core_*leaf_* [$inst getName]]} { continue }
  group_arrival $inst
}]
set arrivals [lsort -real $arrivals]
puts [format "cts: leaves' latest register arrivals %.3f to %.3f ns with the global route's correction" \
  [lindex $arrivals 0] [lindex $arrivals end]]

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

# Clock power breakdown on the workload's activity, typical corner
#
# Reads a database (CLOCK_DB, default the clock-tree stage) with placement
# estimates, or with the parasitics in CLOCK_SPEF. Every pin of the clock
# network gets the clock's transition density times the enable share of the
# clock gate above it (flow/gate_activity.csv, one share per synthesized gate,
# which its copies share). With CLOCK_ACTIVITY, the workload activity of
# every other pin is read too, in the form that flow/gate_activity.py reads,
# and the block's total is given as well.
#
# Writes reports/clock_power_<stage>.txt under the result folder: the power
# of each part of the tree (cell internal power, and switching power split
# into wire and the pins it drives), the registers' clock-pin internal power,
# the gates' enable shares, and what the gates save against the same tree
# with every gate open.

source flow/settings.tcl
source flow/settings_route.tcl
set_thread_count $route_threads

set database $result_dir/4_cts.odb
if {[info exists ::env(CLOCK_DB)]} { set database $::env(CLOCK_DB) }
set share_file flow/gate_activity.csv
foreach file [list $database $share_file] {
  if {![file exists $file]} {
    puts "clock_power: FAIL, $file does not exist"
    exit 1
  }
}
set stage [file rootname [file tail $database]]
if {[info exists ::env(CLOCK_POWER_NAME)]} { set stage $::env(CLOCK_POWER_NAME) }

# Read the layout at the typical corner
foreach lib $typical_libs { read_liberty $lib }
read_db $database
read_sdc $sdc_func
source $platform_dir/setRC.tcl
# Ideal clock nets get no parasitics
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Set a pin's activity, in transitions per second
proc set_pin_activity {pin density duty} {
  set_power_activity -pins [list $pin] -density [expr {$density * 1e-9}] -duty $duty
}

# Read the workload activity of the other pins
# The file names its setter sta::set_power_pin_activity, with densities in
# transitions per second.
if {[info exists ::env(CLOCK_ACTIVITY)]} {
  namespace eval ::so {}
  proc ::sta::set_power_pin_activity {pin density duty} { set_pin_activity $pin $density $duty }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports [list $port] -density [expr {$density * 1e-9}] -duty $duty
  }
  source $::env(CLOCK_ACTIVITY)
  set activity "workload activity of every pin from $::env(CLOCK_ACTIVITY)"
} else {
  set activity "workload activity of the clock network only"
}

# Read the gate shares
set shares [dict create]
set handle [open $share_file]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} { continue }
  lassign [split $line ,] gate share
  dict set shares $gate $share
}
close $handle

# Supply and clock
set volts 1.2
set period [get_property [get_clocks clk_core] period]

# Tell the kind of a clock network cell
proc is_gate {inst} { string match sg13g2_*lgcp_* [[$inst getMaster] getName] }
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}
proc gate_base {name} { regsub {_copy[0-9]+$} [string map {\\ {}} $name] {} }
proc category {inst share} {
  set name [$inst getName]
  if {[is_gate $inst]} { return [expr {[string match *_copy* $name] ? "gate copies" : "gates"}] }
  if {$name in {clk_core_trunk clk_core_root}} { return "trunk and root" }
  if {[string match *_delay_* $name]} { return "delay buffers" }
  if {[string match clk_core_branch_* $name]} { return "band branches" }
  if {$share < 1.0} { return "buffers behind gates" }
  if {[string match clk_core_leaf_* $name] || [string match clk_core_free_* $name]} { return "ungated leaves and their buffers" }
  return "other clock buffers"
}

# Walk each clock's network from its port, and set its activity
# A pin of the network switches at the clock's density times the share of
# the gate above it.
set tree_cells [dict create]
set sinks [dict create]
set nets {}
foreach clock [all_clocks] {
  set clock_density [expr {2.0 / [get_property $clock period] * 1e9}]
  set port_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set level [list $port_net 1.0]
  while {[llength $level]} {
    set next {}
    foreach {net share} $level {
      lappend nets $net [expr {$clock_density * $share}] $share $clock_density
      foreach iterm [$net getITerms] {
        set sta_pin [sta::db_to_sta_pin $iterm]
        set_pin_activity $sta_pin [expr {$clock_density * $share}] [expr {0.5 * $share}]
        if {[$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          set base [gate_base [$inst getName]]
          if {![dict exists $shares $base]} {
            puts "clock_power: FAIL, no enable share for $base"
            exit 1
          }
          set gate_share [expr {$share * [dict get $shares $base]}]
          dict set tree_cells $inst [list [category $inst $share] $share]
          lappend next [[$inst findITerm GCLK] getNet] $gate_share
        } elseif {[is_tree_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
          dict set tree_cells $inst [list [category $inst $share] $share]
          lappend next [[$inst findITerm X] getNet] $share
        } else {
          dict set sinks $iterm $share
        }
      }
    }
    set level $next
  }
}
puts "clock_power: [dict size $tree_cells] tree cells, [dict size $sinks] clock sinks"

# Read a net's wire and pin capacitance in pF
proc net_caps {net} {
  set sta_net [sta::db_net_to_sta $net]
  set scene [sta::cmd_scene]
  set pin [expr {[sta::Net_pin_capacitance $sta_net $scene max] * 1e12}]
  set wire [expr {[sta::Net_wire_capacitance $sta_net $scene max] * 1e12}]
  list $pin $wire
}

# Add up each part of the tree
# A driver's switching power is split into its net's wire and the pins it
# drives, in proportion to their capacitance.
proc add {key value} {
  if {![dict exists $::parts $key]} { dict set ::parts $key 0.0 }
  dict set ::parts $key [expr {[dict get $::parts $key] + $value}]
}
proc sink_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return "SRAM clock pins" }
  if {[is_gate $inst] || [is_tree_buffer $inst]} { return "tree cell inputs" }
  return "register clock pins"
}
set parts [dict create]
set counts [dict create]
set tree_total 0.0
set scene [sta::cmd_scene]
dict for {inst value} $tree_cells {
  lassign $value kind share
  lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage total
  add "$kind: cells" [expr {$internal + $leakage}]
  dict incr counts $kind
  set tree_total [expr {$tree_total + $total}]
}
set wire_cap 0.0
set pin_caps [dict create]
foreach {net density share clock_density} $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  lassign [net_caps $net] pin_cap wire_cap_net
  set wire_cap [expr {$wire_cap + $wire_cap_net}]
  set energy [expr {0.5 * $volts * $volts * $density * 1e-12}]
  if {[dict exists $tree_cells [$driver getInst]]} {
    set kind [lindex [dict get $tree_cells [$driver getInst]] 0]
  } else {
    set kind "clock port"
  }
  add "wire: $kind" [expr {$wire_cap_net * $energy}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::pin_caps $key]} {
      dict set ::pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    set cap [dict get $::pin_caps $key]
    add "pins: [sink_kind $iterm]" [expr {$cap * $energy}]
  }
}

# Registers' internal power from the clock alone
# Their other pins are set quiet, so this is the clock pin's share of their
# internal power on the workload's gating.
set register_clock 0.0
set sram_clock 0.0
set quiet_pins 0
dict for {iterm share} $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { continue }
  foreach other [$inst getITerms] {
    if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} { continue }
    if {[$other getNet] eq "NULL"} { continue }
    set_pin_activity [sta::db_to_sta_pin $other] 0.0 0.0
    incr quiet_pins
  }
}
dict for {iterm share} $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { continue }
  lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal
  set register_clock [expr {$register_clock + $internal}]
}

# Report
set report_file $result_dir/reports/clock_power_$stage.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc line {args} { puts $::report [format {*}$args]; puts "clock_power: [format {*}$args]" }
line "%s" "$database, $parasitics, $activity, typical corner, clk_core at $period ns"
line "%-48s %6s %9s" part cells mW
set order {"trunk and root" "band branches" "delay buffers" "gates" "gate copies" "buffers behind gates" "ungated leaves and their buffers" "other clock buffers" "clock port"}
foreach kind $order {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  foreach part [list "$kind: cells" "wire: $kind"] {
    if {[dict exists $parts $part]} { line "%-48s %6s %9.3f" $part [expr {[string match *cells $part] ? $count : ""}] [expr {[dict get $parts $part] * 1e3}] }
  }
}
foreach part {"pins: tree cell inputs" "pins: register clock pins" "pins: SRAM clock pins"} {
  if {[dict exists $parts $part]} { line "%-48s %6s %9.3f" $part "" [expr {[dict get $parts $part] * 1e3}] }
}
line "%-48s %6s %9.3f" "clock tree (cells and the nets they drive)" [dict size $tree_cells] [expr {$tree_total * 1e3}]
line "%-48s %6s %9.3f" "register clock pins, internal" "" [expr {$register_clock * 1e3}]
line "%-48s %6s %9.1f" "clock wire capacitance (pF)" "" $wire_cap

# Enable shares of the gates, and of the registers they clock
proc share_bin {bins share} {
  set index 0
  foreach high $bins {
    if {$share < $high} { return $index }
    incr index
  }
  return [expr {$index - 1}]
}
set weighted 0.0
set gated 0
set bins {0.001 0.01 0.05 0.2 1.01}
set bin_counts [lrepeat [llength $bins] 0]
set bin_registers [lrepeat [llength $bins] 0]
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [string match *_copy* [$inst getName]]} { continue }
  set share [dict get $shares [gate_base [$inst getName]]]
  set bin [share_bin $bins $share]
  lset bin_counts $bin [expr {[lindex $bin_counts $bin] + 1}]
}
set registers_by_share [dict create]
dict for {iterm share} $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} { continue }
  set bin [share_bin $bins $share]
  lset bin_registers $bin [expr {[lindex $bin_registers $bin] + 1}]
  if {$share < 1.0} {
    incr gated
    set weighted [expr {$weighted + $share}]
  }
}
set low 0.0
foreach high $bins count $bin_counts registers $bin_registers {
  line "%-48s %6d %9d" [format "gates, registers with share %.3f to %.3f" $low [expr {min($high, 1.0)}]] $count $registers
  set low $high
}
if {$gated} { line "%-48s %6s %9.4f" "mean share of the gated registers" "" [expr {$weighted / $gated}] }

# What the gates save: the same network with every gate open
foreach {net density share clock_density} $nets {
  if {$share >= 1.0} { continue }
  foreach iterm [$net getITerms] {
    set_pin_activity [sta::db_to_sta_pin $iterm] $clock_density 0.5
  }
}
set open_tree 0.0
dict for {inst value} $tree_cells {
  lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage total
  set open_tree [expr {$open_tree + $total}]
}
set open_registers 0.0
dict for {iterm share} $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { continue }
  lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal
  set open_registers [expr {$open_registers + $internal}]
}
line "%-48s %6s %9.3f" "with every gate open: clock tree" "" [expr {$open_tree * 1e3}]
line "%-48s %6s %9.3f" "with every gate open: register clock pins" "" [expr {$open_registers * 1e3}]
line "%-48s %6s %9.3f" "saved by the gates on the workload" "" [expr {($open_tree + $open_registers - $tree_total - $register_clock) * 1e3}]
close $report
puts "clock_power: written to $report_file"

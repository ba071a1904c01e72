# Placement checks for integration

source flow/settings.tcl
set_thread_count $threads
set sdc $sdc_func
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
set failures 0
set passes 0

proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "check_place: PASS $name: $detail"
  } else {
    incr failures
    puts "check_place: FAIL $name: $detail"
  }
}

# Read the legal placement
foreach lib $slow_libs { read_liberty $lib }
read_db $result_dir/3_place.odb
set block [ord::get_db_block]

# Read the constraints and count names that match nothing
puts "check_place: reading $sdc"
with_output_to_variable sdc_messages { read_sdc $sdc }
set unmatched [regexp -all -line {STA-(036[0-9]|0471)} $sdc_messages]
verdict sdc_names [expr {$unmatched == 0}] "$unmatched constraint warnings of names that match nothing"

# Find unconstrained endpoints
# The timer lists the first stages of the three synchronizers although
# set_max_delay bounds them from their asynchronous ports, so those are set
# apart by name and must each still have a path.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set synchronizer_stages {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} { continue }
  set pin [get_pins -quiet $name]
  set bounded [expr {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0}]
  if {$bounded && ([string match *stage1* $name] || [string match {*stage\[0\]*} $name])} {
    lappend synchronizer_stages $name
  } else {
    lappend unconstrained $name
  }
}
verdict unconstrained [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] unconstrained endpoints, [llength $synchronizer_stages] bounded synchronizer first stages set apart [lrange $unconstrained 0 9]"

# Hold every macro inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"}]
  if {!($inside && $on_grid && $fixed)} { lappend bad_macros "[$inst getName] inside=$inside grid=$on_grid fixed=$fixed" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= [$inst getName]} { continue }
    set a $box
    set b [$other getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad_macros "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $macros] == 8 && [llength $bad_macros] == 0}] \
  "[llength $macros] macros, problems: [expr {[llength $bad_macros] ? $bad_macros : {none}}]"

# Hold every supply pin to its net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] supply pins unconnected [lrange $open_supplies 0 9]"

# Check each supply net's grid
foreach net_name {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  verdict grid_$net_name $ok [expr {$ok ? "connected" : $message}]
}

# Check legality of the standard cells
set ok [expr {![catch {check_placement} message]}]
verdict legal $ok [expr {$ok ? "check_placement clean" : $message}]

puts "$passes passed, $failures failed"
if {$failures} { exit 1 }

# Power and static IR drop of one mode

source flow/settings.tcl
source flow/settings_route.tcl

proc fail {message} {
  puts "shift_power: FAIL $message"
  exit 1
}

set start [clock seconds]
proc progress {message} {
  puts [format "shift_power: %4ds %s" [expr {[clock seconds] - $::start}] $message]
}

# Read the run's settings
foreach name {POWER_DEF POWER_ACTIVITY POWER_MODE POWER_OUT POWER_SOURCES} {
  if {![info exists ::env($name)]} { fail "no $name given" }
}
set mode $::env(POWER_MODE)
set result_dir $::env(POWER_OUT)
foreach file [list $::env(POWER_DEF) $::env(POWER_ACTIVITY) $::env(POWER_SOURCES)] {
  if {![file exists $file]} { fail "$file does not exist" }
}
switch $mode {
  shift { set sdc $sdc_shift }
  capture { set sdc $sdc_shift }
  func { set sdc $sdc_func }
  default { fail "no mode named $mode" }
}
file mkdir $result_dir/reports $result_dir/logs
set_thread_count [expr {[info exists ::env(POWER_THREADS)] ? $::env(POWER_THREADS) : 4}]

# Copy the SRAM models with their read arc made combinational
# The read data is timed from the clock edge, and the power tool carries no
# activity across such an arc, so the outputs and their fanout would lose the
# simulated activity. The copies serve this power run alone.
proc power_libs {libs} {
  set result {}
  foreach lib $libs {
    if {![string match RM_IHPSG13_* [file tail $lib]]} {
      lappend result $lib
      continue
    }
    set source [open $lib]
    set text [read $source]
    close $source
    if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text] != 1} {
      fail "expected exactly one clock-to-output arc in $lib"
    }
    set copy $::result_dir/liberty/[file tail $lib]
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    lappend result $copy
  }
  return $result
}

# Read the layout at the three corners
file mkdir $result_dir/liberty
define_corners typ slow fast
foreach lib [power_libs $typical_libs] { read_liberty -corner typ $lib }
foreach lib [power_libs $slow_libs] { read_liberty -corner slow $lib }
foreach lib [power_libs $fast_libs] { read_liberty -corner fast $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

progress "read [$block getName] from $::env(POWER_DEF)"

# Constrain the mode
# The sign-off's workload file holds each gated clock's own rate, which the
# tool would overrule with the full clock rate on a clock network. The
# functional run therefore reads only the drivers, loads and case analysis of
# its constraints, and no clock. So does the capture cycle, whose gates pass
# only the edges that their enables allow, without the shift's case analysis.
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  set source [open $sdc]
  set kept {^(set_load|set_driving_cell|set_case_analysis) }
  if {$mode eq "capture"} { set kept {^(set_load|set_driving_cell) } }
  set lines [lsearch -all -inline -regexp [split [read $source] "\n"] $kept]
  close $source
  set plain_sdc $result_dir/reports/${mode}_without_clocks.sdc
  set target [open $plain_sdc w]
  puts $target [join $lines "\n"]
  close $target
  read_sdc $plain_sdc
}

# Extract as sign-off does, nominal at the typical corner
# POWER_SPEF names a nominal extraction of the same layout to read instead.
source flow/signoff_parasitics.tcl
set nominal_spef $result_dir/reports/final.spef
if {[info exists ::env(POWER_SPEF)]} {
  set nominal_spef $::env(POWER_SPEF)
  if {![file exists $nominal_spef]} { fail "$nominal_spef does not exist" }
  read_signoff_parasitics final $nominal_spef
} else {
  read_signoff_parasitics final
}
read_spef -corner typ $nominal_spef
progress "parasitics in the sign-off setting from $nominal_spef"

# Read the activity
# The simulation dumps the cells' pins below the testbench's DUT. The activity
# file that the sign-off's power check writes from its workload sets every pin
# itself when sourced.
if {$mode eq "capture"} {
  # The reader needs a clock, so the capture run takes a virtual one, which
  # leaves every clock pin at its simulated rate.
  create_clock -name capture_virtual -period 40.0
}
if {$mode in {shift capture}} {
  read_vcd -scope shift_power_tb/dut $::env(POWER_ACTIVITY)
} else {
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
}
progress "read the activity from $::env(POWER_ACTIVITY)"

# Count the pins that the activity reached
# Clock pins count as reached, because the tool takes the clock's own rate on
# them, which in shift with every gate open is the simulated one.
set pins 0
set annotated 0
set active 0
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} { continue }
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} { continue }
    incr pins
    lassign [get_property $pin activity] density duty origin
    if {$origin in {vcd saif user clock}} { incr annotated }
    if {$density > 0} { incr active }
  }
}
if {$pins == 0} { fail "no cell pins found in $::env(POWER_DEF)" }
set annotated_share [expr {100.0 * $annotated / $pins}]
set active_share [expr {100.0 * $active / $pins}]
puts [format "shift_power: %s activity on %d of %d cell pins (%.2f%%), %d pins switching (%.2f%%)" \
  $mode $annotated $pins $annotated_share $active $active_share]
if {$annotated_share < 99.0} { fail "the activity reached only $annotated of $pins cell pins" }

# Report the power groups at each corner
# A group line that is missing or does not read as four numbers stops the run.
proc corner_power {corner} {
  set report $::result_dir/reports/${::mode}_power_$corner.txt
  file delete $report
  report_power -scene $corner -digits 6 > $report
  if {![file exists $report]} { fail "no power report written at the $corner corner" }
  set file [open $report]
  set text [read $file]
  close $file
  set groups {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      fail "no $group line in the $corner power report"
    }
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} { fail "$group line of the $corner power report reads '$value'" }
    }
    dict set groups $group [list $internal $switching $leakage $total]
  }
  return $groups
}

set corners [expr {$mode in {shift capture} ? {typ slow fast} : {typ}}]
set volts {typ 1.20 slow 1.08 fast 1.32}
set figures {}
set worst_corner typ
set worst_total 0.0
foreach corner $corners {
  set groups [corner_power $corner]
  lassign [dict get $groups Total] internal switching leakage total
  dict set figures power_${corner}_total_mw [expr {1e3 * $total}]
  dict set figures power_${corner}_leakage_mw [expr {1e3 * $leakage}]
  if {$mode eq "shift"} {
    set parts {}
    foreach group {Clock Sequential Combinational Macro} {
      set value [expr {1e3 * [lindex [dict get $groups $group] 3]}]
      dict set figures power_${corner}_[string tolower $group]_mw $value
      lappend parts [format "%s %.3f" [string tolower $group] $value]
    }
    lappend parts [format "leakage %.4f" [expr {1e3 * $leakage}]]
    set split " ([join $parts {, }])"
  } else {
    set split ", no clock group without clocks"
  }
  puts [format "shift_power: %s power at %s corner %.3f mW%s" $mode $corner [expr {1e3 * $total}] $split]
  if {$total > $worst_total} {
    set worst_total $total
    set worst_corner $corner
  }
}
if {$mode in {shift capture}} { puts "shift_power: the $worst_corner corner gives the most power in $mode" }

# Read the feed points of each rail
# They are the sign-off's, where the top level's TopMetal2 straps cross the
# block's TopMetal1 straps. Each point feeds the strap nodes within the
# TopMetal2 strap width around it.
set feed_size 10.0
set feeds [dict create VDD {} VSS {}]
set net ""
set source [open $::env(POWER_SOURCES)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net]} { continue }
  if {[string trim $line] eq "\]"} { set net ""; continue }
  if {$net eq ""} { continue }
  if {![regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
    fail "can't read the feed point line '$line' of $::env(POWER_SOURCES)"
  }
  dict lappend feeds $net [list $x $y]
}
close $source
dict for {net points} $feeds {
  if {![llength $points]} { fail "no feed points of $net in $::env(POWER_SOURCES)" }
}

# Solve one rail and find its worst cell pin
proc analyze_rail {net corner volts} {
  set supply [expr {$net eq "VDD" ? $volts : 0.0}]
  set feed_file $::result_dir/reports/${::mode}_${corner}_$net.vsrc
  set file [open $feed_file w]
  foreach point [dict get $::feeds $net] {
    puts $file [format "%s,%s,%s,%s" {*}$point $::feed_size $supply]
  }
  close $file
  set_pdnsim_net_voltage -net VDD -voltage $volts -corner $corner
  set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
  set voltage_file $::result_dir/reports/${::mode}_${corner}_$net.csv
  file delete $voltage_file
  analyze_power_grid -net $net -corner $corner -vsrc $feed_file -voltage_file $voltage_file

  set worst -1.0
  set where ""
  set rows 0
  set file [open $voltage_file]
  gets $file header
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "can't read the line '$line' of $voltage_file"
    }
    lassign $fields inst pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $inst $layer $x $y]
    }
    incr rows
  }
  close $file
  if {$rows == 0} { fail "no cell pins in $voltage_file" }
  return [list $worst {*}$where]
}

# Judge each rail against 3% of 1.2 V
set limit_mv 36.0
set ir_corners [lsort -unique [list typ $worst_corner]]
set failed 0
foreach corner $ir_corners {
  foreach net {VDD VSS} {
    lassign [analyze_rail $net $corner [dict get $volts $corner]] drop inst layer x y
    set drop_mv [expr {1e3 * $drop}]
    set percent [expr {100.0 * $drop / 1.2}]
    dict set figures ir_${corner}_[string tolower $net]_mv $drop_mv
    dict set figures ir_${corner}_[string tolower $net]_pct $percent
    dict set figures ir_${corner}_[string tolower $net]_at "$x $y $layer $inst"
    set result [expr {$drop_mv <= $limit_mv ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { incr failed }
    puts [format "shift_power: %s %s IR drop %s at %s corner, %.2f mV (%.3f%% of 1.2 V), worst at (%s, %s) on %s, %s" \
      $result $mode $net $corner $drop_mv $percent $x $y $layer $inst]
  }
}

# Write the summary
dict set figures pins $pins
dict set figures annotated_pct $annotated_share
dict set figures active_pct $active_share
dict set figures worst_corner $worst_corner
set file [open $result_dir/${mode}_summary.csv w]
puts $file "figure,value"
dict for {name value} $figures {
  if {[string is integer -strict $value]} {
    puts $file "$name,$value"
  } elseif {[string is double -strict $value]} {
    puts $file [format "%s,%.4f" $name $value]
  } else {
    puts $file "$name,\"$value\""
  }
}
close $file
puts "shift_power: figures written to $result_dir/${mode}_summary.csv"
if {$failed} { exit 1 }

# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set spare_dir $result_dir/spares
file mkdir $spare_dir

# Write the placed cells, rows and areas to keep clear
set cells [open $spare_dir/cells.txt w]
set west_column 0
set east_column [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_middle [expr {$east_column / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    if {$right < $die_middle} { set west_column [expr {max($west_column, $right)}] }
    if {$left > $die_middle} { set east_column [expr {min($east_column, $left)}] }
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { incr pins }
  }
  puts $cells [format "%.2f %.2f %d" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $pins]
}

# Count the pins as cells, since the port buffers are placed beside them
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} { continue }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $cells [format "%.2f %.2f 1" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
close $cells

set rows [open $spare_dir/rows.txt w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $rows [format "%.3f %.3f %.3f %s" [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box xMax]] [$row getOrient]]
}
close $rows

# Keep clusters out of the channels and the ECO reserve
set avoid [open $spare_dir/avoid.txt w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $avoid [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]]
}
close $avoid

# Choose the cluster sites
set row_a [lmap kind {tielo inv nand nor andor mux xor buf tielo} { if {![dict exists $spare_cells $kind]} { continue }; set kind }]
set row_b [lmap kind {delay tiehi flop} { if {![dict exists $spare_cells $kind]} { continue }; set kind }]
set cluster_width 0.0
foreach kind $row_a {
  set cluster_width [expr {$cluster_width + [ord::dbu_to_microns [[$db findMaster [dict get $spare_cells $kind]] getWidth]]}]
}
exec python3 flow/spare_sites.py --cells $spare_dir/cells.txt --rows $spare_dir/rows.txt --avoid $spare_dir/avoid.txt \
  --column "$west_column $east_column" --width $cluster_width --row-height $row_height --site-width $site_width \
  --reach $spare_design_reach --out $spare_dir/sites.txt >@ stdout

# Build each cluster on two rows
# Every logic input is tied low and every output left open. The flop's reset
# is tied inactive, its clock comes from clk_core and its scan pins join the
# chains, so that production test covers it. The gates are kept from repair.
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [$block findNet scan_en]
set sites [open $spare_dir/sites.txt]
file mkdir $result_dir/reports
set spare_map [open $result_dir/reports/spare_map.csv w]
puts $spare_map "name,cluster,kind,cell,x_um,y_um"
set cluster 0
set spare_count 0
foreach line [split [string trim [read $sites]] "\n"] {
  lassign $line x y lower_orient upper_orient
  array unset used
  set placed {}
  foreach kinds [list $row_a $row_b] row_y [list $y [expr {$y + $row_height}]] orient [list $lower_orient $upper_orient] {
    set along $x
    foreach kind $kinds {
      set number [expr {[info exists used($kind)] ? $used($kind) : 0}]
      set used($kind) [expr {$number + 1}]
      set master [$db findMaster [dict get $spare_cells $kind]]
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$number"]
      $inst setOrient $orient
      $inst setLocation [ord::microns_to_dbu $along] [ord::microns_to_dbu $row_y]
      $inst setPlacementStatus FIRM
      lappend placed $kind $inst
      if {$kind ni {tielo tiehi}} {
        puts $spare_map [format "%s,%d,%s,%s,%.3f,%.3f" [$inst getName] $cluster $kind [$master getName] $along $row_y]
      }
      set along [expr {$along + [ord::dbu_to_microns [$master getWidth]]}]
    }
  }

  # Tie the inputs, at most eight to a tie cell
  set ties {}
  set tie_high ""
  foreach {kind inst} $placed {
    if {$kind eq "tielo"} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L_LO] connect $net
      lappend ties $net
    } elseif {$kind eq "tiehi"} {
      set tie_high [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L_HI] connect $tie_high
    }
  }
  set loads 0
  foreach {kind inst} $placed {
    if {$kind in {tielo tiehi}} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SCE { $iterm connect $scan_enable }
        SCD { }
        RESET_B { $iterm connect $tie_high }
        default {
          $iterm connect [lindex $ties [expr {$loads / $max_fanout}]]
          incr loads
        }
      }
    }
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    incr spare_count
  }
  if {$loads > $max_fanout * [llength $ties]} { error "spares: cluster $cluster ties $loads inputs to [llength $ties] cells" }
  foreach net [concat $ties [list $tie_high]] { $net setDoNotTouch 1 }
  incr cluster
}
close $sites
close $spare_map
puts "spares: $spare_count spare cells in $cluster clusters"

# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

# Replace every flop with its scan twin
# The twin has extra pins, so the cell is rebuilt under the same name with every
# connection carried over. A flop without reset keeps its RESET_B tie.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} { continue }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

# Take over scan flops that synthesis left with a constant enable
set adopted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq $scan_enable} { continue }
  if {$net ne "NULL"} {
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      [[$iterm getInst] getMaster] getName
    }]
    if {$drivers ne "sg13g2_tielo"} { error "scan_swap: [$inst getName] uses its scan input in function" }
  }
  $enable disconnect
  $enable connect $scan_enable
  [$inst findITerm SCD] disconnect
  incr adopted
}
puts "scan_swap: $swapped flops swapped, $adopted scan flops taken over"

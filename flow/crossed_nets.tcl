# Four-way junctions

# Find the nets whose wires meet four ways in one point of a layer
proc crossed_nets {block} {
  set decoder [odb::dbWireDecoder]
  set crossed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    array unset arms
    set previous ""
    $decoder begin $wire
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
        lappend crossed $net
        break
      }
    }
  }
  return $crossed
}

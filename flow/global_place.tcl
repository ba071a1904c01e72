# Global placement and scan stitching

source flow/settings.tcl
set_thread_count $threads

# Read the floorplan
foreach lib $slow_libs { read_liberty $lib }
read_db $result_dir/1_floorplan.odb
read_sdc $sdc_layout
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# Hold each input FIFO at its ports' edge
# Where input_region_depth is above 0, the registers and clock gates of each
# input FIFO are kept in a box as wide as its input pins and that deep from
# the core's edge, so that the input pins' nets stay short and the FIFO's
# head register drives the long wires to the arbiter (plan, Floorplan). Other
# cells may stand in the box too.
if {$input_region_depth > 0} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set depth [ord::microns_to_dbu $input_region_depth]
  set margin [ord::microns_to_dbu $input_region_margin]
  foreach {fifo port} $input_fifo_ports {
    set left {}
    set right {}
    set pin_y {}
    foreach bterm [$block getBTerms] {
      if {![string match ${port}_in_* [$bterm getName]]} { continue }
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend left [$box xMin]
        lappend right [$box xMax]
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$left eq {}} { error "input region: no pins named ${port}_in_*" }
    set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$left] - $margin)}]
    set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$right] + $margin)}]
    if {[lindex $pin_y 0] > ([$core yMin] + [$core yMax]) / 2} {
      set y1 [$core yMax]
      set y0 [expr {$y1 - $depth}]
    } else {
      set y0 [$core yMin]
      set y1 [expr {$y0 + $depth}]
    }
    set region [odb::dbRegion_create $block input_region_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region input_group_$port]
    set members 0
    foreach inst [$block getInsts] {
      if {[string first ${fifo}.u_fifo. [string map {\\ {}} [$inst getName]]] == 0} {
        $group addInst $inst
        incr members
      }
    }
    if {$members == 0} { error "input region: no cells named ${fifo}.u_fifo.*" }
    puts [format "input region %s: %d cells of %s in %.2f %.2f %.2f %.2f" $port $members $fifo \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
}

# Place the cells
global_placement -timing_driven -density $place_density

# Add the spare cells
source flow/spares.tcl

# Stitch the chains by location
source flow/scan_stitch.tcl
global_connect

# Save the placement
write_db $result_dir/2_scan_place.odb
write_def $result_dir/2_scan_place.def

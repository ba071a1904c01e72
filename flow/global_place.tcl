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

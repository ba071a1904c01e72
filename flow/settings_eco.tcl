# ECO settings

# Inputs
set eco_base build/pnr/6_final.odb
if {[info exists ::env(ECO_BASE)]} { set eco_base $::env(ECO_BASE) }
set eco_patch build/eco/patch.json
if {[info exists ::env(ECO_PATCH)]} { set eco_patch $::env(ECO_PATCH) }
set eco_scan_listing build/pnr/reports/scan_chains.csv
if {[info exists ::env(ECO_SCAN_LISTING)]} { set eco_scan_listing $::env(ECO_SCAN_LISTING) }

# Placement
# Nets with more pins than this (resets, scan enables) do not pull a new cell
# towards their far ends.
set eco_pull_pins 16
set eco_room_x 12.0
set eco_room_y 7.56

# Repair
# Setup repair aims 0.3 ns above zero on the patched paths. Two layouts of one
# patch that differed only in the order of removals ended 0.58 ns apart.
set eco_setup_margin 0.3

# Slew and load keep 20% in hand, above the 12% of the slow corner's extra
# capacitance.
set eco_slew_margin 20
set eco_cap_margin 20

# A net's loads farther than the reach from a new driver get a buffer of
# their own.
set eco_split_reach 150.0
set eco_split_buffer sg13g2_buf_4
set eco_hold_buffer sg13g2_dlygate4sd3_1
set eco_hold_rounds 4

# Routing
set eco_route_rounds 3
set eco_fill_prefix ECO_FILLER_

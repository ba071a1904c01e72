# Patch repair with laypnr

# Repair slew, load and fanout
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Repair timing in place
# laypnr's repair otherwise moves cells along late paths and may place a
# crowded die again, which would move start cells of the routed layout.
if {$patch_worst < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again

# Power grid

# Connect the supply pins
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from the block's VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps
# The block draws about 50 mW at 1.08 V, half of it in the SRAMs. A dense patch of
# flops and clock gates takes about 2e-7 A per um of Metal1 rail, so a rail (0.44 um,
# 0.31 ohm/um) between TopMetal1 straps 75 um apart drops i*r*p^2/8 = 0.04 mV, four
# times that beside a macro where it is fed from one end. Its via stack to TopMetal1
# (about 9 ohm) adds about 0.1 mV, and an SRAM at one access a cycle draws 7 mA
# through eight Metal5 strap pairs for under 0.1 mV more. The placement stage checks
# this with analyze_power_grid at a flat 20% activity, which is more pessimistic. It
# read 0.95% with straps 100 um apart and 0.6% at 75 um, so the tighter pitch leaves
# room for the workload's activity and for the top's share of the 3% limit.

# Build the standard-cell grid
# TopMetal1 straps are the block's supply pins and take the rails' current
# through via stacks. Metal5 stays free for signals over the logic.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal_width -pitch $topmetal_pitch -offset $topmetal_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# Metal5 straps cross the SRAM's upright Metal4 supply pins.
# Upright SRAMs (turned a quarter) have their Metal4 supply pins lying east to
# west, under the TopMetal1 straps, which then take them through via stacks
# with no Metal5 strap. A floorplan with upright SRAMs sets sram_turned_grid.
if {[info exists sram_turned_grid] && $sram_turned_grid} {
  define_pdn_grid -name sram -macro -cells [join $sram_masters |] -orient {R0 R180 MX MY} -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch -offset $macro_metal5_offset
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
  define_pdn_grid -name sram_turned -macro -cells [join $sram_masters |] -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
  add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
} else {
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch -offset $macro_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

pdngen

# Clock tree and routing settings of the large-table derivative
# Read at the end of settings_route.tcl through ROUTE_EXTRA, after the
# derivative's own settings.tcl; the plan's Large-table derivative section
# derives them.

# Clock trunk
# The east branches of the larger die set the insertion delay with the root
# at the channel's west edge (1.520 ns in run large-1), so the root stands at
# the channel's middle, fed by a trunk of double width and spacing.
set cts_root_at middle
set cts_wide_nets 1

# SRAM clock offset
# The 1024-word read leaves 0.07 ns at placement with ideal clocks, so every
# SRAM is clocked at least 0.3 ns early, and the input side pays for it.
set sram_offset_min 0.3
set sram_offset_max 0.6

# Clock balance
# The balance also works the latest registers down to 1.45 ns, 0.05 ns inside
# the plan's 1.5 ns, by taking out the delay buffers that the tree stage put
# above branches that come out latest once routed (run large-2).
set balance_insertion 1.45
# The earliest leaves of the spine's middle found no room for a delay buffer
# within 20 um (46 sizes refused for room in run large-4), so the balance looks
# twice as far, and runs a fourth round.
set balance_reach 40.0
set balance_rounds 4

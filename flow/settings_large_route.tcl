# Clock tree and routing settings of the large-table derivative
# Read at the end of settings_route.tcl through ROUTE_EXTRA, after the
# derivative's own settings.tcl; the plan's Large-table derivative section
# derives them.

# Clock trunk
# The root stands in the spine 38% of the way across the channel, at the end
# of a trunk of double width and spacing, where the latest branches on either
# side come out alike (run large-10).
set cts_root_at 0.38
set cts_wide_nets 1

# SRAM clock offset
# The 1024-word read leaves 0.07 ns at placement with ideal clocks, so the
# taps aim at 0.3 to 0.6 ns early, and the input side pays for it.
set sram_offset_min 0.3
set sram_offset_max 0.6

# Clock balance
# The earliest leaves of the spine found no room for a delay buffer of
# their own, so the balance looks twice as far, runs a fourth round, and may
# delay a whole group from above its leaves. Every round's routes came out
# later at the tree's late end than the old wires showed (1.490 against
# 1.521 ns in run large-10), so the balance stops at 0.18 ns of skew, which
# leaves the late end alone.
set balance_reach 40.0
set balance_rounds 4
set balance_parent_delay 1
set balance_target 0.18

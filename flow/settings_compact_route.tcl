# Clock tree and routing settings of the compact derivative
# Read at the end of settings_route.tcl through ROUTE_EXTRA, after the
# derivative's own settings.

# Clock balance
# The earliest gated leaves stand two under one buffer of the smallest size,
# with no room beside them for a delay buffer of their own, so the balance
# may delay the group from above its leaves, as for the large-table
# derivative.
set balance_parent_delay 1

# Routing a third round's changes brought the late end from 1.498 to
# 1.528 ns, so the balance stops at 0.18 ns of skew, as for the large-table
# derivative, and works only the late end past the insertion aim.
set balance_target 0.18

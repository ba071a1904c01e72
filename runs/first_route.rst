First routed layout
===================

Run route-1 took the placement of place-depth9 through the clock tree,
global and detailed routing, fill and the GDS merge (scripts of commit
7807eac, six threads, 1 min 57 s for all stages).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold, slow and fast (ns)
     - Overflow (tracks)
     - Router markers
     - Cells
   * - clock tree
     - +0.927
     - +0.157, +0.100
     -
     -
     - 32,733
   * - global route, after repair
     - +0.780
     - +0.222, +0.100
     - 34
     -
     -
   * - detailed route
     - +0.898
     - +0.249, +0.100
     -
     - 236, all on supply wires
     -
   * - after fill
     - +0.898
     - +0.249, +0.100
     -
     - 22, 0 antenna
     - 33,384

Detailed routing was started with 34 tracks of overflow against the reduced
capacity, because the router's routability check judged the global route
routable and the stricter adjustments that cleared the overflow pushed the
SRAM pin rows to 110% of what detailed routing can fill. It converged with no
signal violations.

Clock tree
----------

``flow/report_clock.tcl`` on the final layout:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Skew (plan 0.20 ns)
     - Insertion (plan 1.5 ns)
   * - ``clk_core``
     - slow
     - 8,062
     - 0.188 ns
     - 1.758 ns, missed
   * - ``clk_core``
     - fast
     - 8,062
     - 0.106 ns
     - 0.806 ns
   * - ``clk_reg``
     - slow
     - 88
     - 0.043 ns
     - 0.782 ns

The insertion delay misses the plan at the slow corner. With the fanout limit
of 8 that the library sets on clock nets, 169 clock gates and about 8,000
registers need 8 to 10 buffer levels. Buffer lists, buffer distances of 300
to 1,000 um, a timing-driven and a skew-only build and several slew targets
were tried, and none built a tree faster than about 1.65 ns. The miss costs
no timing: sign-off's port skew and slack pass (:doc:`first_signoff`).

The SRAM clock pins are taken off before the tree is built and hung on tree
nets chosen from each bank's measured input slack, 0.34 to 0.56 ns ahead of
their registers at the slow corner and 0.15 to 0.24 ns at the fast corner.

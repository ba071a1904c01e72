Compact derivative's tape-out checks (so-compact-1, fill-3, shift-3, capture-3)
===============================================================================

The tape-out checks of release 1.3 ran on the compact derivative's first
layout, compact-1, built at commit 38b51d9 in ``build/compact``. The
recorded build of signoff-11 gave the same final DEF line for line, so these
figures stand for it.

Whole sign-off (so-compact-1)
-----------------------------

``signoff run signoff/spike_router_compact.toml --out build/so_compact_t1``
ran every check, the kit's 862 main and extra DRC rules included (29 minutes
of its 30). Every check passed but ``record``, because
``runs/signoff.csv`` had no row for the level yet::

  PASS  slack        39 of 39 items passed, 176 s
  PASS  drc          3 of 3 items passed, 1753 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for spike_router_compact: run once with --record, and commit it
  SIGNOFF FAIL spike_router_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.955 ns, hold +0.077 ns, power 14.397 mW on the
workload, die area 2,624,582 um2. The recorded run is signoff-11.

Hold guard
----------

The routed clock balance ended with register arrivals of 1.301 to 1.478 ns
and a skew of 0.177 ns (0.270 ns before it), and its hold guard then timed
+0.224 ns at the slow corner and +0.050 ns at the fast one, so it added no
delay cell (``build/compact/pnr/reports/5_clock.txt``).

Fill (fill-3)
-------------

``make compact-fill-estimate`` filled the final layout as the top level
would, extracted the fill as a grounded net and ran the project's clock
report on it:

.. list-table::
   :header-rows: 1

   * - Fill
     - Insertion, slow corner
     - Skew, slow and fast corner
     - Setup, the report's timing
     - Hold, fast corner
   * - none
     - 1.478 ns
     - 0.177 and 0.189 ns
     - +0.882 ns
     - +0.074 ns
   * - everywhere
     - 1.524 ns, over the 1.5 ns limit
     - 0.187 and 0.205 ns, over 0.20 ns at the fast corner
     - +0.869 ns
     - +0.076 ns
   * - kept 2 um clear of the clock wires
     - 1.480 ns
     - 0.177 and 0.192 ns
     - +0.878 ns
     - +0.075 ns

As on the other levels, the top level's fill must keep 2 um clear of the
clock wires, which the derivative's ``spike_router_nofill.gds`` marks. Its
``density.csv`` gives each layer's density for the top level's fill.

Shift and capture power (shift-3, capture-3)
--------------------------------------------

``make shift-power-compact`` ran with the workload activity of so-compact-1
and the derivative's own feed points. All 363 clock gates passed every shift
edge, the flop toggle rate was 0.488, and every cell pin took activity.
``make capture-power`` then ran on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
   * - shift power, typical and fast corner
     - 30.64 and 37.77 mW
   * - worst drop in shift, either rail
     - 0.56 mV (0.047%, ``VSS``, fast corner)
   * - workload power and worst drop by the same analysis, typical corner
     - 14.40 mW, 0.96 mV (0.080%)
   * - power of one capture cycle, typical and fast corner
     - 12.52 and 15.39 mW
   * - worst drop in the capture cycle
     - 0.28 mV (0.023%)
   * - cell pins switching in the capture cycle
     - 16.5%

Shift power is within 2% of the fast grade's, since the chains, the gates
and the SRAMs do the same work at the same 40 ns. The drops stay far under
the 36 mV limit with the denser rows. The worst points in shift lie at the
west edge on ``VDD`` (x 12.0, y 703.1 um) and beside the axon banks in the
east strip on ``VSS`` (x 1,665.1, y 850.5 um). Their cause was not traced.

Hand-off views
--------------

``make compact-views`` wrote the LEF, the netlist, the timing model and
parasitics of each corner (one session a corner), the GDS and the hand-off
constraints of both modes at every corner, and ``make
compact-handoff-lists`` the spare map, the chain listing, the density table
and the no-fill shapes. ``make views-check`` read each hand-off constraint
file alone in OpenSTA with its view's netlist and SPEF, with no warning and
every check met, the worst being hold +0.058 ns at the fast corner.

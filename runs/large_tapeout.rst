Large-table derivative's tape-out checks (signoff-13, fill-4, shift-4, capture-4)
================================================================================

The tape-out checks of release 1.3 ran on the large-table derivative's
released layout, that of run large-11. The first recorded build, signoff-12
(commit 1ac4b14), gave the same final DEF as large-11 line for line, and
signoff-13 (commit 9bf21bc) rebuilt it with the same flow reports, so the
figures of large-11 and of either record stand for all three.

Whole sign-off
--------------

``make signoff`` ran the derivative's sign-off beside the fast grade's and
the compact derivative's, with the kit's 862 main and extra DRC rules
(``runs/signoff_13.rst``). It gave ``SIGNOFF PASS`` with no DRC marker in
5,204 s. Its figures are in the README's table. The density rules were not
run at the block, as on the other levels.

Hold guard
----------

The routed clock balance ended with register arrivals of 1.313 to 1.488 ns
and a skew of 0.175 ns (0.242 ns before it), and its hold guard then timed
+0.275 ns at the slow corner and +0.074 ns at the fast one, so it added no
delay cell (``build/large/pnr/reports/5_clock.txt``).

Fill (fill-4)
-------------

``make large-fill-estimate`` filled the final layout as the top level would,
extracted the fill as a grounded net and ran the project's clock report on
it, once with fill up to the clock wires and once with fill kept 2 um clear
of them:

.. list-table::
   :header-rows: 1

   * - Fill
     - Arrivals, slow corner (ns)
     - Skew, slow / fast (ns)
     - Setup (ns)
     - Hold, fast (ns)
   * - none (large-11)
     - 1.313 to 1.488
     - 0.175 / 0.107
     - +0.230
     - +0.049
   * - everywhere
     - 1.349 to 1.544
     - 0.195 / 0.124
     - +0.219
     - +0.051
   * - 2 um clear of the clock wires
     - 1.315 to 1.492
     - 0.177 / 0.110
     - +0.228
     - +0.058

Fill everywhere takes the insertion delay over 1.5 ns, as on the other
levels, so the top's fill must keep 2 um clear of the derivative's clock
wires. With that clearance the insertion delay is 1.492 ns.

Standard-cell Liberty at the fast corner (liberty-compare-2)
------------------------------------------------------------

The compact derivative's comparison of the kit's and the flow platform's
standard-cell Liberty covered setup at the slow corner only. On the
derivative's placed database, ``make large-liberty-compare`` loaded both at
the fast corner with the same SRAM views and timed hold on the worst 200
endpoints of each path group under each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - endpoints compared
     - 602
   * - worst hold slack, kit / platform (placement, ideal clocks, before repair)
     - -0.179 / -0.175 ns
   * - platform minus kit
     - 0.000 to 0.025 ns, 0.004 ns on average
   * - endpoints worse under the platform's
     - 0

The platform's Liberty, which the layout and the sign-off use, reads up to
0.025 ns more hold slack than the kit's and never less, so hold measured
with it is up to 0.025 ns optimistic against the kit's newer revision. The
final layout's +0.074 ns at the fast corner covers that. Only one placed
database was compared, before the clock tree.

Shift power and IR drop (shift-4)
---------------------------------

``make shift-power-large``, the last step of signoff-13, simulated the
routed netlist in scan shift at 25 MHz with random patterns through its
eight chains (8,263 scan flops, 285 clock gates, every gate passing each
shift edge), and analysed power and static drop at the derivative's own
feed points:

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical
     - Fast
   * - flops changing at each shift edge
     - 0.495
     - 0.495
   * - shift power (mW)
     - 32.33 (SRAMs 6.08, clock 5.06)
     - 40.41 (SRAMs 8.63, clock 6.22)
   * - static drop, ``VDD``
     - 0.36 mV (0.030%)
     - 0.38 mV (0.031%)
   * - static drop, ``VSS``
     - 0.32 mV (0.026%)
     - 0.34 mV (0.028%)

Shift takes twice the workload's power, as on the other levels, and the
drop stays at a third of the workload's 1.17 mV, against the limit of 3%.
The patterns are random; no peak per shift edge was computed.

Capture cycle (capture-4)
-------------------------

``make capture-power`` then ran on the same build with the derivative's
settings, SRAM views and feed points. It simulated three loads of random
bits with one capture cycle between them, ``scan_en`` at 0 for one 40 ns
clock, and analysed that cycle alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell pins switching in the capture cycle
     - 14.5% of 127,614
   * - power of the capture cycle, typical and fast (mW)
     - 12.57, 15.74
   * - worst drop in the capture cycle
     - 0.30 mV (0.025%, ``VDD``, fast corner)

The capture cycle takes four fifths of the workload's power, and its drop stays
at a quarter of the workload's.

Hand-off views
--------------

``make large-views`` wrote the derivative's LEF, Liberty per corner (each
corner in a session of its own), netlist, SPEF, SDC and GDS, and ``make
large-handoff-lists`` its pin order, spare map, chain listing, density table
and no-fill shapes. The views check of signoff-13 read each mode's hand-off
constraints alone in OpenSTA at each corner with the views, with no warning
and every check met:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``func`` setup / hold (ns)
     - ``shift`` setup / hold (ns)
   * - slow
     - +0.234 / +0.173
     - +2.762 / +0.173
   * - typical
     - +1.952 / +0.102
     - +3.343 / +0.102
   * - fast
     - +2.657 / +0.070
     - +3.675 / +0.070

The views' fast hold, +0.070 ns, is 0.006 ns under the sign-off's
+0.076 ns. The difference was not traced to its path.

Large-table derivative's tape-out checks (signoff-12, fill-4, shift-4, capture-4)
================================================================================

The tape-out checks of release 1.3 ran on the large-table derivative's
released layout. The recorded build of signoff-12 (commit 1ac4b14) gave the
same final DEF as run large-11 in ``build/large`` line for line, so the
figures of either build stand for both.

Whole sign-off
--------------

``make signoff`` ran the derivative's sign-off beside the fast grade's and
the compact derivative's, with the kit's 862 main and extra DRC rules
(``runs/signoff_12.rst``). Its figures are in the README's table.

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

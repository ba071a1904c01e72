Clock balance on the routed layout (clock-5)
============================================

Release 1.1 balanced the ``clk_core`` tree on placement estimates corrected
by one global route, and its routed skew at the slow corner moved between
0.164 and 0.246 ns with small script changes. This run record covers the
stage that balances it on the routed layout instead
(``flow/clock_balance.tcl``).

Which skew
----------

On the first layout with spares (spares-1), the flow's own clock report,
extracted with the flow platform's rules, read 0.161 ns at the slow corner,
while the sign-off command measured 0.2024 ns on the same layout. The
sign-off extracts in OpenROAD with the kit's rules and via resistances and
scales capacitance by 1.12 at the slow corner, as its parasitics log shows.
The stage and ``make check_clock_final`` now extract the same way
(``flow/extract_signoff.tcl``). The nominal file they write equals the
sign-off's slow file line for line but for the capacitance unit, and the
stage's starting skew read 0.203 ns against the sign-off's 0.2024.

Attempts
--------

Every attempt moves the latest and the earliest leaf toward the middle, one
step at a time, keeps a step only if the skew does not grow, and routes the
touched clock nets again. Skew and insertion are at the slow corner on the
routed, extracted layout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Base layout
     - Moves
     - Skew before (ns)
     - Skew after (ns)
     - Result
   * - A
     - spares-1
     - resize a leaf or its parent, room only in the cell's own row gap
     - 0.203
     - 0.182
     - 58 sizes refused for want of room; the two latest leaves (8
       registers each) stayed put
   * - B
     - spares-1
     - as A, three rounds on fresh extractions
     - 0.203
     - 0.183
     - later rounds moved leaves but not the ends
   * - C
     - spares-1
     - as A, with room sought within 20 um in the two rows either side
     - 0.203
     - 0.154
     - kept; the earliest leaf then sat under a parent already at
       ``sg13g2_buf_2``
   * - D
     - spares-2
     - as C
     - 0.225
     - 0.221
     - lone spare flops on leaves of their own (1.267 ns) could not be held
       back by size
   * - E
     - spares-2
     - as C, with a small buffer allowed ahead of an early leaf
     - 0.225
     - 0.182
     - on the old wires 0.144 ns; the new delay nets had no parasitics yet
   * - F
     - spares-2
     - as E, three rounds
     - 0.225
     - 0.151 (0.182, 0.155, 0.151 by round)
     - kept: 312 buffers resized, 28 delay buffers added, 476 clock nets
       routed again, no routing violation

With F the ECO revision reads 0.150 ns and the metal revision, which changes
no clock net, 0.150 ns. Insertion rose to 1.473 ns on the base revision and
1.477 ns on the ECO and metal revisions, against the plan's 1.5 ns. The
stage takes about 140 s.

After F the hold slack at the fast corner in the stage's own timing was
+0.050 ns. No hold repair runs after the stage, so a tree change that costs
more hold would need one.

The figures of the sign-off itself are in :doc:`signoff_7`.

First whole sign-off run
========================

Run signoff-1 was the first whole ``signoff run signoff/spike_router.toml``,
on the layout of route-1 (commit 7807eac). It ended in ``SIGNOFF FAIL`` and
took 70 minutes, most of it in the extra DRC rule decks.

Passed: lock, design, bench (10 runs), coverage (98.9% of lines, 97.4% of
branches), mutants (26 of 30, and 19 of 20 in control logic), size, equiv,
rtl, placement, macros, grid, routing, antenna, power (13.06 mW on the
workload at the typical corner), ir (0.85 mV, 0.07%), lvs, corners, slack,
clocks, electrical, sdc, constrained, exceptions and goals
(``bench_entries_per_cycle`` 2, ``bench_latency_cycles`` 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, slow corner
     - +1.031 ns (SRAM read data to capture flop)
   * - hold slack, ``func``, fast corner
     - +0.103 ns (register data into a population bank)
   * - setup and hold slack, ``shift``
     - +1.655 ns, +0.103 ns
   * - placed cells, utilization
     - 33,384, 52.8%
   * - wire length
     - 3.26 m, no wire above Metal5

Failures
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - gatesim
     - ``synth/test=wait fail fails from seed1, seed2, ones: ... link_n
       delivered 00ade10464, which was never sent``
     - the bench's expected age was never set at start in the runs that do
       not write ``AGE``, so a random start of the bench's own variables
       changed the expectation. The bench now sets it in its first block.
   * - structure
     - ``unread_input fail 2 unread inputs ... core2_in_data[32],
       core3_in_data[32]``
     - the incoming age bits of core packets are replaced at admission and
       never read. Listed under ``[[allow]]`` with that reason.
   * - crossings
     - ``unlisted/func fail 86 crossings with no [[crossing]] entry``
     - no crossing was declared yet. The synchronizers, the qualified
       register-port data and the resets are now declared.
   * - drc
     - ``rule/topmetal1_drw_Offgrid fail 22 ... at (1677.33, 420.01)``
     - the keep-out side of 0.2 x 2091.84 um left the TopMetal1 straps
       ending off the 5 nm grid. The side is now rounded up to whole sites
       (418.56 um).
   * - parasitics
     - ``1 of 34162 loaded nets have no or partial parasitics (unrouted or
       open?): net10171``
     - the extractor lost the driver branch where four Metal2 wires meet in
       one point. The routing stage now reroutes such nets.
   * - record
     - ``runs/signoff.csv has no row for spike_router``
     - the figures are recorded with ``--record`` on the next whole run.

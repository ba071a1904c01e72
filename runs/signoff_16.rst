Release 1.8 sign-off (signoff-16, signoff-17)
=============================================

Release 1.8 holds the fast grade's input FIFOs at their pins, which brings
its workload power under its goal (``runs/fast_power.rst``). The flow's new
setting is used by the fast grade alone; the other levels read it as 0.

signoff-16
----------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit d5fc871 in a fresh
clone under ``/var/cache``, from the sources. It started at 03:39 and ended
at 06:04 (145 minutes). Memory in use, sampled every 30 s, peaked at
39.0 GB at 04:50, while the three revisions' sign-offs ran beside the
derivatives' layouts; the build folder grew to 28.9 GB. The target ended
with ``signoff: FAIL, see above``.

::

  SIGNOFF PASS spike_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  FAIL  goals        4 of 5 items passed, 0 s
          fail pending/power_mw: nothing fails under the pending row spike_router_fast:goals:power_mw: remove the row
  SIGNOFF FAIL spike_router_fast (not signed off): 28 passed; failed: goals; ...
  SIGNOFF PASS spike_router_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_large: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  report_clock: clk_core at the slow corner, 8150 registers, skew 0.187 ns (plan 0.20), insertion 1.538 ns (plan 1.50): FAIL

The five other levels' final DEF files equal release 1.7's byte for byte
(SHA-256 beginning 4c0e09fe, b6cd82d1, a12b8e4c, 12e717cd and 9a14ecb6 for
the base, ECO and metal revisions and the compact and large-table
derivatives), and so do their sign-off figures. Every own check passed on
them: the clock reports, the floorplan checks, the feed points, the spare
checks, the X check, the scan flush, the shift power, the equivalence of
each routed netlist and the views check.

The fast grade met its power goal at 17.476 mW, and its goals check failed
only on the pending row, which no longer matched a failure (commit a076a96
took it off). The project's clock report failed its insertion delay,
1.538 ns against the plan's 1.5 ns. fast-power-5 found the cause and
commit e78e841 mended it in the fast grade's settings; the other own checks
of the fast grade passed.

signoff-17
----------

The fast grade was laid out again at commit e78e841 in the same clone
(``make fast-src fast-layout fast-views``) and signed off alone with
``signoff run signoff/spike_router_fast.toml --record``; its own checks then
ran (``make fast-checks fast-handoff-lists`` and the views check of its
views).
The layout came out as in fast-power-5 (final DEF SHA-256 beginning
b6f1b4f7). The sign-off ran from 06:18 to 06:54 (36 minutes); a CI run on
a clean clone of e78e841 ran beside the layout before it.

::

  SIGNOFF PASS spike_router_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  report_clock: clk_core at the slow corner, 8150 registers, skew 0.144 ns (plan 0.20), insertion 1.496 ns (plan 1.50): PASS
  report_clock: clk_core at the fast corner, 8150 registers, skew 0.119 ns (plan 0.20), insertion 0.703 ns (plan 1.50): PASS
  PASS count: 657 spares against 34276 placed logic cells, 1.92% (1% to 2% allowed), ...
  PASS reach: 34276 cells within 150 um of every kind, farthest 147.0 um (delay)
  scan: PASS scan flops, 8238 in the netlist, 8238 on chains
  shift-power: PASS build/fast/pnr/6_final.v in 476 s, figures in build/shift_power/spike_router_fast/summary.csv
  equiv: PASS, build/fast/pnr/6_final.v equals the RTL
  compare_pins: PASS, 5 groups equal (outline, signal pins, pin order, supply pins, keep-out); ...

Every own check of the fast grade passed: the clock report, the floorplan
checks, the spare checks, the feed points, the pin comparison with the base
revision's LEF, the X check, the scan flush, the shift power, the
equivalence of the routed netlist and the views check. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast grade, signoff-17
   * - setup slack, ``func`` and ``shift`` (ns)
     - +0.311 (sparse bank 1's read into its capture flop), +0.970
   * - hold slack, fast and slow corners (ns)
     - +0.096, +0.309
   * - clock skew, port skew (ns); clock slew (ps)
     - 0.144, 0.061; 86
   * - insertion delay, clock report, slow and fast corners (ns)
     - 1.496, 0.703
   * - workload power, typical corner (mW)
     - 17.516 (clock 7.111, sequential 7.368, combinational 1.262, macro
       1.775), against 18.1
   * - IR drop, workload and scan shift
     - 0.075%, 0.032%
   * - shift power, typical and fast corners (mW)
     - 31.33, 38.61
   * - placed cells, cell area
     - 35,154; 788,723 um2
   * - DRC markers, main and extra rules
     - 0

``runs/signoff.csv`` holds the figures that signoff-16 and then signoff-17
recorded; only the fast grade's rows changed. Not run: the fill estimates,
the Liberty comparisons and the kit's density deck on the new layout, and
no ``--release`` run.

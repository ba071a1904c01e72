Second whole sign-off run
=========================

Run signoff-2 took the fixes of :doc:`first_signoff` into a new layout: the
keep-out side rounded to whole sites and the outline frozen (flow of commit
1f6ebac), the crossings declared and the unused core age inputs allowed
(configuration of commit cbe1d34), and the extra DRC rule decks left out, as
at a release of a block of over 10,000 cells. It was run with ``--record``
from a clean clone of cbe1d34 that read the layout built in the work tree,
and took 23 minutes::

  PASS  gatesim      20 of 20 items passed, 422 s
  PASS  crossings    8 of 8 items passed, 214 s
  PASS  parasitics   3 of 3 items passed, 248 s
  PASS  lvs          11 of 11 items passed, 1285 s
  PASS  drc          3 of 3 items passed, 1354 s
  SIGNOFF PASS spike_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup slack, ``func``, slow corner
     - +1.031 ns
     - +1.004 ns
   * - hold slack, fast corner
     - +0.103 ns
     - +0.107 ns
   * - setup slack, ``shift``, slow corner
     - +1.655 ns
     - +1.768 ns
   * - placed cells (no fill)
     - 33,384
     - 32,755
   * - utilization
     - 52.8%
     - 52.7%
   * - power on the workload, typical corner
     - 13.06 mW
     - 13.83 mW
   * - IR drop, worst rail
     - 0.07%
     - 0.11% (1.29 mV)
   * - DRC markers
     - 44
     - 0
   * - clock latency at the slow corner (sign-off's figure)
     - 1.808 ns mean
     - 1.753 ns

The worst setup path runs from a population capture flop to a sparse bank's
address pin (+1.004 ns), the path that the plan names as the tightest SRAM
input. The clock insertion delay stays above the plan's 1.5 ns and is listed
in ``signoff/pending``; the command itself judges clock slew and port skew,
which pass (53 ps, 0.077 ns).

The bench of this run had ten runs. The two runs added afterwards
(``queue_stalls`` and ``control``, commit 5d358c1) are covered by signoff-3.

Clean rebuild
-------------

Run signoff-3 was ``make signoff`` in a fresh clone of commit 236e789, with an
empty home folder: synthesis, every layout stage, the views, the whole
sign-off and the project's own checks, in 27 minutes. The layout came out
identical in every recorded figure (same cell count, area, slack, power and
wire length), so the flow repeats exactly from committed files::

  PASS  gatesim      24 of 24 items passed, 324 s
  PASS  mutants      2 of 2 items passed, 241 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spike_router: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks then gave: floorplan 23 passed, size 5 passed (29,433 cells
after placement repair), reset X check 19 and 19 passed on the RTL and the
routed netlist, scan shift 9 passed, and the clock check failed on the
insertion delay alone::

  report_clock: clk_core at the slow corner, 8062 registers, skew 0.145 ns (plan 0.20), insertion 1.707 ns (plan 1.50): FAIL

Mutants reached 30 of 30 and 20 of 20, coverage 100% of lines and 98.9% of
branches.

Clock insertion delay
---------------------

The latest register at the slow corner is a sparse capture flop behind a
clock gate::

  clk_core (in)                  0.105
  clkbuf_0_clk_core (buf_16)     0.206
  clkbuf_1_0_0_clk_core          0.194
  clkbuf_3_0_0_clk_core          0.197   fanout 1
  clkbuf_4_0_0_clk_core          0.092   fanout 1
  clkbuf_5_0_0_clk_core          0.090   fanout 1
  clkbuf_6_0__f_clk_core         0.091   fanout 1
  clkbuf_leaf_36_clk_core        0.138
  u_capture_gate (slgcp_1)       0.220
  clkbuf_0__00460_               0.150
  clkbuf_leaf_3__00460_          0.116   1.600 at the clock pin

Three buffers of fanout 1 in the tree's middle levels cost about 0.27 ns, and
the clock gate with the two levels behind it about 0.49 ns.

An attempt on a scratch copy of the clock-tree stage removed every tree
buffer whose input net had no other load and was driven by another tree
buffer (47 buffers), and moved its loads to its input net. Timed with
estimated wires after the tree:

.. list-table::
   :header-rows: 1

   * - ``clk_core``, slow corner
     - Tree as built
     - Chains collapsed
   * - insertion delay
     - 1.783 ns
     - 1.763 ns
   * - skew
     - 0.139 ns
     - 0.498 ns

The chains exist only on some branches, where the builder used them to
balance shorter branches against longer ones, so removing them shortened the
early branches and left the latest registers where they were. The attempt
was not kept. The remaining lever is the depth behind the clock gates, which
the fanout limit of 8 sets.

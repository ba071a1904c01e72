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
(``queue_stalls`` and ``control``, commit 5d358c1) passed ``signoff run
--only bench,coverage,mutants`` on their own; the gate-level check of those
two runs waits for the next whole run.

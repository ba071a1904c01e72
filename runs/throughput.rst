Workload throughput
===================

The workload run measured 1.890 entries a cycle (bench at commit b3056b4)
against the target of 2.0::

  FIGURE entries_per_cycle 1.890

A cycle-by-cycle count of the steady window, from a probe bound to a scratch
copy of the bench, sorted every walker-cycle without a crossbar grant by its
cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - Before
     - After
   * - grant lost to the other walker on the same queue
     - 247
     - 0
   * - no population dealt, or prefetch empty
     - 0
     - 0
   * - sparse word missing
     - 0
     - 0
   * - no credit
     - 0
     - 0
   * - walker empty behind the lookup or the inputs
     - 0
     - 0
   * - window (cycles, entries, entries a cycle)
     - 2,251, 4,255, 1.890
     - 2,054, 4,108, 2.000

Every lost cycle was a collision of the two walkers on one core queue,
between populations of packets two apart. The case mixed packet shapes of
different totals at random, so one walker ran up to four packets ahead of the
other, and with two core populations per packet and four core queues no
choice of queues keeps them apart. That breaks the throughput condition of
the interface, which requires the walkers' current populations to aim at
different queues. The design lost no cycle to dealing, prefetch, sparse
reads or credits.

The generator now lays the workload out in three phases (6+2 strided packets
from reset, a run of count-1 and link populations, then balanced packets with
three-target sparse lists on both walkers), and checks that layout. The
sign-off bench then measured 2.000 entries a cycle (commit 4a88b04).

Open: when the walker with less pending work has no free prefetch slot, a
single read is dealt to the other walker. No walker is left idle by this, but
it lets unequal traffic drift out of turn. A scratch variant that waited for
the walker with less work cut the collisions of the old case from 247 to 71
cycles, at the cost of a 19-bit compare in the population-bank enable path;
it was not adopted.

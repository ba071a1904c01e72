First sign-off runs of the testbench
====================================

The first run of the sign-off bench check on the full RTL (commit ffad9a8
with the bench as first written) passed 7 of 10 runs. The three failures were
faults of the bench, found by reading the runs' logs against the
specification:

.. list-table::
   :header-rows: 1

   * - Run
     - Report line
     - Cause
     - Fix
   * - ``tables``
     - ``ISSUED reads 969, expected 968``
     - the counter check assumed a queue depth of 8 while ``OUT_DEPTH`` is 9
     - the expected drops are 12 - ``OUT_DEPTH``
   * - ``age``
     - ``age sweep 12: outcome goes back from 2 to 1``
     - from step 12 on the packet stream ended before the late
       ``age_tick`` edge took effect, so no third stamp was seen
     - the sweep ends at step 11, where the edge still falls inside the
       stream
   * - ``wait``
     - ``WAIT_DROPS reads 6, expected 0``
     - the link was stalled 3 cycles in every 12 under one entry a cycle, so
       the queue grew until full and the drops were correct
     - two stalls of three cycles, which fill the queue only part way

With these fixes all ten runs passed (``signoff run --only bench``, 118 s).
The workload measured 1.89 entries a cycle against the target of 2.0. The
cause and the fix are in :doc:`throughput`.

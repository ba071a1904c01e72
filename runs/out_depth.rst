Output-queue depth
==================

``OUT_DEPTH`` sets the size of the block most, and the plan asks for the depth
between 6 and 12 that comes nearest 30,000 placed cells. Synthesis at each
even depth gave the counts below (``make synth-sweep`` at commit e543183).
Placed counts are after placement repair, without fill, from
``flow/count_cells.py``.

.. list-table::
   :header-rows: 1

   * - ``OUT_DEPTH``
     - Synthesized cells
     - Registers
     - Placed cells
   * - 6
     - 21,204
     - 7,134
     - not placed
   * - 8
     - 22,058
     - 7,798
     - 28,709
   * - 9
     - not synthesized alone
     - not recorded
     - 29,656
   * - 10
     - 23,649
     - 8,486
     - 30,633
   * - 12
     - 24,850
     - 9,166
     - not placed

Depth 9 comes nearest (344 cells short), so the RTL default became 9 at
commit ffad9a8. Placement repair adds about 30% to the synthesized count,
mostly buffers on the port and ``scan_en`` trees. The same flow at depth 9
after the constraint fix below placed 29,532 cells.

The explore run at depth 9 also showed a worst slack of -0.557 ns, which is
recorded in :doc:`flow_constraints`.

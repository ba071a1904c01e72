Spare cells (spares-1, spares-2)
================================

The spare stage (``flow/spares.tcl``, ``flow/spare_sites.py``) runs after
global placement. Both runs rebuilt the base revision from synthesis to the
final layout on the machine of the other runs, 4 threads for placement and 6
for the back end.

spares-1 (commit 407ef93)
-------------------------

The clusters were aimed at the cells that global placement had left: 62
clusters, 558 spares. Placement, routing and the ECO stage took them without
trouble, and the sign-off's structure, equivalence, crossings and timing
groups passed on that layout (run of ``--only`` in ``build/so_t1``).

``check_spares`` then failed reach on it. 182 cells lay beyond 150 um of some
kind, up to 476 um, nearly all port buffers (110 ``input*`` and 71
``output*`` cells) at the north-east pin group, above the east macro row.
Port buffers are added after global placement, beside their pins, where no
placed cell had drawn a cluster.

spares-2 (commit 9b7aa0a)
-------------------------

The pins now count as cells in the covering, and the covering is also tried
with its rows upright. The count rose to 70 clusters, 630 spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - spares-1
     - spares-2
   * - clusters, spare cells
     - none
     - 62, 558
     - 70, 630
   * - spare area with ties (um2)
     -
     - 11,024
     - 12,447
   * - placed logic cells after placement repair
     - 29,433
     - 29,462
     - 29,461
   * - placement slack, ideal clocks (ns)
     - +0.420
     - +0.409
     - +0.426
   * - overflow at placement (tracks)
     - 51
     - 15
     - 24
   * - utilization at placement
     - 53.57%
     - 53.95%
     - 54.00%
   * - clusters in the centre column, on its densest bins
     -
     - 21, 0
     - 22, 0
   * - clock tree power at the tree stage, ``make clock_power`` (mW)
     - 5.21 (clock-4)
     - not run
     - 6.10

``make check_spares`` on the final layouts of spares-2:

.. code-block:: text

   PASS count: 630 spares against 33827 placed logic cells, 1.86% (1% to 2% allowed), ...
   PASS mix: 70 clusters, each with every kind
   PASS tie-off: 630 spares tied off, 0 in use
   PASS tie fanout: 210 spare ties drive 1190 pins, at most 8 each
   PASS reach: 33827 cells within 150 um of every kind, farthest 148.0 um (delay)

The farthest cell stands 148.0 um from the nearest delay cell, so the reach
has 2 um in hand. The clock tree at the tree stage took 0.9 mW more than
release 1.1's on the same script: the spare flops are clocked at every edge,
and those far from other ungated registers sit on leaves of their own. The
spare cells' own leakage is about 0.17 uW at the typical corner, from the
Liberty figures of the nine cells and three ties of a cluster. The site search takes about three minutes of the global
placement stage, most of it in the 72 lattice offsets it tries. The skew that
the spares' lone flops brought to the clock tree, and how it was balanced,
are in :doc:`clock_balance`.

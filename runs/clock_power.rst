Clock power of release 1.0 (power-1)
=====================================

Release 1.0 takes 24.57 mW on the workload at the typical corner, and its
``clk_core`` tree 15.51 mW of that. This record breaks the tree's power down,
so that every later tree is measured against it.

The layout is that of release 1.0, rebuilt from commit 3977edd with
``make build/pnr/6_final.gds``. The sign-off power check alone
(``signoff run signoff/spike_router.toml --only power``) gave 24.565 mW, of
which clock 15.508 mW, as in signoff-5. ``flow/clock_power.tcl`` then read
the same layout with the check's extracted parasitics and its pin activity
on the workload (``make clock_power_final`` with ``CLOCK_SPEF`` and
``CLOCK_ACTIVITY`` set to the check's files), and gave 15.485 mW for the tree.
``flow/gate_activity.py`` wrote each gate's enable share from the same
activity into ``flow/gate_activity.csv``, which the later estimates use.

Where the power goes
--------------------

A cell's row holds its internal power. The switching power of each net is
split into the wire and the pins it drives, in proportion to capacitance.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Cells (mW)
     - Wire (mW)
   * - trunk and root
     - 2
     - 0.035
     - 0.032
   * - band branches
     - 201
     - 2.170
     - 1.143
   * - delay buffers
     - 631
     - 5.193
     - 0.116
   * - gates, as synthesized
     - 175
     - 0.315
     - 0.001
   * - gate copies
     - 1,017
     - 1.851
     - 0.003
   * - buffers behind the gates
     - 1,200
     - 0.124
     - 0.034
   * - ungated leaves
     - 136
     - 1.178
     - 0.290
   * - other clock buffers (``clk_reg``)
     - 9
     - 0.051
     - 0.017
   * - input pins of tree cells
     -
     - 2.774
     -
   * - register clock pins (switching)
     -
     - 0.438
     -
   * - SRAM clock pins (switching)
     -
     - 0.005
     -
   * - tree in all
     - 3,371
     - 15.485
     -

The clock pins' own internal power lies in the registers, outside the
tree's figure: 1.95 mW on the workload. The tree's wire is 27.7 pF.

Three parts take 80% of the tree. The 631 delay buffers (``sg13g2_buf_8``)
switch at every edge and take 5.2 mW, with another 0.5 mW for their input
pins. The 201 branch buffers and their double-spaced nets take 3.3 mW. The
1,192 gate cells take 2.2 mW, with 1.0 mW for their clock pins, although
each gate passes few edges.

How often the gates open
------------------------

.. list-table::
   :header-rows: 1

   * - Share of clock edges passed
     - Gates
     - Registers
   * - under 0.1%
     - 45
     - 1,768
   * - 0.1% to 1%
     - 100
     - 4,286
   * - 1% to 5%
     - 16
     - 707
   * - 5% to 20%
     - 13
     - 665
   * - 20% to 100%
     - 1
     - 724

The median gate passes 0.4% of the edges, and the gated registers on
average 1.35%. Only the crossbar's head gate is open on every cycle. With
every gate held open the same tree would take 36.0 mW and the registers'
clock pins 19.4 mW, so the gates save 38.0 mW on the workload, against the
2.2 mW that the gate cells themselves take.

What follows for the tree
-------------------------

Whatever lies behind a gate costs almost nothing on this workload, while
every cell above the gates switches at every edge. A tree that copies gates
only where their registers spread, builds the depth behind the gates, and
balances with few small cells high in the tree should fit in the 7 mW that
the plan allows. :doc:`clock_power_tree` records the attempts.

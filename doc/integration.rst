Integration
===========

``spike_router`` is delivered as a hard block for the chip's top level. This
page lists what the top level must provide and what it receives. The ports,
registers and routing rules are in :doc:`interface`, and the floorplan and
budgets in :doc:`plan`.

Hand-off views
--------------

``make views`` writes the views of the routed block under ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``spike_router.gds``
   * - abstract
     - ``spike_router.lef``
   * - timing, one file a corner
     - ``spike_router_slow.lib``, ``spike_router_typ.lib``,
       ``spike_router_fast.lib``
   * - netlist
     - ``spike_router.v``
   * - parasitics, one file a corner
     - ``spike_router_slow.spef``, ``spike_router_typ.spef``,
       ``spike_router_fast.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc`` and ``common.sdc``, which both source
   * - constraints the timing views were written with
     - ``spike_router_model_<corner>.sdc``, without driving cells

The three parasitic files come from one nominal extraction, because the
kit's extraction rules have a single corner. Sign-off extracts its own and
takes 1.12 and 0.88 times the nominal capacitance at the slow and fast
corners, so a top level that needs corner parasitics should do the same.

Each timing view is written in a session of its own with one corner loaded,
because a session with several corners gives the fast view the slow corner's
clock-to-output and hides hold misses at the top level.

Pins
----

Core ports are on the north edge, core 0 to 3 from west to east, in the order
of ``flow/pin_order.csv``. Link ports are on the south edge, west of the
keep-out. The register port, clocks, resets, ``age_tick`` and the scan ports
are on the west edge at the spine's height. Signal pins use Metal2 to Metal5.
The supply pins ``VDD`` and ``VSS`` are the TopMetal1 vertical straps.
TopMetal2 is free for the top level over the whole block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - The top level provides
   * - ``clk_core``
     - 8.5 ns in functional mode, 40 ns in scan shift
   * - ``clk_reg``
     - 40 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_reg_n``
     - active low, asserted for at least four cycles of the domain's clock
       with that clock running
   * - ``age_tick``
     - the global age toggle, from any clock
   * - ``scan_en``, ``test_mode``
     - 0 in functional mode; 1 and 1 for scan shift

Port timing
-----------

The budgets below are the time that the block leaves outside, counted from
the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget
     - Driver and load assumed
   * - ``core*``
     - 3.4 ns in and out
     - ``sg13g2_buf_2``, 10 fF
   * - ``link_*``
     - 4.25 ns in and out
     - ``sg13g2_buf_4``, 20 fF
   * - ``reg_*``
     - 18 ns in and out, on ``clk_reg``
     - ``sg13g2_buf_2``, 10 fF
   * - other ports
     - asynchronous or static
     - ``sg13g2_buf_4``, 10 fF

The neuron cores abut the block on the north edge. The link controllers sit
near the pads.

Keep-out
--------

The south-east corner of the block is a square keep-out, one fifth of the
block's width on each side, for the chip's process and temperature monitor.
It holds no cell, wire or power grid of the block, and its analog supply
enters there from the top level.

Power
-----

The block's static IR drop is at most 3% per rail inside the block. The drop
of the chip's grid down to the TopMetal1 straps adds to it, so the top level
must keep its own share within the chip's budget.

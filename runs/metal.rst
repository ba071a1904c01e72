Metal-only change (metal-1)
===========================

The metal revision ``spike_router_metal`` adds ``CONTROL.age_check_off`` by
rewiring spare cells of the ECO revision's routed layout
(``flow/metal_patch.py`` finds the rewiring, ``flow/metal.tcl`` makes it).
This record covers how the rewiring was found and routed, on the layouts of
spares-1 and spares-2.

Finding the rewiring
--------------------

Simulating the ECO revision's routed netlist against the synthesized metal
RTL from the same register values showed seven points that differ: the
arbiter's ``age_drop_event``, ``admitted_event`` and ``packet_valid``
inputs, its packet clock gate's enable, the axon banks' two enables and
``read_data[1]``. One net of the age compare (``_05356_``, two loads), ORed
with the bit, mends the first six. The write enable of ``CONTROL.enable`` is
the inverse of one net (``_14667_``).

.. list-table::
   :header-rows: 1

   * - Try
     - Vectors
     - Read-back select chosen
     - Result
   * - 1
     - 8,192 random, stretches of different densities
     - ``_02855_`` and not ``_05795_``
     - the equivalence check found it NOT-EQUIVALENT: the select also
       decoded 0x4001 (``WAIT``), which random addresses never met
   * - 2
     - as 1, with the address held at 0x4000 in half the vectors
     - the same pair
     - accepted on the simulation, still wrong, since 0x4001 was not met
   * - 3
     - as 2, each held bit flipped in one vector of 32, so that one-bit
       neighbours of 0x4000 are met; six draws
     - none in the read data's cone
     - no pair held
   * - 4
     - as 3, the cone widened to the write path of ``CONTROL.enable``
     - ``_05801_`` and not ``_02912_``
     - kept; ``make metal-equiv`` EQUIVALENT

Routing
-------

A first route held the touched nets to Metal1 to Metal3, so that the upper
masks would stay as they are. The router then judged every untouched net on
Metal4 and Metal5 a violation, 33,410 of them, after five minutes. The stage
therefore routes the touched nets on all signal layers.

Result on spares-2
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - spare cells used
     - 7: the flop, MUX2, inverter, NOR2 and AND-OR of cluster 34 beside
       the register file, the buffer and AND-OR of cluster 54 beside the
       arbiter
   * - pins connected, nets rerouted
     - 24, 19
   * - cells added, moved, removed, resized
     - 0 (the stage stops otherwise)
   * - routing and antenna violations
     - 0 and 0
   * - layers of the rerouted nets
     - Metal1 to Metal5
   * - setup WNS, slow corner (ns)
     - +0.290, on the arbiter's new path (ECO revision +0.575)
   * - hold WNS, fast corner (ns)
     - +0.075
   * - skew, insertion at the slow corner (ns)
     - 0.150, 1.477, as the ECO revision
   * - equivalence to the metal RTL
     - proved (``make metal-equiv``)

The reset comes from a net of the core reset tree 14 um from the flop, with
fewer than eight loads. No delay spare was needed for hold. The layers that
differ from the ECO revision's GDS are listed in :doc:`signoff_7`.

Integration
===========

``spike_router`` is delivered as a hard block for the chip's top level. This
page lists what the top level must provide and what it receives. The ports,
registers and routing rules are in :doc:`interface`, and the floorplan and
budgets in :doc:`plan`.

Hand-off views
--------------

Three revisions are delivered. The base revision ``spike_router`` is the
frozen design. The ECO revision ``spike_router_eco`` adds the ``CORE_DISABLE``
register (:doc:`interface`, Core disable) and is made by a scripted ECO on the
base revision's routed layout. The metal revision ``spike_router_metal`` adds
``CONTROL.age_check_off`` (:doc:`interface`, Admission) to the ECO revision by
rewiring its spare cells, so it shares the ECO revision's base layers. All
three have the same module name, ports, pins, outline, power grid and clock
tree, so each fits the same place at the top level. Use the ECO revision for
parts that ship with a disabled core, and the metal revision where links must
come up before the chips' age ticks are aligned.

``make views`` writes the base revision's views under ``build/views/``,
``make eco-views`` the ECO revision's under ``build/eco/views/`` and
``make metal-views`` the metal revision's under ``build/metal/views/``, with
the same file names. ``make signoff`` adds the spare map, the chain listing,
the density table and the no-fill shapes of each revision
(``spare_map.csv``, ``scan_chains.csv``, ``density.csv``,
``spike_router_nofill.gds``) and, for the metal revision, the list of layers
that differ from the ECO revision's GDS (``mask_layers.csv``).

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
   * - constraints for the top level, one file a mode and corner
     - ``spike_router_func_<corner>.sdc``, ``spike_router_shift_<corner>.sdc``
   * - committed constraints, as sign-off reads them
     - ``func.sdc``, ``shift.sdc`` and ``common.sdc``, which both source
   * - constraints the timing views were written with
     - ``spike_router_model_<corner>.sdc``, without driving cells
   * - pin order
     - ``pin_order.csv``, a copy of ``flow/pin_order.csv``
   * - spare cells
     - ``spare_map.csv``: every spare's name, cluster, kind, cell, place,
       orientation and whether a metal change uses it
   * - masks of the metal change (metal revision)
     - ``mask_layers.csv``: every GDS layer with the XOR area against the ECO
       revision and whether it differs
   * - scan chains
     - ``scan_chains.csv``: every scan flop's chain, clock and place in the
       chain (Test)
   * - density
     - ``density.csv``: every layer's density over the die and in the kit's
       800 um windows, against the kit's limits (Metal density and fill)
   * - no-fill areas for the top level's fill
     - ``spike_router_nofill.gds``: the kit's no-fill marking around the
       clock wires, in a cell ``spike_router_nofill`` of the block's size

The routed databases (``build/pnr/6_final.odb``,
``build/eco/pnr/6_final.odb`` and ``build/metal/pnr/6_final.odb``) are built
by ``make signoff`` and are not committed.

The two revisions differ in these views:

- The ECO revision's netlist, GDS and parasitics hold the six new flops and
  the cells of the patch, placed beside the walkers and the register file.
  Every other cell keeps its name and place.
- Its Liberty files are written from its own layout, so use them and never
  the base revision's. Its LEF abstract has the same size, pins and supply straps, and its
  obstructions differ where nets were routed again.
- Its scan chains are longer by the six new flops (chain lengths in
  ``build/eco/pnr/reports/scan_chains.csv``), so the test patterns of the two
  revisions differ.

The metal revision differs from the ECO revision in these views:

- Its netlist has seven spare cells connected (listed as ``used`` in its
  ``spare_map.csv``), and the spare flop of cluster 34 holds
  ``age_check_off``. No cell is added, moved, removed or resized.
- Its GDS differs only in the layers that ``mask_layers.csv`` marks: Metal1
  to Metal5 and Via1 to Via4. The base layers, TopVia1 and TopMetal1 are the
  ECO revision's.
- Its scan chains are the ECO revision's, but the used spare flop now
  captures the bit's next value instead of 0, so the capture patterns of that
  flop differ.
- Its Liberty files are written from its own layout. The clock insertion is
  the ECO revision's, since no clock net changed.

Every revision carries 70 spare clusters of nine cells (an inverter, NAND2,
NOR2, AND-OR, MUX2, XOR2, buffer, delay cell and scan flop with reset), with
their inputs tied and their flops in the scan chains, for a later fix in
metal alone (:doc:`plan`, Spare cells).

The three parasitic files come from one nominal extraction, because the
kit's extraction rules have a single corner. Sign-off extracts its own and
takes 1.12 and 0.88 times the nominal capacitance at the slow and fast
corners, so a top level that needs corner parasitics should do the same.

Each timing view is written in a session of its own with one corner loaded,
because a session with several corners gives the fast view the slow corner's
clock-to-output and hides hold misses at the top level.

The Liberty views hold the block's clock insertion in their port arcs, so
balance your tree to the latency they give. The tree is balanced again on
the routed layout, partly with delay buffers ahead of early leaves. On the
layouts of release 1.7 the latest register's clock arrives at 1.438 ns at
the slow corner and 0.649 ns at the fast corner on the base revision, and
at 1.445 and 0.649 ns on the ECO and metal revisions (signoff-14 and
signoff-15, the project's clock report in the sign-off's extraction). Each
release that moves the tree moves the port delays of the constraints
below with it, so take them from the views of the release you integrate.

Speed grade
-----------

The fast grade ``spike_router_fast`` runs ``clk_core`` at 7.5 ns
(133.3 MHz) with the metal revision's function, so ``CORE_DISABLE`` and
``CONTROL.age_check_off`` behave as in that revision. It is a new layout
of every layer, built from the metal revision's RTL by the base
revision's flow with its own constraints (``constraints/fast/``). It drops
into the base revision's place. ``make fast-views`` writes its views under
``build/fast/views/`` with the file names of the table above, and
``make signoff`` adds its spare map, chain listing, density table, no-fill
shapes and the pin comparison (``pin_compare.csv``).

The top level keeps:

- the module name, the ports, the outline, the keep-out, and every pin's
  place, layer and order,
- the supply pins and TopMetal1 straps, and the TopMetal2 feed points,
- ``clk_reg`` at 40 ns, scan shift at 40 ns, the scan ports and chain
  count, and ``scan_en`` and ``test_mode`` as above,
- the port budgets in absolute ns (core 3.4, link 4.25, register 18), and
  the drivers and loads they assume.

``make pin-compare`` compares the fast grade's LEF with the base revision's
and passes: the outline, all 778 signal pins with their shapes, the pin
order along each edge, both supply pins with their 55 TopMetal1 shapes, and
the keep-out, which the obstructions of both cover whole on Metal1 to
TopMetal1. ``python3 flow/power_sources.py --check --def
build/fast/pnr/final.def`` finds the same 537 VDD and 530 VSS feed points as
on the base revision.

The top level changes:

- ``clk_core`` to 7.5 ns in functional mode. Every bound of one core period
  in the constraints (the resets, ``age_tick`` and the register port's
  crossing) is 7.5 ns.
- the timing views, parasitics, netlist, GDS and hand-off constraints,
  which are the fast grade's own. Its clock insertion at the slow corner is
  1.496 ns and at the fast corner 0.703 ns (signoff-17), so balance the
  tree to the latency that its Liberty views give.
- the power figures: 17.52 mW on the workload at the typical corner
  (signoff-17), against its goal of 18.1 mW and the base revision's
  15.81 mW at 8.5 ns; 31.33 mW typical and 38.61 mW fast
  in scan shift.
- the test patterns, since the chains hold 8,238 flops in chains of 1,164
  and 1,165 flops on ``clk_core`` and 88 on ``clk_reg``.

The core ports keep 3.4 ns outside the block, so the block takes the whole
1 ns of the shorter period on its side. The plan's sum for a path across a
core port (two budgets of 3.4 ns, the top level's 1.3 ns of wire and
buffers, 0.25 ns of uncertainty and 0.15 ns of OCV on the insertion) no
longer fits in 7.5 ns, so agree the cores' side of these paths with the top
level at 7.5 ns (DR-71).

Fill must keep 2 um clear of the clock wires as on the other revisions.
On the fast grade's layout of release 1.4, fill everywhere took its
insertion to 1.495 ns, 0.005 ns under its limit, and fill kept clear to
1.437 ns (run fill-2); the fill estimate was not repeated on the layouts of
releases 1.7 and 1.8. The layout of release 1.8 stands at 1.496 ns without
fill, 0.004 ns under its limit.

Compact derivative
------------------

The compact derivative ``spike_router_compact`` has the fast grade's
function (the metal revision's, with ``CORE_DISABLE`` and
``CONTROL.age_check_off``) at the base revision's clocks: ``clk_core`` at
8.5 ns, ``clk_reg`` and scan shift at 40 ns, with the base revision's
constraints and port budgets. It is a new layout of every layer in an
outline of 1,871.52 x 1,402.38 um (2,624,582 um2, 80% of the base
revision's 3,281,469 um2). ``make compact-views`` writes its views under
``build/compact/views/`` with the file names of the table above, and
``make signoff`` adds its spare map, chain listing, density table and
no-fill shapes.

The derivative does not fit the base revision's place. The top level
changes:

- the outline, the abstract (``spike_router.lef``) and every pin's place.
  The pins keep their edges, layers and order: core ports on the north edge
  (Metal4, 30.08 to 1,841.44 um), link ports on the south edge west of the
  keep-out (Metal4, 30.08 to 1,477.12 um), and the register port, clocks,
  resets, ``age_tick`` and scan ports on the west edge (Metal3, 398.00 to
  1,142.48 um). Take the places from the LEF, not from the base revision.
- the keep-out, which is the square of 374.40 um at the south-east corner,
  with routing blockages on Metal1 to Metal5 and TopMetal1 and no grid.
  Bring the monitor's analog supply in there.
- the grid: the TopMetal1 straps keep the base revision's width (3 um),
  pitch (75 um) and offset from the core's west edge, so on the narrower die
  the VDD straps carry 436 and the VSS straps 425 feed points at the
  TopMetal2 crossings (``signoff/spike_router_compact_power.toml``). Feed
  them as the base revision's.
- the timing views, parasitics, netlist, GDS and hand-off constraints,
  which are the derivative's own. Its clock insertion is 1.488 ns at the
  slow corner and 0.721 ns at the fast one by the project's clock report
  (signoff-14), so balance the top's tree to the latency that its Liberty
  views give.
- the power figures: 15.43 mW on the workload at the typical corner, and
  30.08 mW typical and 37.08 mW fast in scan shift (signoff-14).
- the test patterns, for chains of 1,161 and 1,162 flops on ``clk_core``
  and 88 on ``clk_reg``.

It keeps the module name, the ports, the port budgets and the drivers and
loads they assume, the scan ports and chain count, and ``scan_en`` and
``test_mode`` as above. Fill must keep 2 um clear of the clock wires, as on
the other levels: on the derivative's layout of release 1.5, fill
everywhere took its insertion to 1.524 ns and its fast-corner skew to
0.205 ns, over their limits, and fill kept clear to 1.480 and 0.192 ns
(run fill-3); the estimate was not repeated on release 1.7's layout.

Large-table derivative
----------------------

The large-table derivative ``spike_router_large`` serves a chip with twice
the network: 2,048 source neurons, 4,096 populations and 4,096 sparse
targets. It has the metal revision's function and registers at the base
revision's clocks, constraints and port budgets, with every table twice as
deep on 1024-word SRAMs. It is a new layout of every layer in an outline of
2,507.52 x 1,882.44 um (4,720,256 um2). ``make large-views`` writes its views
under ``build/large/views/`` with the file names of the table above, and
``make signoff`` adds its spare map, chain listing, density table and
no-fill shapes.

Software sees the larger tables at moved addresses, as :doc:`interface`
(Large-table derivative) gives them:

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Addresses
   * - axon, indexed by key bits [10:0]
     - 2,048
     - 0x0000 to 0x07FF
   * - population
     - 4,096 of 64 bits
     - 0x1000 to 0x2FFF
   * - sparse list
     - 4,096 targets in 2,048 words
     - 0x3000 to 0x37FF

The axon entry's tag is bits [30:20] against key bits [21:11] and its
pointer bits [19:8]. Registers stay at 0x4000 and up. Note that 0x2000 to
0x23FF, the base revision's sparse list, holds population entries 2,048 to
2,559 here, so table loaders written for the base revision must not be run
on the derivative unchanged.

The top level changes:

- the outline, the abstract (``spike_router.lef``) and every pin's place.
  The pins keep their edges, layers and order: core ports on the north edge
  (Metal4, within 30.08 to 2,477.44 um), link ports on the south edge west
  of the keep-out (Metal4, within 30.08 to 1,985.92 um), and the register
  port, clocks, resets, ``age_tick`` and scan ports on the west edge
  (Metal3, within 859.20 to 1,121.56 um). Take the places from the LEF.
- the keep-out, which is the square of 501.60 um at the south-east corner,
  with routing blockages on Metal1 to Metal5 and TopMetal1 and no grid.
  Bring the monitor's analog supply in there.
- the grid: the TopMetal1 straps keep the base revision's width (3 um),
  pitch (75 um) and offset from the core's west edge, so the VDD straps
  carry 776 and the VSS straps 756 feed points at the TopMetal2 crossings
  (``signoff/spike_router_large_power.toml``). Feed them as the base
  revision's.
- the timing views, parasitics, netlist, GDS and hand-off constraints,
  which are the derivative's own. Balance the top's tree to the latency that
  its Liberty views give.
- the power: 16.32 mW on the workload at the typical corner (signoff-15),
  0.51 mW above the base revision's 15.81 mW, of which the SRAMs' larger
  read and write energy takes 0.52 mW (2.22 against 1.71 mW of macro
  power); in scan shift 31.57 mW typical and 39.42 mW fast.
  The test patterns for its chains are its own.

It keeps the module name, the ports, the port budgets and the drivers and
loads they assume, the scan ports and chain count, and ``scan_en`` and
``test_mode`` as above. Fill must keep 2 um clear of the clock wires, as on
the other levels, since its insertion delay is close to 1.5 ns.

Pins
----

Core ports are on the north edge, core 0 to 3 from west to east, in the order
of ``flow/pin_order.csv``. Link ports are on the south edge, west of the
keep-out. The register port, clocks, resets, ``age_tick`` and the scan ports
are on the west edge at the spine's height. Signal pins are on Metal4 on the
north and south edges and on Metal3 on the west edge, and signals are routed
on Metal1 to Metal5.
The supply pins ``VDD`` and ``VSS`` are the TopMetal1 vertical straps.
TopMetal2 is free for the top level over the whole block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - The top level provides
   * - ``clk_core``
     - 8.5 ns in functional mode (7.5 ns for the fast grade), 40 ns in scan
       shift
   * - ``clk_reg``
     - 40 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_reg_n``
     - active low, asserted for at least four cycles of the domain's clock
       with that clock running. The handshake outputs of the domain change
       only on that clock's rising edges; they are low from the second
       rising edge after the pin falls (the third, where it falls close to an
       edge) until the logic leaves reset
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

Hand-off constraints
--------------------

Use ``spike_router_func_<corner>.sdc`` for functional timing and
``spike_router_shift_<corner>.sdc`` for scan shift, each with the Liberty
files and parasitics of its corner. Each file is complete in itself. It holds
the clocks, uncertainty, derates, case analysis, drivers, loads, port delays
and exceptions as plain SDC, and sources nothing.

The committed constraints count the port budgets from the clock arrival at
a register near the mean arrival, which the sign-off command's own Tcl helper
finds after the clock tree is built. A top-level tool has no such helper, so
``make views`` reads each mode's constraints on the final layout with the
clock tree built and writes every port delay as a number from the clock edge
at the block's clock port. Input delays add that register's clock arrival at
the corner, and output delays subtract it. The late arrival is taken for
input ``-max`` and output ``-min`` and the early one otherwise, so no check
gets easier than in sign-off. The delays at the slow corner, from the base
revision's views of signoff-14, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input ``-min`` / ``-max`` (ns)
     - Output ``-min`` / ``-max`` (ns)
   * - ``core*``
     - ``clk_core``
     - 1.205 / 4.773
     - -1.373 / 2.195
   * - ``link_*``, ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``clk_core``
     - 1.205 / 5.623
     - -1.373 / 3.045
   * - ``reg_*``
     - ``clk_reg``
     - 0.700 / 18.787
     - -0.787 / 17.301
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_reg``
     - 0.700 / 5.037
     - -0.787 / 3.551

The ECO and metal revisions' ``clk_core`` delays differ from these by
4.4 ps at most (views of signoff-15). The clock arrival shrinks at the
faster corners, so take each corner's file with that corner's Liberty files
and never one file for all corners.

At the top level, you must add what the block can't know:

- your clock sources in place of the ``create_clock`` lines on ``clk_core``
  and ``clk_reg``, with the insertion delay of your tree up to the block's
  clock pins as source latency (``set_clock_latency -source``), because the
  delays count from the edge at those pins,
- your own jitter, where it exceeds the 0.25 ns setup and 0.05 ns hold
  uncertainty of the files,
- the real drivers and loads in place of the assumed ones in `Port timing`_,
  and the case values of ``scan_en`` and ``test_mode`` from your test
  controller.

Two differences from the committed constraints remain. Clock paths shared
by the launching register and the reference register get no reconvergence
credit, which makes clocked output paths up to 0.12 ns tighter. The bounds of
``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` and
``rst_reg_n``, which reach the outputs only in test mode, count the numeric
output delay there and are about 1.5 ns looser. In functional mode the
handshake outputs are gated by the reset synchronizers' registers and are
timed as clocked outputs. Input paths time exactly as before. Sign-off still times every path with the committed constraints.

``make views-check`` reads every such file of the three revisions alone in
OpenSTA (``sta``), with the view's netlist, the kit's Liberty files and the
view's SPEF of the corner (``flow/read_views.tcl``). It fails on any warning
or error while reading and on negative slack. In signoff-7 no file gave a
warning or error, and every check was met:

.. list-table::
   :header-rows: 1

   * - Revision and corner
     - ``func`` setup / hold slack (ns)
     - ``shift`` setup / hold slack (ns)
   * - base, slow
     - 0.60 / 0.19
     - 1.74 / 0.19
   * - base, typical
     - 1.99 / 0.14
     - 3.56 / 0.14
   * - base, fast
     - 2.66 / 0.09
     - 3.81 / 0.09
   * - ECO and metal, slow
     - 0.58 / 0.21
     - 1.22 / 0.21
   * - ECO and metal, typical
     - 1.99 / 0.14
     - 3.56 / 0.14
   * - ECO and metal, fast
     - 2.66 / 0.09
     - 3.81 / 0.09

These figures come from the nominal extraction of the views, so they differ
slightly from sign-off, which scales the capacitance at each corner.

Keep-out
--------

The south-east corner of the block is a square keep-out, one fifth of the
block's width on each side, for the chip's process and temperature monitor.
It holds no cell, wire or power grid of the block, and its analog supply
enters there from the top level.

Test
----

Every flop of the block is a scan flop with reset, the spare flops
included, in eight chains stitched by place. You drive the chains from the
chip's test controller through these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Functional mode
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0 for one clock
     - 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain data, one bit a clock
     - unused
     - unused
   * - ``clk_core``, ``clk_reg``
     - 25 MHz (40 ns), in phase
     - 25 MHz
     - 8.5 ns and the register port's clock

``test_mode`` takes the resets past their synchronizers, so that the chains
keep their data while ``rst_core_n`` and ``rst_reg_n`` stay high.
``scan_en`` at 1 selects the scan inputs and holds every clock gate open.
Chains 0 to 6 are on ``clk_core`` and chain 7 on ``clk_reg``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Chains 0 to 6
     - Chain 7
     - Scan flops
   * - base
     - 1,161 (chains 0 and 3) or 1,162
     - 88
     - 8,220
   * - ECO and metal
     - 1,163 (chains 0, 2, 3 and 4) or 1,162
     - 88
     - 8,226

Each revision's chain listing, with every flop's chain, clock and place in
the chain, is ``scan_chains.csv`` in its views. Use the listing of the
revision that you test, because the ECO's six flops lengthen four chains,
and the metal revision's used spare flop captures ``age_check_off`` where
the ECO revision's captures 0.

In shift with random patterns, about half the flops change at each edge
and every clock gate is open. The SRAMs also read and write at random, since
their enables come from flops in the chains. ``make shift-power`` measured
this on each revision's final layout in run shift-1 (two loads with one
capture cycle between them, at 25 MHz):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO and metal
   * - shift power, typical corner
     - 31.2 mW (clock 5.5, sequential 17.5, combinational 3.4, SRAMs 4.7)
     - 30.9 mW
   * - shift power, fast corner, the most
     - 38.4 mW
     - 38.0 mW
   * - static IR drop in shift, worst rail
     - 0.32 mV (0.027%) on ``VSS`` at (375.4, 215.5) um
     - 0.32 mV
   * - one capture cycle at 25 MHz, typical and fast corner
     - 13.0 and 16.2 mW (run capture-1)
     - 7.9 and 9.6 mW
   * - static IR drop in the capture cycle, worst rail
     - 0.29 mV
     - 0.24 mV
   * - static IR drop on the workload, worst rail
     - 1.27 mV (0.105%) on ``VSS`` at (1352.2, 11.3) um
     - 1.27 mV

A capture cycle's power follows the random bits that the chains hold, so
its figures are those of one cycle of one seed, not a bound. Capture at the
functional clock rate, the peak current of a shift edge and the dynamic drop
were not analysed. The block provides no test patterns and
no fault coverage figure: the chip's test program must generate its
patterns from the final netlist of the revision that it tests and the chain
listing above.

Metal density and fill
----------------------

The block is delivered without metal fill, and you fill it with the rest of
the die (the plan gives the reasons under Metal fill). Its density is
therefore not checked at the block, and no density figure below is a pass.
Each revision's views hold ``density.csv`` (``flow/density_table.py``), the
density of each layer over the die and in the kit's 800 um windows, stepped
by 400 um with the last windows flush with the far edges. The base
revision's table of signoff-14 is committed as ``doc/density.csv``. On the
GDS of signoff-7 the kit's density rules gave the same global figures and
windows as this table (run drc-1); that comparison was not repeated on
release 1.7's layouts:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's limits, die and window
     - Base revision
     - ECO and metal revisions
     - 800 um windows below the minimum
   * - Activ
     - 35 to 55%, 25 to 65%
     - 31.1%, windows 23.3 to 34.4%
     - 31.1%
     - 1 of 15
   * - GatPoly
     - 15% or more
     - 23.3%
     - 23.3%
     - none
   * - Metal1
     - 35 to 60%, 25 to 75%
     - 25.6%, windows 18.6 to 32.2%
     - 25.7%
     - 3 of 15
   * - Metal2
     - as Metal1
     - 15.1%, windows 11.1 to 25.7%
     - 15.2%
     - 14 of 15
   * - Metal3
     - as Metal1
     - 18.8%, windows 13.0 to 31.0%
     - 18.8%
     - 13 of 15 (ECO and metal 12)
   * - Metal4
     - as Metal1
     - 18.4%, windows 13.4 to 31.2%
     - 18.5%
     - 13 of 15 (ECO and metal 12)
   * - Metal5
     - as Metal1
     - 9.0%, windows 5.8 to 14.2%
     - 9.0%
     - 15 of 15
   * - TopMetal1
     - 25 to 70%
     - 7.4%
     - 7.4%
     - no window rule
   * - TopMetal2
     - 25 to 70%
     - 0%, the top level's layer
     - 0%
     - no window rule

Your fill must bring every layer and window of the die within these limits,
and must keep these rules of the block:

* Keep fill at least 2 um from the centre line of every clock wire of the
  block, on the wire's own layer and on the layers directly above and below.
  ``spike_router_nofill.gds`` in each revision's views draws these areas in
  the kit's no-fill marking (datatype 23 of Metal1 to Metal5 and TopMetal1),
  which the kit's fill scripts leave empty. Fill beside the clock wires adds
  up to 56 ps of insertion delay and breaks the block's 1.5 ns limit. Kept
  clear, it added 5 ps and 0.017 ns of setup in run fill-1, which the
  hand-off timing views do not include.
* Take the no-fill shapes of the revision that you integrate, because the
  ECO revision's clock wires differ from the base's.
* Fill the keep-out only as the monitor's own rules allow.
* After a metal change, fill again where the change routed new wires.

Power feed
----------

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 vertical straps of the
block, 3 um wide at a pitch of 75 um for each net (``VSS`` at
x = 28.83 um + k * 75 um, ``VDD`` 37.5 um to the east of each). Current
enters them only where the top level's TopMetal2 straps cross them and are
joined to them by TopVia2 arrays. The block assumes this TopMetal2 grid over
it:

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - direction
     - horizontal, across the TopMetal1 straps
   * - width
     - 10 um
   * - pitch of each net
     - 75.6 um
   * - centre lines, block coordinates
     - ``VDD`` at y = 18.9 um + k * 75.6 um, ``VSS`` at y = 56.7 um + k * 75.6 um

The pitch is 20 rows of 3.78 um, the pitch that the flow platform of this kit
uses for its own TopMetal2 grid. The width follows from the kit's TopMetal2
rules. The minimum width and space are 2 um, and the space recommended
beside a line wider than 5 um over a run of 50 um is 5 um, which the 27.8 um
gap between the two nets clears. Two straps of 10 um in every 75.6 um cover
26.5% of the area, so the grid alone meets the minimum TopMetal2 density of
25% and stays far below the maximum of 70%. A strap then carries up to
160 mA at the average current density limit (16 mA per um), against about
12 mA for the whole block. Where a 10 um strap crosses a 3 um TopMetal1
strap, one column of five TopVia2 cuts fits (0.9 um cuts, 1.06 um space,
0.5 um enclosure), about 0.44 ohm per crossing.

The sign-off configuration feeds each net at these crossings. Run
``python3 flow/power_sources.py`` after any change to the grid. It reads the
TopMetal1 straps from ``build/pnr/final.def`` and writes a feed point on the
centre line of each crossing that the whole strap width covers to
``signoff/spike_router_power.toml``, which the configuration includes. With
``--check`` it fails while that file is out of date. The straps east of
x = 1,678 um start at y = 420.2 um, above the keep-out, so the lowest rows of
crossings have no point there.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 straps
     - Feed points
   * - ``VDD``
     - 27
     - 537
   * - ``VSS``
     - 28
     - 530

The static drop is taken at the power of the functional workload at the
typical corner (``typ_1p20V_25C``, 1.2 V), as the ``[power]`` table of the
configuration states. In signoff-14 the base revision took 15.81 mW and gave
0.106% (1.27 mV) on ``VDD`` at ``input10348`` (559.75, 14.84 um) and 0.103%
(1.24 mV) on ``VSS`` at ``input10340`` (527.70, 11.65 um). The ECO and metal
revisions gave 0.106% at 15.88 mW. Release 1.1 gave 0.108% on ``VSS`` at
13.75 mW (signoff-6) and release 1.0 about the same at 24.57 mW
(signoff-4), because the worst points lie in the rails of the input buffers
along the south edge.

The run ir-feed (``signoff run signoff/spike_router.toml --only ir`` on the
layout of signoff-3, 13.83 mW) compared the feed at the crossings with a feed
along the whole straps:

.. list-table::
   :header-rows: 1

   * - Net
     - Fed at the crossings
     - Fed along whole straps (signoff-3)
   * - ``VDD``
     - 0.097% (1.16 mV)
     - 0.097% (1.16 mV)
   * - ``VSS``
     - 0.109% (1.31 mV)
     - 0.107% (1.29 mV)

The limit is 3% per rail (36 mV). Feeding at the crossings adds only 0.02 mV,
because the worst points lie in the Metal1 rails of the input buffers along
the south edge, and a TopMetal1 strap carries little current over the
75.6 um between crossings. The drop in the TopVia2 arrays (about 17 uV at
the average 38 uA a crossing at 24.6 mW) and in the chip's grid down to the crossings
is not in these figures. It is the top level's share, which must keep the
total within the chip's budget.

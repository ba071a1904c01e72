Wellington-RTR plan
===================

Wellington-RTR is the multicast spike router of a four-core neuromorphic chip.
It takes 40-bit spike packets from four neuron cores and four chip links,
looks up each packet's source key in its tables and sends one entry to every
destination that the tables list for that source. The block is built flat as
one level, ``spike_router``, in IHP SG13G2 at 117.6 MHz (8.5 ns) at the slow
corner (1.08 V, 125 C). Its ports, registers and routing rules are specified
in :doc:`interface`. This page is the implementation plan: units, pipeline,
clocking, resets, floorplan, power and budgets.

Source-keyed multicast, the packet format, the default route and the wait and
age drop rules follow "Evaluation of a Large-Scale SpiNNaker System" (section
II for routing and the default route, section III for the wait before a drop
and for a wait of zero, section IV for tagging a packet with the age in which
it is injected).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core clock ``clk_core``
     - 8.5 ns, setup at the slow corner with 5% OCV
   * - register clock ``clk_reg``
     - 40 ns, asynchronous
   * - uncertainty
     - 0.25 ns setup, 0.05 ns hold
   * - hold
     - met at the slow and fast corners
   * - core port budget
     - 3.4 ns outside, input and output
   * - link port budget
     - 4.25 ns outside, input and output
   * - register port budget
     - 18 ns outside, input and output, on ``clk_reg``
   * - throughput
     - 2.0 entries a cycle sustained (``FIGURE entries_per_cycle``)
   * - latency
     - at most 12 cycles, sparse lists included (``FIGURE latency_cycles``)
   * - size
     - about 30,000 placed cells; ``OUT_DEPTH`` 6 to 12 sets it
   * - starting utilization
     - 52%, which fixes the outline at RTL freeze
   * - static IR drop
     - at most 3% per rail
   * - modes
     - ``func``; ``shift`` with both clocks at 40 ns; full scan

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
   * - ``input_fifo``
     - 8
     - four-entry FIFO at its port's edge
   * - ``input_arbiter``
     - 1
     - round robin over the FIFO heads, one packet a cycle; age stamp and
       age drop
   * - ``age_counter``
     - 1
     - synchronizes ``age_tick`` and keeps ``AGE``
   * - ``axon_lookup``
     - 1
     - two axon banks, tag compare, hit or miss
   * - ``population_fetch``
     - 1
     - four population banks; deals populations to the walkers
   * - ``fanout_walker``
     - 2
     - expands one population at a time, one entry a cycle
   * - ``sparse_arbiter``
     - 1
     - two sparse banks, shared by both walkers and the register port
   * - ``crossbar``
     - 1
     - per-queue round robin, credit counters, wait rule, transport
       registers
   * - ``output_queue``
     - 8
     - ``OUT_DEPTH`` entries at its port's edge
   * - ``reg_port``
     - 1
     - ``clk_reg`` front end of the register port
   * - ``reg_file``
     - 1
     - registers, counters and table access on ``clk_core``
   * - ``sram_512x32``, ``sram_512x64``
     - 4, 4
     - wrappers of the SRAM macros (BIST inactive, ``A_DLY`` high, mask high)
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -
     - wrappers of the integrated clock gate (``sg13g2_slgcp_1``), the
       two-flop synchronizer and the reset synchronizer

Pipeline
--------

Latency is counted in ``clk_core`` edges from the input transfer (edge 0) to
the first output transfer, with every output ready. Every SRAM's read data is
captured in flops next to its pins, and the next stage's logic runs from those
flops, because the macro's clock-to-output leaves little of the cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Sparse population
     - Strided or link population
     - Link miss
   * - 1
     - FIFO head
     - FIFO head
     - FIFO head
   * - 2
     - arbitration, age check
     - arbitration, age check
     - arbitration, age check
   * - 3
     - axon address at the bank
     - axon address at the bank
     - axon address at the bank
   * - 4
     - axon data captured
     - axon data captured
     - axon data captured
   * - 5
     - population address
     - population address
     - default-route register
   * - 6
     - population data captured
     - population data captured
     - transport register
   * - 7
     - walker load, sparse address
     - walker issue
     - queue write
   * - 8
     - sparse data captured
     - transport register
     - output transfer
   * - 9
     - walker issue
     - queue write
     -
   * - 10
     - transport register
     - output transfer
     -
   * - 11
     - queue write, ``out_valid``
     -
     -
   * - 12
     - output transfer
     -
     -

The limit of 12 is met by the sparse path with no margin.

Walkers and dealing
-------------------

A population is dealt to the walker with less pending work: the entries left
in its current population plus the counts waiting in its prefetch queue. A
link population counts as one entry. Dealing alternately fails on unequal
counts (DR-3 in :doc:`design_review`).

Each walker has a population prefetch queue. A slot that a walker frees at
edge t is seen by the fetch at t + 1, whose population data is captured at
t + 2 and dealt into the slot at t + 3. A walker that expands count-1 or link
populations takes a new population every cycle, so three slots are needed to
keep it busy, and the queue holds at least three.

Each walker is a chain of three registers: the prefetch queue of three
populations, a cursor that holds the next target (a running sum for strided
populations, the next index for sparse ones) and the entries left, and an
entry register that is offered to the crossbar. The prefetch queue holds
populations only while the cursor is busy, so the first entry of a strided or
link population comes straight from the deal and is offered at edge 7.

The walker's step loop is fixed to one cycle: the next-target add, the
count-zero test and the credit test of the addressed queue, with the crossbar
grant. It runs from the entry register's port number through the crossbar's
credit test and grant back to the reload of the entry register. The loop
keeps slack for one more flop-driven input, which the ECO revision uses.

Dealing keeps the difference of the two walkers' pending work in one
register, exact up to the previous edge. A pair of reads from different
banks goes one to each walker, the larger count to the walker with less work.
A single read goes to the walker with less work, or to the other walker when
that one has less work at the deal and at least two free prefetch slots.
Dealing with a comparison one deal out of date fell to 1.45 entries a cycle on
mixed counts, so the exact form is needed.

Dealing by pending work does not look at target queues. Packets whose
populations differ in total work let one walker run ahead of the other, and
their populations then meet on one queue, where the crossbar serves one walker
a cycle. The throughput condition of :doc:`interface` excludes that case, and
the workload case is laid out to meet it.

Sparse lists are read through the sparse arbiter into a prefetch buffer of
four words per walker, which fetches ahead across population boundaries. A
freed word slot is addressed one cycle later, its data is captured the cycle
after and issued the cycle after that. Four words cover that loop for lists of
every length, odd lengths included (DR-21). The sparse banks are interleaved
on word address bit 0, so a walker that needs at most one word per two entries
and starts every list on an even target index leaves the other bank's cycles
to the other walker. This is the layout rule of :doc:`interface`.

Crossbar, credits and the wait rule
-----------------------------------

The crossbar holds one credit counter per output queue, next to the walkers,
so the walker's full test is local. A credit is taken when an entry is issued.
The entry reaches its queue at an edge of the block through one transport
register, and the queue returns a registered pop pulse, which the crossbar
adds back to the counter and also bypasses into the credit test of the same
cycle.

The credit test sits after the walker's entry register, in the cycle in
which the crossbar grants the queue. The grant takes the credit and loads the
transport register. For an output that is always ready the round trip is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - T
     - grant, credit taken, transport register loaded
   * - T + 1
     - queue write
   * - T + 2
     - output transfer, pop pulse registered
   * - T + 3
     - credit granted again through the bypass

A credit is therefore busy for three cycles, and a queue that takes one entry
a cycle needs at least three credits. Every ``OUT_DEPTH`` from 6 to 12
sustains one entry a cycle with at least three credits to spare. The review's
estimate of five to six cycles (DR-13) counted the credit at the walker's
issue edge. The short loop comes from testing the credit after the entry
register instead.

The wait rule of :doc:`interface` counts a cycle only when an entry finds no
credit and the queue's registered full flag is set. A link that stalls for a
few cycles therefore never causes a drop while its queue has room, however
the credits lag (DR-11, DR-20). Core queues have no wait limit, so a core that
never drains stops the router until it drains (DR-17).

Throughput
----------

Two entries a cycle are sustained when both walkers are busy and address
different queues, and each queue takes one entry a cycle. This needs the
dealing by pending work, the population prefetch, the sparse prefetch and
queues at least as deep as the credit round trip. The input arbiter admits
one packet a cycle, so the packets must bring at least two entries each on
average.

Register port
-------------

``reg_port`` runs on ``clk_reg``. It captures the address, direction and write
data of a request into holding registers without reset and raises a request
level. The level crosses into ``clk_core`` through a two-flop synchronizer.
``reg_file`` performs the access once, loads a read-data holding register
without reset and raises an acknowledge level, which crosses back through a
two-flop synchronizer. ``reg_port`` lowers the request level on the edge at
which it takes the acknowledge and raises ``reg_ack``, so a core reset after
that edge finds no request to perform again. ``reg_ack`` falls once
``reg_req``, the request level and the returned acknowledge are all low.
Address, data and read data are qualified by the synchronized levels and are
never sampled while they change. A register access to a table takes the
table for one cycle and stalls every lookup or population fetch of that
cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 8.5 ns (40 ns in ``shift``)
     - everything except ``reg_port``
   * - ``clk_reg``
     - 40 ns
     - ``reg_port``

The two clocks are asynchronous. Only the request and acknowledge levels
cross, and ``age_tick`` crosses into ``clk_core`` through a two-flop
synchronizer.

Each reset pin goes through a three-stage ``reset_sync`` in its own domain,
which synchronizes assertion as well as release. The second stage blocks
every SRAM enable and the third resets the logic one cycle later, so no
register that drives an SRAM input changes between clock edges (DR-9, DR-19).
Registers that drive SRAM address and write data have no reset. The
handshake outputs (``*_in_ready``, ``*_out_valid`` and ``reg_ack``) are gated
by the second and third stages of their domain's synchronizer. They fall on
the edge at which the second stage falls, one cycle before the logic resets,
and are released on the edge at which the logic leaves reset. So they change
only on their own clock's edges, and no port accepts a transfer while the
logic behind it is in reset. In test mode the synchronizers pass the pins
straight through. Both clocks must run while a reset is asserted.

Test
----

Every flip-flop is a scan flop. Eight chains are stitched by location after
the first global placement: seven on ``clk_core`` and one on ``clk_reg``. No
chain ends on a synchronizer's first stage. ``scan_en`` selects shift and
drives the clock gates' test enable, and ``test_mode`` bypasses the reset
synchronizers. The scan ports stand in the RTL with ``scan_out`` tied low and
are connected by the flow. SRAM BIST ports are tied inactive.

Floorplan
---------

The outline is a rectangle 4:3 wide. Its size is set from the scan-inserted
netlist: the standard-cell area plus the macro area (0.919 mm2) over the core
area less the keep-out must be 52%. With a core width W and height 3W/4, and
a keep-out of side W/5, the free core area is 0.71 W2. The first estimate of
0.50 to 0.60 mm2 of standard cells gave W = 1.96 to 2.03 mm. The netlist at
RTL freeze measured 0.660 mm2 of standard cells with scan flops, which gives
the outline below.

.. list-table::
   :header-rows: 1

   * - Item
     - At RTL freeze
   * - standard cells, scan inserted
     - 659,832 um2
   * - macros
     - 919,289 um2
   * - core
     - 2071.68 x 1546.02 um (core margins 10.08 um and 11.34 um)
   * - die
     - 2091.84 x 1568.70 um, 3.281 mm2
   * - keep-out side
     - 418.56 um (one fifth of the die width, rounded up to whole sites)
   * - starting utilization
     - 52.0%

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height
     - Content
   * - south
     - W/5 (0.39 to 0.41 mm)
     - link FIFOs and queues west of the keep-out, link pins on the south
       edge; sparse banks 0 and 1 side by side at the west end, back to back
       with the lower population row, pins facing south
   * - lower population row
     - 0.19 mm
     - population banks 2 and 3 against the side edges, pins facing north
       (MX), a centre channel of 0.39 to 0.46 mm between them; bank 3 stands
       over the keep-out
   * - spine
     - 0.30 mm
     - arbiter, lookup, population capture registers along both pin rows,
       walkers, crossbar and credits at the centre, register file and
       register-port front end at the west end
   * - upper population row
     - 0.19 mm
     - population banks 0 and 1, pins facing south (R0), the same channel
   * - north
     - the rest (0.40 to 0.42 mm)
     - core FIFOs and queues, core pins on the north edge, core 0 to 3 from
       west to east; axon banks 0 and 1 side by side at the west end, back to
       back with the upper population row, pins facing north

The keep-out is a square at the south-east corner, of side one fifth of the
die width, for the chip's process and temperature monitor. It has a placement
blockage, a routing blockage on every layer that the block uses, and no power
grid, because the monitor's analog supply enters there.

All north-south traffic passes the centre channel on Metal2 and Metal4. The
channel has a placement density limit to keep room for buffers. The
walkers' issue logic sits beside the population banks with room for the ECO.

Pins: core ports on the north edge in the order of :doc:`integration`; link
ports on the south edge west of the keep-out; register port, clocks, resets,
``age_tick`` and scan ports on the west edge at the spine's height. Signals use
Metal1 to Metal5. TopMetal2 belongs to the chip's top level.

Power grid
----------

The grid has Metal1 follow-pin rails and TopMetal1 vertical straps 3 um wide
at a pitch of 75 um, joined by via stacks. The TopMetal1 straps are the
block's supply pins. Over each SRAM, Metal5 straps 2 um wide at a pitch of
24 um cross the macro's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to
``VDD``, ``VSS!`` to ``VSS``) and join the TopMetal1 straps. Metal5 stays
free for signals over the logic. Static IR drop must be at most 3% per rail
(36 mV at 1.2 V).

The pitch follows from a short estimate. The block draws about 50 mW at
1.08 V, half of it in the SRAMs. A dense patch of flops and clock gates takes
about 0.2 uA per um of Metal1 rail, so a rail (0.44 um wide, 0.31 ohm/um)
between straps 75 um apart drops i r p2 / 8, about 0.04 mV, and four times
that beside a macro where it is fed from one end. The via stack adds about
0.1 mV. The placement stage's own analysis at a flat 20% activity read 0.95%
with straps 100 um apart and 0.6% at 75 um, which leaves room for the top
level's share of the limit.

Scan shift is the heaviest load measured so far. With every gate open and
random patterns the block takes 31.2 mW at the typical corner and 38.4 mW
at the fast one, within the 50 mW of the estimate, and drops 0.32 mV at most
(run shift-1), against 1.27 mV on the workload at 15.3 mW. The workload's
worst point lies under the link ports' input buffers at the south edge,
which are quiet in shift.

Metal fill
----------

The block is delivered without fill, and the chip's top level fills it
together with the rest of the die. The kit's density rules are rules of the
die: a global density of each layer and a coverage in every 800 um window.
The block can't meet them alone. TopMetal2 belongs to the top level, and the
TopMetal1 straps cover 7.4% against the minimum of 25%. The keep-out must
stay empty of the block's shapes for the monitor, whose layout and fill the
top level owns. Fill made at the top is also made after any metal change, so
the metal revision needs no fill of its own to redo.

Sign-off would not time a fill of the block either, since its extraction
leaves fill shapes out. So the timing with fill was estimated (run fill-1)
with the fill of the flow platform's rules extracted as a grounded net, the
upper bound:

.. list-table::
   :header-rows: 1

   * - Fill
     - ``clk_core`` insertion
     - Skew
     - Setup WNS change
   * - none (hand-off timing)
     - 1.473 ns
     - 0.151 ns
     - 0
   * - everywhere
     - 1.529 ns
     - 0.188 ns
     - -0.038 ns
   * - 2 um clear of every clock wire, on its layer and the next ones
     - 1.478 ns
     - 0.155 ns
     - -0.017 ns

Fill beside the clock wires breaks the insertion limit of 1.5 ns, because
the clock nets carry little margin (23 ps). The top level's fill must
therefore stay 2 um clear of the block's clock wires on their own layer and
on the layers directly above and below. With that distance the hand-off
timing holds with fill to within 5 ps of insertion and 0.02 ns of setup.

Clock distribution
------------------

The ``clk_core`` tree is built by script from the registers' places, and
its structure follows from where the clock power goes on the workload.

Most registers sit behind clock gates (7,466 of 8,062 behind 175 gates of 27
to 92 registers), and on the workload the gates pass few clock edges: the
median gate passes 0.4% of them, 145 of the 175 pass under 1%, and only the
crossbar's head gate passes all. Whatever lies behind a gate therefore costs
almost no power, while every cell above the gates, each gate's clock pin and
each ungated leaf switches at every edge. The tree is built to keep that
always-switching part small:

1. A gate is copied only where its registers spread beyond what one copy can
   serve: a copy clocks at most 64 registers within 250 um and within one
   band, through one buffer beside it and leaves of at most eight registers
   below that buffer. So every gated register sits three levels below the
   net that feeds its gate copy, in about 290 gate cells instead of one copy
   for every eight registers.
2. The ungated registers sit on leaves of at most eight registers within
   150 um, and the leaves under buffers of at most eight leaves within
   300 um, so that they tap the tree at the same level as the gate copies.
3. Above these sinks the tree is built top down in three bands, south,
   spine and north, split at the macro rows, because the north and south
   bands reach the spine only through the centre channel. Each buffer drives
   at most eight equal groups and stands at the corner of its sinks' area
   nearest its driver. Where the groups under all three bands number eight or
   fewer, the root drives them directly, which saves a level. The root stands
   at the west edge of the centre channel in the spine, driven by a large
   buffer at the west pin, so that every branch runs away from the pin.
4. Early branches are delayed by small buffers (about 0.25 ns each), placed
   as high in the tree as they allow, in rounds timed on placement estimates
   that are corrected once by a global route. Delays high in the tree are
   few, and a small buffer switches a quarter of the charge of the large
   buffers that the first built tree used. The rest is trimmed below the
   gates and leaves' drivers: a buffer over leaves that is early by half a
   step or more gets one small delay buffer, and the leaves and the buffers
   over them are then sized one step (about 0.05 ns) at a time towards the
   latest branch. Behind a gate these cost no power while it is closed. Leaf
   buffers stay at ``sg13g2_buf_4`` or larger, to hold the registers' clock
   slew under 150 ps at the typical corner.
5. Each SRAM clock pin hangs from a tree net through a buffer of its own
   placed at that net, so that the wire to the macro loads neither the net
   nor its other loads.

6. After routing, the tree is balanced again on the routed layout, extracted
   as the sign-off extracts it (the kit's rules and via resistances, with
   12% more capacitance at the slow corner). The latest leaf takes a larger
   buffer, or its parent does. Past an aim of 1.49 ns, 0.01 ns under the
   plan's insertion, where no size helps, a delay buffer of the tree stage
   above it is taken out, since a group that the placement estimate put
   early can come last once routed; with the skew inside its target only
   this late end moves. The earliest takes a smaller one, or its
   parent does, or a small buffer ahead of it, which lone leaves such as a
   spare flop's need. Each step is kept only while the skew does not grow,
   with room for the new cell found within 20 um. A leaf may go down to
   ``sg13g2_buf_2`` here only while its slew stays within 0.15 ns at the slow
   corner. Only the clock nets of the changed buffers, and those of any short
   they cause, are routed again, and the step runs three rounds, each on a
   fresh extraction. The flow's own extraction read the skew 0.04 ns under
   the sign-off's figure on the same layout (run clock-5), which is why the
   tree is judged in the sign-off's.

The SRAM clock pins are taken from a higher net of the tree, ahead of the
registers around them. This adds the offset to the read path and to the hold
margin of every SRAM input, at the cost of the same setup on the SRAM input
paths (DR-7). Note that these paths have far less than the 5 ns of spare time
that the first estimate gave: to meet the latency of 12 cycles, each bank's
address and enable are decoded in the cycle before the macro samples them,
and the sparse address had only 0.7 ns of slack in the first synthesis. The
offset is therefore chosen after the tree is built from the measured setup
and hold slack of those pins, up to 0.5 ns. Skew among registers is planned
at 0.20 ns at most and insertion delay at 1.5 ns at most. Clock gates sit on
every FIFO and queue entry and on every enabled register group.

Power on the workload at the typical corner is planned at 16.0 mW at most.
Outside its clock tree the block takes 9.06 mW (signoff-4), and the tree may
take 7 mW, 1.5 times the 4.75 mW of the stock builder's tree, whose
insertion delay missed the plan; 9.06 plus 7 gives 16.0 mW, rounded down.
The tree of release 1.0, which copied every gate for each eight registers
and balanced with large delay buffers, took 15.5 mW of 24.6 mW.

The insertion limit serves the core ports. The top level balances the cores'
trees against this block's, so on each path across a core port about twice
the block's insertion delay L is clock path that the launching and capturing
registers do not share. At 5% derate each way such a path loses 0.1 L. The
two port budgets of 3.4 ns leave 1.7 ns of the 8.5 ns period for the top
level's wire and buffers (about 1.3 ns), its clock uncertainty (0.25 ns) and
this loss, so 0.1 L may take 0.15 ns, and L is at most 1.5 ns. A longer
insertion also means more delay cells in the cores' branches of the top
level's tree, which the top level must then balance at every corner.

Budgets at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - register to register
     - 8.5 ns less 0.25 ns uncertainty and 5% derate: about 7.8 ns
   * - SRAM read
     - clock-to-output 6.38 to 6.50 ns, up to 6.82 ns with derate; about
       1.2 ns left for setup, wire and skew, 1.7 ns with the early SRAM clock
   * - SRAM inputs
     - hold up to 1.05 ns at the slow corner and 0.41 ns at the fast corner
   * - core ports
     - 3.4 ns outside, about 4.8 ns inside
   * - link ports
     - 4.25 ns outside, about 4.0 ns inside
   * - register port
     - 18 ns outside, about 21.7 ns inside, on ``clk_reg``
   * - scan shift
     - 40 ns; hold is the concern

Size
----

The size is counted on the placed database after placement repair, without
fill, decap or tap cells. ``OUT_DEPTH`` is the parameter that moves it most.
It is set within 6 to 12 to come nearest 30,000 placed cells. One step of
``OUT_DEPTH`` moves the count by about 3%, so the size check holds the placed
count within 5% of 30,000 (28,500 to 31,500), where the nearest depth always
lies. The sign-off limit of 60,000 cells is a ceiling for the synthesized
netlist (DR-6).

ECO revision
------------

The ECO revision ``spike_router_eco`` adds the 4-bit ``CORE_DISABLE``
register at the reserved address 0x4004, with the rule given in the interface
specification (Core disable). It is built from the base revision's routed
database and is delivered beside it.

Logic
~~~~~

The mask is four flops in the register file, on ``clk_core``, cleared by the
core reset. Each walker gets one flop beside its entry register, the disable
flag, which says whether the entry it holds next cycle is aimed at a disabled
core. The flag is loaded every cycle, from the entry's port when the walker
loads an entry and from the held entry's port otherwise, and the mask bit of
that port is read from the mask register (link ports give 0). Setting the mask
therefore frees a walker that is already waiting on a stuck core two cycles
after the write (DR-12, DR-18), and clearing it lets the next entry wait for
room again.

In the crossbar a valid walker source whose flag is set takes part in no
grant and no round-robin rivalry, and is done at once as a drop. The valid
term matters, because an idle walker keeps the port of its last entry and
with it the flag. Its drop joins that
source's wait drop, so the existing ``WAIT_DROPS`` event sum counts it and
the counter and its saturation are unchanged. A walker therefore drops one
entry a cycle, and both walkers can drop together.

The flag adds one flop-driven input to the drop term, and so to the walker's
step loop (drop, entry free, entry load). The flag's own input is a second
loop endpoint (entry load, port select, mask bit), so the mask bit of each
possible source is selected ahead of the load multiplexer. The base
revision's worst slack at the slow corner was 1.0 ns (run signoff-3), and the
ECO's timing report names both endpoints.

Implementation
~~~~~~~~~~~~~~

The base revision's RTL and scripts stay as frozen, so that ``make`` still
rebuilds its database. The RTL, reference model and testbench changes are
patches in ``eco/``, which ``make`` applies to a copy under ``build/eco/``.
The layout change is a scripted stage on the base revision's routed database:

1. The patched RTL is synthesized with the base revision's script.
2. A netlist patch is computed by matching the new netlist's signals to the
   routed database's by random simulation of both from the same register
   values. Signals whose function changes are driven again from new gates,
   the logic behind them is kept, and gates left without loads are removed.
3. The patch is applied to the routed database. Each new flop is the scan
   twin of its register, joins the nearest ungated leaf net of the
   ``clk_core`` tree that has fewer than eight loads, and is spliced into the
   nearest of the shortest scan chains of its own clock, which keeps those
   chains within one flop of each other. A gated leaf would stop the flag while its walker
   waits, which is the case the mask exists for. A new flop behind a clock
   gate instead joins the nearest leaf of that gate and is placed among the
   gate's registers, so that its clock wire stays short. Other new cells are
   placed beside the cells they connect to with every other cell locked. Loads of a new
   gate that lie more than 150 um away get a buffer beside it, and only the
   changed nets are repaired, aiming at 0.3 ns of setup slack, with the
   buffers counted in the budget.
4. The changed nets are routed again incrementally, then fill, GDS and views
   follow as in the base flow.

Frozen are the macros, the pins and their order, the outline, the power grid
and the clock tree. At most 300 cells may be added or moved. The placement
density beside the walkers and the crossbar was kept low enough in the base
revision to take them. The ECO revision has its own sign-off configuration
with the same limits, a ``[frozen]`` table from the base revision's routed
database and a goal on the cells added and moved. It is proved equivalent to
the patched RTL.

Spare cells
-----------

Spare gates and flops stand in clusters over the standard-cell area, so that
a late fix can be made in metal alone, with the base layers of the ECO
revision kept.

Each cluster holds one cell of each kind below. The kinds follow the
functions that the routed netlist of release 1.1 (ECO revision, signoff-6)
uses most, with drives chosen for a rewired net of a few hundred microns.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In the routed netlist
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 8,156 flops, every register of the block
   * - buffer
     - ``sg13g2_buf_2``
     - 8,046 buffers, most from repair
   * - inverter
     - ``sg13g2_inv_2``
     - 3,973
   * - AND-OR
     - ``sg13g2_a21o_1``
     - 5,373 AND-OR gates, most inverting (``a22oi``, ``a221oi``, ``a21oi``)
   * - NAND2, NOR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1,266 and 757, with the forms that invert an input
   * - XOR2
     - ``sg13g2_xor2_1``
     - 436 XOR and XNOR gates in counters and compares
   * - delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 307 delay cells from hold repair
   * - MUX2
     - ``sg13g2_mux2_1``
     - 3, since synthesis maps multiplexers into AND-OR gates, but a new
       register with a write enable needs one

Every placed logic cell must lie within 150 um of a spare of every kind, so
that no rewired net is much longer than that. Fill, decap, tap and antenna
cells have no logic and are left out. A cluster is 24 um wide on two
rows, so a cluster centre serves the cells within 132 um, which leaves 6 um
for legalization. The clusters follow a hexagonal covering of the cells that
global placement left and of the pins, beside which the port buffers are
placed later. The covering is mended where a macro or the keep-out takes a
site and pruned of clusters that serve no cell of their own. In the centre
column the 40 um bins whose pin count is in the top quarter of the column's
bins are avoided where the reach allows, because the column carries the
block's worst routing congestion. The count follows the placement: 70
clusters of nine, 630 cells, on the base layouts up to release 1.6, and 68,
612 cells or 1.84% of the placed logic cells, counted apart from them, on
release 1.7's (signoff-14).

The logic inputs are tied low through two ``sg13g2_tielo`` cells per cluster,
at most eight loads each, and the outputs are left open. The flop's clock pin
is on ``clk_core`` before the tree is built, so the tree puts it on an
ungated leaf, and scan stitching takes it into the chains by place like any
other register, with its data input tied low and its reset tied high through
a ``sg13g2_tiehi``. A metal change then needs no new clock or scan wiring,
and production test shifts through every spare flop. The spare cells are
named ``spare_<cluster>_<kind>_<n>`` and their tie cells
``spare_<cluster>_tielo_<n>`` and ``spare_<cluster>_tiehi_<n>``.

The clusters are placed by a stage right after global placement, before scan
stitching and the clock tree. They are fixed in place, and the spare gates are
kept from repair. ``make check_spares`` measures count, mix, tie-off and
reach on a final layout.

The spares cost 12,447 um2 with their ties, 1.6% of the cell area, and about
0.17 uW of leakage at the typical corner (the Liberty figures of the nine
cells and three ties, 70 times), 1.4% of the block's. Their clock costs more:
each spare flop is clocked at every edge, and those far from other ungated
registers need leaves of their own. The tree's power at the tree stage rose
from 5.21 to 6.10 mW with the same script (runs clock-4 and spares-2), about
0.9 mW, which the power goal of 16.0 mW still holds (15.32 mW in signoff-7).

Metal revision
--------------

The metal revision ``spike_router_metal`` adds ``CONTROL.age_check_off``
(interface specification, Admission) to the ECO revision by rewiring spare
cells of the ECO revision's routed layout. No cell is added, moved, removed or
resized, so the base layers stay as they are.

The RTL change is a patch in ``eco/`` on the ECO revision's patched sources.
The netlist change is found by simulating the ECO revision's routed netlist
and the synthesized metal RTL from the same register values, with the spare
flop standing for the new register, and is accepted only when every register
input, clock gate enable, macro input and output agrees on all vectors:

1. The spare flop of the cluster nearest the register file's read data holds
   the bit. Its reset pin leaves the tie for a net of the core reset tree
   that has fewer than eight loads, and its data input takes that cluster's
   MUX2, which selects ``access_data[1]`` on a ``CONTROL`` write and the
   flop's own output otherwise, with the write enable of ``CONTROL.enable``
   as the select. No clock gate is needed.
2. The read-back ORs the bit into ``read_data[1]`` through the cluster's
   AND-OR gate, selected by the ``CONTROL`` decode that the inverter and the
   NOR2 form from two existing decode nets.
3. The age drop is turned off at the one net that gates it, in the cluster
   nearest that net's driver. Where the net says that a packet is recent
   enough, the cluster's AND-OR gate ORs the bit into it; where it says that
   a packet is too old, the cluster's MUX2 passes it while the bit is clear,
   its other data input left on the tie-low net. The bit reaches that
   cluster through its buffer.

The touched nets are routed again, and each new net is routed in full.
Timing and hold are then judged as for the other revisions, and may be mended
only with spare cells and wiring, the delay cells included. The GDS layers
that differ from the ECO revision's are listed by a per-layer XOR of the two
GDS files.

Speed grade
-----------

The fast grade ``spike_router_fast`` runs ``clk_core`` at 7.5 ns (133.3 MHz)
with the metal revision's function. Its RTL is the base RTL with both ECO
patches applied, so ``CORE_DISABLE`` and ``CONTROL.age_check_off`` are plain
logic, and its layout is new on every layer. The top level takes it into the
base revision's place with only the clock and the timing and power views
changed, so it keeps the outline, the keep-out, the pins' places, layers and
order, the supply pins, the TopMetal1 straps and the feed points of the IR
analysis. ``clk_reg`` and scan shift stay at 40 ns. ``OUT_DEPTH`` stays 9,
and the eight SRAMs, every unit, the latency of at most 12 cycles and the
throughput of 2.0 entries a cycle stay as in the base revision.

The port budgets stay in absolute ns (core 3.4, link 4.25, register 18), so
each port path has 1 ns less inside the block than at 8.5 ns. The scan ports
keep the base revision's 4.25 ns. Every bound of one core period in the
constraints (resets, ``age_tick`` and the register-port crossing) becomes
7.5 ns. The constraints are generated from the base revision's by
``flow/fast_constraints.py``, so that both grades share one source.

The SRAM read sets the floor of the period. From the kit's Liberty at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Term
     - 512x64
     - 512x32
   * - clock to output, 0.1 ns clock slew, 5 fF
     - 6.468 ns
     - 6.433 ns
   * - with the 5% late derate
     - 6.791 ns
     - 6.754 ns
   * - at 0.19 ns clock slew and 10 fF, derated
     - 6.820 ns
     - 6.786 ns
   * - setup of the capture flop (``sg13g2_sdfrbpq``, fast data slew)
     - 0.32 to 0.34 ns
     - 0.32 to 0.34 ns
   * - setup uncertainty
     - 0.25 ns
     - 0.25 ns
   * - floor, balanced clocks, before wire and clock OCV
     - 7.41 ns
     - 7.38 ns

The wire from the output pin to the capture flop and the 5% derate on the
clock paths that the macro and the flop do not share add about 0.1 ns, so a
read with the macro clocked with its flops needs about 7.5 ns. Every read
therefore goes straight into a flop at the macro's pins, and the SRAM clock
is taken early, as in the base revision. The offset that the read gains is
lost by the address, enable and write data paths into the same macro, which
in the base revision end 0.67 ns (sparse bank address) and 0.535 ns (axon
bank enable) inside 8.5 ns, so they must gain what the read takes. The flow
chooses each macro's offset from its measured input and read slack, up to
0.5 ns, and where both sides are short the input logic must be made
shorter within the same cycle. Because that slack is measured before
timing repair, the fast grade clocks every SRAM at least 0.1 ns ahead of
its registers, and repair then takes the input side (run fast-2).

The base revision's figures at 8.5 ns come from signoff-8, where its worst
setup path ends at a sparse bank's address (+0.670 ns) and the metal
revision's at an axon bank's enable (+0.535 ns). The fast grade's own
figures follow. Before the tree, with ideal clocks, 163 endpoints fail,
mostly on the walkers' step loop, which repair after the tree meets
(runs fast-place-1 and fast-2). The SRAM slack is taken from the final
layout of fast-2 on the sign-off's parasitics, in the flow's timing.

.. list-table::
   :header-rows: 1

   * - Path class
     - Placed, ideal clocks
     - Final layout
   * - walkers' step loop
     - 145 endpoints, -0.486 ns
     - none failing
   * - SRAM address, enable and write data
     - 12 endpoints, -0.297 ns
     - none failing
   * - SRAM read into its capture flop
     - 6 endpoints, -0.046 ns
     - none failing
   * - ports, crossbar and credits, the ECO and metal functions
     - none failing
     - none failing

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Clock offset, slow corner
     - Input slack
     - Read slack
   * - axon banks
     - 0.46 ns
     - +4.23 ns or more
     - +0.52 ns or more
   * - population banks
     - 0.37 to 0.55 ns
     - +0.55 ns or more
     - +0.40 ns or more
   * - sparse banks
     - 0.09 to 0.20 ns
     - +0.45 ns or more
     - +0.21 ns or more

The power goal keeps the base revision's energy per cycle: 16.0 mW at
8.5 ns is 18.13 mW at 7.5 ns, so the goal on the workload at the typical
corner is 18.1 mW. The IR drop limit stays at 3% per rail, on the workload
and in scan shift. Global placement holds each input FIFO's registers and
clock gates in a box 120 um deep at its input pins, as the floorplan places
them, so that the input data, which the workload moves on every cycle in
which no packet is offered, drives short wires and the head register the
long ones (``runs/fast_power.rst``).

Compact derivative
------------------

The compact derivative ``spike_router_compact`` gives area back to the chip.
Its RTL is the fast grade's, the metal revision's sources with both patches
applied, and its clocks, constraints, port budgets and targets are the base
revision's (``clk_core`` 8.5 ns, ``clk_reg`` and scan shift 40 ns, files in
``constraints/``). ``OUT_DEPTH`` stays 9, and the eight SRAMs, every unit,
the latency of at most 12 cycles and the throughput of 2.0 entries a cycle
stay as they are. The layout is new on every layer. The derivative is not
pin-compatible with the base revision, so the top level takes new views of
it. The power goal on the workload at the typical corner is 16.0 mW, as for
the base revision. Its clock tree is built as the base revision's, and its
routed balance, like the large-table derivative's, may delay a whole early
group from above its leaves and stops at 0.18 ns of skew
(``flow/settings_compact_route.tcl``).

Outline
~~~~~~~

Starting utilization is measured as for the base revision: the
standard-cell area of the scan-inserted netlist plus the macro area, over
the core area less the part of the keep-out inside the core. It must be 65%
or more, and the die area at most 2,645,000 um2 (the locked limit).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, scan inserted (synthesis of commit 7137bad)
     - 661,944 um2
   * - macros
     - 919,289 um2
   * - free core area needed at 65%
     - 2,432,666 um2
   * - core from the bisection on the die width
     - 1,854.72 x 1,383.48 um, 64.99% once snapped to sites and rows
   * - the same core with the keep-out at one fifth of the die width
     - 64.9995%
   * - core frozen, five sites narrower and one row lower
     - 1,851.36 x 1,379.70 um (core margins 10.08 um and 11.34 um)
   * - die
     - 1,871.52 x 1,402.38 um, 2,624,582 um2, 4:3 within 0.09%
   * - keep-out side
     - 374.40 um, one fifth of the die width rounded up to whole sites
   * - starting utilization
     - 65.28%

The core is frozen at this size in ``flow/settings_compact.tcl``. The
floorplan stage still reports the core that the netlist asks for, and the
floorplan check fails below 65%. The core that the bisection gives holds
65% only by a few hundred um2 of cells, which any new synthesis of the input
logic can take away (DR-73, DR-74), so the frozen core keeps about 6,800 um2
of cells in hand.

Route demand
~~~~~~~~~~~~

Each net between two units of the synthesized netlist must cross every cut
line between their places. ``flow/cut_demand.py`` gives every flop and
macro its unit by name, passes the unit on to the unnamed logic around it,
and counts the nets between each pair of units (``make compact-demand``).
Of 3,171 nets that join two or more units, the largest groups are:

.. list-table::
   :header-rows: 1

   * - Units
     - Nets
   * - crossbar and walker 0
     - 160
   * - population fetch and each walker
     - 145 and 140
   * - population fetch and the register file
     - 138
   * - each population bank and the population fetch, its own address and data
     - 70 to 77
   * - the SRAMs' shared write data (register file to all banks)
     - 35 to 67 between any two banks
   * - each input FIFO and the arbiter
     - 46
   * - the crossbar and each output queue
     - 46 to 47
   * - each port's pins and its FIFO or queue
     - 41 to 42
   * - each axon bank and the lookup
     - 78

Each floorplan below was given a place for every unit, and the nets that
cross each cut line were set against the tracks that the line's free span
holds on the layers that cross it, after the global router's adjustments
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). About 30% of those
tracks must stay spare for the nets inside each region.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Cut line
     - Nets
     - Free span
     - Tracks
     - Use
   * - base revision's bands, scaled
     - upper population row (axon banks north)
     - 460
     - 278 um channel
     - 695
     - 66%
   * -
     - lower population row
     - 477
     - 278 um channel
     - 695
     - 69%
   * - rows, axon banks in the spine (place-1)
     - upper population row
     - 350
     - 278 um channel
     - 695
     - 50%
   * -
     - lower population row
     - 477
     - 278 um channel
     - 695
     - 69%
   * - upright banks (place-5 and on)
     - north band to the middle zone
     - 350
     - 888 um (strips and spine)
     - 2,220
     - 16%
   * -
     - south band into the spine
     - 477
     - 573 um
     - 1,432
     - 33%
   * -
     - over the west pair, Metal5 clear of the via stacks
     - 462
     - 402 of 784 um
     - 814
     - 57%
   * -
     - over the east pair, Metal5 clear of the via stacks
     - 371
     - 402 of 784 um
     - 814
     - 46%

A population bank is 784.48 um wide, so two of them in a row leave a
channel of 282 um in the frozen core, 1,851 um wide, whatever their order. The scaled
bands also leave the spine 246 um tall for about 385,000 um2 of placed
logic, 84% of its area, because the keep-out holds the lower row 378 um up.
Moving the axon banks into the spine fixed the area and the upper channel
(place-1), but that placement still overflowed by 1,952 tracks, most of it
east to west beside the axon banks, where the lookup and banks 1 and 3
share two strips of 111 and 141 um. The rows were therefore given up.

Floorplan
~~~~~~~~~

The population banks stand upright (turned a quarter), back to back in two
pairs, and the spine between the pairs runs north to south through the
middle zone. The spine meets the north band's core units and the south
band's link units along its whole width, with no macro row in between, and
its east-west traffic crosses the upright banks on Metal5, which the SRAMs
leave free.

.. list-table::
   :header-rows: 1

   * - Region, west to east
     - Place (um)
     - Content
   * - west strip
     - x 10.08 to 120.00
     - register port and file, bank 2's capture flops, the west pins
   * - west pair
     - x 120.00 to 507.66
     - bank 2 (R270, DEF ``E``, facing west) and bank 0 (R90, DEF ``W``,
       facing east into the spine), 4.8 um apart back to back
   * - spine
     - x 507.66 to 1,152.48 (645 um)
     - arbiter, population fetch and capture of banks 0 and 1, walkers,
       crossbar and credits, sparse arbiter
   * - east pair
     - x 1,152.48 to 1,540.14
     - bank 1 (R270, facing west into the spine) and bank 3 (R90, facing
       east)
   * - east strip
     - x 1,540.14 to 1,670.10
     - bank 3's capture flops, the axon lookup's capture and tag compare
   * - axon banks
     - x 1,670.10 to 1,861.44, y 378.00 to 1,218.00
     - both R270, facing west, bank 0 below bank 1

A bank in R0 faces south, so R90 turns its pins east and R270 west. The
middle zone runs from y 378.00, the first row above the keep-out, to
1,162.48, the banks' upright height. The north band above it is 229 um tall
and holds the core FIFOs and queues under the core pins. The south band
below it holds the link FIFOs and queues west of the keep-out, and the two
sparse banks (R0, facing south) at y 182.88, back to back with the pairs:
bank 0 under the west strip and west pair (x 10.08), bank 1 under the east
pair against the keep-out (x 1,080.48). The pairs block Metal1 to Metal4
above them anyway, so the spine's south edge stays open to the link units. A
first upright floorplan (place-2) put both sparse banks side by side at the
west end, as the base revision does, and its global route overflowed by 263
tracks in the 307 um that were left between them and the east pair.

Each macro's place follows from its traffic:

- Banks 0 and 1 face the spine, where the walkers take their entries.
  Banks 2 and 3 face outwards into the strips, and their captured words cross
  the pair on Metal5 to the spine in the next cycle.
- The axon banks stand at the east edge, which has no pins, and over the
  keep-out's columns, where only upright macros and the east pair fit. Their
  lookup sits in the east strip beside bank 3's capture flops.
- The sparse banks take the south band's spare area, which the keep-out's
  height leaves larger than the link units need, and stand where the pairs
  already block the routing layers.
- Every macro's pin row faces at least 110 um of logic, and no macro
  stands in front of another's pins.

Gaps of a few microns (inside each pair, beside the axon banks, beside the
sparse banks at the west edge) are closed on Metal1 to Metal4, as in the
base revision, and rows are cut 4 um around every macro.

Keep-out and pins
~~~~~~~~~~~~~~~~~

The keep-out is the square of 374.40 um at the south-east corner, with a
placement blockage, routing blockages on Metal1 to Metal5 and TopMetal1, and
no grid. Sparse bank 1 abuts it on the west, because a gap there leaves a
Metal1 rail that the grid can't reach, and the axon banks and the east pair
stand on the first row above it.

The pins keep the base revision's edges and order (``flow/pin_order.csv``)
and are spread over the new edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Range (um)
     - Slot per pin
   * - north (core ports)
     - 336
     - Metal4
     - 30.08 to 1,841.44
     - 5.14 um, 10 tracks
   * - south, west of the keep-out (link ports)
     - 336
     - Metal4
     - 30.08 to 1,477.12
     - 4.06 um, 8 tracks
   * - west (register port, clocks, resets, ``age_tick``, scan)
     - 106
     - Metal3
     - 398.00 to 1,142.48, the middle zone
     - 6.68 um, 15 tracks

Groups on one edge are 12 um apart. The south edge is the tightest, with
two pins in every 8.1 um, against 4.6 um a pin in the base revision.

Power grid
~~~~~~~~~~

The grid keeps the base revision's construction: Metal1 follow-pin rails,
TopMetal1 straps 3 um wide at a 75 um pitch as the supply pins, and the
SRAMs' Metal4 supply pins joined to TopMetal1. Over the sparse banks,
which lie flat, Metal5 straps 2 um wide at a 24 um pitch cross those pins as
before. On an upright bank the Metal4 supply pins run east to west under the
TopMetal1 straps, which take them through via stacks with no Metal5 strap
(276 stacks a bank). Each stack lands a pad on Metal5, and a Metal5 track
that meets one can't cross the pair. The pads of both banks of a pair line
up in 136 bands that take 382 of the pair's 784 um, which leaves 957
tracks, 813 after the router's adjustment. The 462 nets over the west pair
then use 57% of them and the 371 over the east pair 46% (DR-75). The global
route of place-5 overflowed on no tile over a pair.

The pitch holds for the denser rows. The cells cover 44% of the free core
area against 31% in the base revision, so a rail carries about 1.4 times
the current per um and drops about 0.06 mV between straps 75 um apart
instead of 0.04 mV. The placement stage's analysis at a flat 20% activity
read 0.57% on ``VDD`` and 0.58% on ``VSS`` (compact-1), against 0.6% for
the base revision. The feed points are the crossings of
the TopMetal1 straps with the top level's TopMetal2 straps (horizontal,
75.6 um pitch, 10 um wide, as for the base revision), found anew on the
derivative's layout by ``flow/power_sources.py`` and kept in
``signoff/spike_router_compact_power.toml``.

SRAM clock, tree and hold
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as for the base revision, with its root at the middle
of the spine fed from the ``clk_core`` pin on the west edge, and the same
targets: skew at most 0.20 ns among registers and insertion delay at most
1.5 ns, both by the project's clock report. Each SRAM's clock is taken
ahead of its registers by what its input setup can spare before repair, up
to 0.5 ns, with no least offset, as in the base revision. An early SRAM
clock adds its offset to the hold margin of the macro's inputs, whose hold
requirement is up to 1.05 ns at the slow corner and 0.41 ns at the fast
one. A macro that gets no offset needs hold repair on its inputs instead,
on paths whose setup may be short too (DR-77). Timed with the kit's
standard-cell Liberty, place-3 gave the sparse banks 0.22 and 0.02 ns of
input slack before repair and no offset. Timed with the sign-off's, as the
derivative's flow now is (Standard-cell Liberty below), place-5 gave them
0.35 and 0.24 ns of offset.

Standard-cell Liberty
~~~~~~~~~~~~~~~~~~~~~

The released levels are laid out with the kit's standard-cell Liberty
(revision 0.1.4) and signed off with the flow platform's (0.1.3). On the
derivative's placed design (place-4, placed with the kit's), one run of
``flow/liberty_compare.tcl`` (``make compact-liberty-compare``) loaded both
at the slow corner, one as each of two corners with the same SRAM views, and
timed the worst 200 endpoints of every path group under each. On the 840
endpoints the platform's Liberty gave 0.000 to 0.259 ns more setup slack,
0.083 ns on average, and never less. The worst endpoint, sparse bank 1's
address, read +0.040 ns under the kit's and +0.254 ns under the platform's.

The derivative's layout is therefore timed with the platform's
standard-cell Liberty at all three corners, so that repair fixes what the
sign-off sees, spends no area or power on delay that the sign-off doesn't
count, and sets the SRAM offsets from the same delays (DR-77). The typical
and fast corners were not compared. Synthesis and the released levels keep
the kit's Liberty.

Spare cells
~~~~~~~~~~~

The spares are the base revision's kinds, in clusters 24 um wide on two
rows laid over the placed cells as for the base revision, with every logic
cell within 150 um of each kind. The denser rows need the same number of
clusters for a smaller area, so the share of spare cells stays within 1% to
2%. The first layout (compact-1) laid 54 clusters of 486 cells, 1.43% of
its 34,020 placed logic cells, with every cell within 136.3 um of each
kind.

Power
~~~~~

The goal is the base revision's 16.0 mW on the workload at the typical
corner. The derivative's logic is the fast grade's, which drew 16.52 mW at
7.5 ns (signoff-9), or 14.6 mW at 8.5 ns with the same energy per cycle.
Its wires are shorter on the smaller die, so the goal holds about 1.4 mW
of margin, most of it in the tree, whose share is up to 7 mW. The first
layout drew 14.40 mW, 5.56 mW of it in the tree (so-compact-1).

Large-table derivative
----------------------

The large-table derivative ``spike_router_large`` serves a chip with twice
the network: 2,048 source neurons, 4,096 populations and 4,096 sparse
targets. It has the metal revision's function with every table twice as
deep on the kit's 1024-word SRAMs, at the base revision's clocks,
constraints, port budgets and targets. The units, the pipeline, the banking,
``OUT_DEPTH`` 9, the latency of at most 12 cycles and the throughput of 2.0
entries a cycle stay as they are. Its tables, register map and throughput
conditions are in :doc:`interface` (Large-table derivative).

Sources
~~~~~~~

The derivative is a patch, ``eco/large_rtl.patch``, that make applies to a
copy of the metal revision's patched sources in ``build/large/src``, as for
the ECO and metal revisions. It swaps the wrappers for ``sram_1024x32`` and
``sram_1024x64`` around ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, widens the key index, pointers, sparse
indexes, bank addresses and the population staging register's entry
number by one bit, moves the tag to entry bits [30:20] and the pointer to
[19:8], and decodes the moved table addresses. The entry number of a
population word is address bits {13, 11:1}, so 0x1000 to 0x1FFF give entries
0 to 2,047 and 0x2000 to 0x2FFF entries 2,048 to 4,095, and all 12 bits are
compared when a high word commits (DR-88). A patch
was chosen over a parameter because it leaves every released level's
sources byte for byte as they are, so their netlists and layouts can't
change. A parameter would have touched seven of the released RTL files and
needed each level's netlist to be shown equal again. The derivative's
testbench is a patch of the metal testbench, ``eco/large_tb.patch``, applied
after it. The reference model serves both table sizes, and its cases for the
derivative are in ``tests/cases/`` beside the base revision's.

Outline
~~~~~~~

Starting utilization is measured as for the base revision: the standard
cells of the scan-inserted netlist plus the macros, over the core less the
part of the keep-out inside the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, scan inserted (floorplan stage of the first layout)
     - 663,590 um2
   * - macros, 2 x 1024x32 for the axon table, 4 x 1024x64, 2 x 1024x32 for
       the sparse list
     - 1,616,515 um2
   * - free core area needed at 52%
     - 4,384,817 um2
   * - core from the bisection on the die width, snapped to sites and rows
     - 2,488.80 x 1,859.76 um, 51.97%
   * - core frozen, three sites narrower
     - 2,487.36 x 1,859.76 um (core margins 10.08 um and 11.34 um)
   * - die
     - 2,507.52 x 1,882.44 um, 4,720,256 um2, 4:3 within 0.10%
   * - keep-out side
     - 501.60 um, one fifth of the die width rounded up to whole sites
   * - starting utilization
     - 52.00%

The core is frozen at this size in ``flow/settings_large.tcl``. The core
that the bisection gives, once snapped to sites and rows, holds 51.97%, so
it is made three sites narrower, which gives 52.00% with 90 um2 of cells in
hand. The die stays 29,700 um2 inside the locked 4,750,000 um2. The
floorplan stage still reports the core that the netlist asks for.

Route demand
~~~~~~~~~~~~

The demand is counted from the derivative's synthesized netlist as for the
compact derivative (``make large-demand``), and this time inside each region
as well. A net whose units all lie in one region crosses no cut line but
takes that region's tracks. Each of its pin connections (its pins less one)
is priced at the base revision's routed wire per connection, 49.4 um
(3,286,514 um of signal wire over 66,569 connections of the synthesized
netlist, from the base revision's layout as rebuilt in run signoff-11), and
the sum is set against the Metal2 to Metal5 track length of the region's
area after the global router's adjustments. The price includes the base's
long nets between units, which overstates a net inside a region, but it is
taken on the base's smaller die, and the capacity counts no track under the
grid's via stacks. Scaled by the die's side (1.2 times) and with the via
stacks taken out, the spine would be at about 50% (DR-89). The derivative's netlist has 67,069
connections and 3,140 nets that join two or more units.

The base revision's rows carry over with the taller banks: the lower
population row stands on the keep-out, the spine is 300 um, the upper row
and the north band follow, the axon banks sit back to back with the upper
row at the west end and the sparse banks hang under the lower row at the
west end. Two population banks in a row leave a centre channel of 920 um,
twice the base's, where all north-south traffic passes.

.. list-table::
   :header-rows: 1

   * - Cut line or region (base rows)
     - Nets or connections
     - Tracks after adjustment
     - Use
   * - upper row channel, 920 um on Metal2 and Metal4
     - 681 nets
     - 2,300
     - 30%
   * - lower row channel, the same span
     - 483 nets
     - 2,300
     - 21%
   * - spine, 12 units
     - 33,690 connections, 1,664 mm of wire
     - 4,310 mm
     - 39%
   * - north band east of the axon banks, core FIFOs and queues
     - 8,544 connections, 422 mm
     - 3,708 mm
     - 11%
   * - south band east of the sparse banks, two links' FIFOs and queues
     - 4,260 connections, 210 mm
     - 3,252 mm
     - 6%
   * - under the sparse banks, the other two links
     - 4,265 connections, 211 mm
     - 723 mm
     - 29%

The spine, where the tightest global-route tiles of the compact derivative
were, is the fullest region at 39% (about 50% corrected), and the cut lines
and regions together leave the 30% spare that the plan asks for. The channels take the
nets between the spine and the two bands, including each axon bank's 77
address and data nets to the lookup. The alternatives were not needed: the
row arrangement holds the demand with room, keeps the base's data flow and
pin edges, and puts no macro turned a quarter, so every SRAM is fed by the
Metal5 straps of the base grid (LT-3 does not arise).

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Place and orientation
     - Reason
   * - population bank 0
     - upper row, west end (R0, pins facing south)
     - its address and data go to the population fetch in the spine, which
       the pin row faces across no other macro
   * - population bank 1
     - upper row, east end (R0)
     - as bank 0, and the channel between the two stays 920 um wide
   * - population bank 2
     - lower row, west end (MX, pins facing north)
     - faces the spine from below, so all four banks' pins lie within 340 um
       of the fetch's middle row
   * - population bank 3
     - lower row, east end (MX), on the first row above the keep-out
     - the east end of the lower row is the only place over the keep-out
       that a 784 um bank fits without closing the channel
   * - axon banks 0 and 1
     - north band, west end, back to back with population bank 0 (MX, pins
       facing north)
     - the lookup reads them once a packet and writes them from the register
       file at the west end, and the band's east part stays free for the core
       FIFOs and queues under the core pins
   * - sparse banks 0 and 1
     - south band, west end, back to back with population bank 2 (R0, pins
       facing south)
     - the sparse arbiter serves both walkers and the register port from the
       spine's west half, and the band's east part stays free for the link
       FIFOs and queues

Every pin row faces at least 50 um of free core. The gaps of a few microns
beside the west banks and between the axon banks and the sparse banks are
blocked on Metal1 to Metal4 as in the base revision. The channel has no
density limit: at 920 um it holds twice the base's tracks, and a limit over
its 336 um height would also keep spare clusters out of reach of its middle.

Power goal
~~~~~~~~~~

The goal is the base revision's 16.0 mW plus the extra energy of the
1024-word macros on the workload (DR-78). The clock tree and the logic get
no allowance beyond the base's. The kit's typical Liberty gives each access
of the larger macros more energy than the 512-word ones:

.. list-table::
   :header-rows: 1

   * - Access
     - 1024-word
     - 512-word
     - Difference
   * - read, 64 bits (population)
     - 91.8 pJ
     - 68.9 pJ
     - 22.9 pJ
   * - write, 64 bits
     - 110.9 pJ
     - 80.0 pJ
     - 30.9 pJ
   * - read, 32 bits (axon, sparse list)
     - 48.3 pJ
     - 36.0 pJ
     - 12.3 pJ
   * - write, 32 bits
     - 58.9 pJ
     - 42.3 pJ
     - 16.6 pJ

The reads and writes of each bank were counted from the derivative's
workload case (``tests/cases/large_workload``) by the model's rules: one
axon read a packet, one population read an entry, one sparse read a word, and
one write for every entry that the testbench loads. The workload runs
147,023 ns (17,297 cycles of ``clk_core``), as the compact derivative's
sign-off measured the same 600 packets and table loads (signoff-11).

.. list-table::
   :header-rows: 1

   * - Table
     - Reads by bank
     - Reads a cycle
     - Writes
     - Extra energy
   * - axon
     - 205, 395
     - 0.035
     - 40
     - 7.4 + 0.7 nJ
   * - population
     - 403, 404, 397, 396
     - 0.093
     - 96
     - 36.6 + 3.0 nJ
   * - sparse list
     - 368, 368
     - 0.043
     - 64
     - 9.1 + 1.1 nJ

The extra is 57.8 nJ over 147,023 ns, 0.39 mW, so the goal is 16.4 mW at the
typical corner (``signoff/spike_router_large.toml``). Reads carry 92% of
it, so the write energy must not be taken for every access (DR-78).

Keep-out, pins and grid
~~~~~~~~~~~~~~~~~~~~~~~

The keep-out is the square of 502.08 um at the south-east corner, one fifth
of the die width rounded up to whole sites, with a placement blockage,
routing blockages on Metal1 to TopMetal1 and no grid. Population bank 3
stands on the first row above it.

The pins keep the base revision's edges and order (``flow/pin_order.csv``)
at new places: the core ports on the north edge (Metal4, 336 pins at
7.04 um a pin), the link ports on the south edge west of the keep-out
(Metal4, 336 pins at 5.57 um) and the register port, clocks, resets,
``age_tick`` and scan ports on the west edge at the spine's height (Metal3,
106 pins at 2.14 um). Every pitch is at least four times the track pitch
(0.48 um on Metal4, 0.42 um on Metal3). The derivative is not pin-compatible
with the base revision, so the top level takes its own views.

The grid keeps the base construction and pitch: Metal1 follow-pin rails,
TopMetal1 straps 3 um wide at a 75 um pitch as the supply pins, and Metal5
straps 2 um wide at a 24 um pitch over each SRAM, crossing its upright
Metal4 supply stripes. Every SRAM stands in R0 or MX, so no macro is turned a
quarter and none needs the via stacks of the compact derivative (DR-80).
The feed points lie where the top's TopMetal2 straps (75.6 um pitch, 10 um
wide) cross the derivative's own TopMetal1 straps, found anew on its final
layout by ``flow/power_sources.py`` and kept in
``signoff/spike_router_large_power.toml``. At placement the drop estimate
at a flat 20% activity read 0.39% on VDD and 0.33% on VSS (run large-1).

SRAM read and clock offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1024-word read sets the floor. Of the 8.25 ns that the period leaves
after uncertainty, the clock-to-output takes 7.25 to 7.41 ns at the slow
corner and up to 7.78 ns with the 5% derate, and the capturing scan flop's
setup 0.32 ns, which leaves about 0.15 ns for wire and skew with balanced
clocks. Every read therefore goes straight into a capture flop beside its
bank, as the RTL already does, and each SRAM's clock is taken early by what
its inputs can spare. At placement, with ideal clocks and the sign-off's
standard-cell Liberty, the worst read (population bank 3 into its capture
flop) had +0.073 ns (run large-1).

The offsets are chosen at the clock tree stage, after timing repair, from
each bank's input setup slack, aiming at 0.3 to 0.6 ns early
(``flow/settings_large_route.tcl``). A bank is hung on the tree net that
comes nearest its target within 400 um and has room under the fanout limit
of 8, so the offsets come out below the aim where no such net is near.

.. list-table::
   :header-rows: 1

   * - Bank
     - Input setup slack with the offset, tree stage, before repair (ns)
     - Offset at the slow corner, routed (ns)
   * - axon 0 and 1
     - 5.41, 5.46
     - 0.327, 0.493
   * - population 0 to 3
     - 1.62, 1.08, 1.54, 1.25
     - 0.348, 0.303, 0.365, 0.292
   * - sparse 0 and 1
     - -0.03, -0.08
     - -0.001, 0.366

These are the figures of run large-11, the released layout. The input slack
is measured once the bank hangs on its tap and before timing repair, so the
sparse banks' address and enable paths were short by up to 0.08 ns at the
least offset of 0.3 ns, and the repair after the tree made them good
(DR-83). Sparse bank 0 found no tree net near its target with room under the
fanout limit and kept no offset, and its read is the worst path of the
layout, +0.248 ns after routing (DR-84).

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

The 1024-word macros' input hold grows with the clock pin's slew: 1.02 ns
for the address at 0.19 ns of slew and 1.16 ns at 0.35 ns at the slow
corner (DR-81). Each SRAM clock pin is driven by its own tap buffer
(``sg13g2_buf_8``) within a few microns, so its slew stays under 0.1 ns at
the slow corner and the repair is sized there, not at the table's fastest
entry. An early SRAM clock adds its offset to the hold margin of the
macro's inputs. The flow repairs hold with a margin of 0.1 ns at both
corners after the tree, and the hold guard checks again after the routed
balance. In run large-11 the SRAM clock pins had 0.047 to 0.095 ns of
slew, and the worst SRAM input at the fast corner (a write data bit of
population bank 2) kept +0.08 ns.

Clock tree
~~~~~~~~~~

The clock enters at the west edge, and the farthest sink is about 575 um
further away than on the base die. With the base revision's tree, the root
at the channel's west edge, the insertion delay came out 1.520 ns once
routed (run large-1, DR-79). Each change below was judged at the clock
tree stage and after routing (``runs/large_floorplan.rst``):

- The root stands in the spine 38% of the way across the channel
  (x = 1,177 um), at the end of a trunk from the buffer at the pin. The
  trunk is 1.17 mm of wire of double width and spacing. With the root at
  the channel's west edge the capture gates at the spine's east end were
  latest, and with it at the middle the gates near the channel's west edge
  (link 4's output queue, core 0's FIFO), so the root stands where the two
  come out alike. The latest sink at the tree stage fell from 1.611 to
  1.480 ns.
- Only the trunk is widened. A wide root net slowed the root from 0.13 to
  0.21 ns, and widened branch nets, which the buffers' drive rules, took
  the routed latest arrival from 1.530 to 1.593 ns (runs large-2, large-3).
- The routed balance may delay a whole early group from above its leaves,
  and it stops at 0.18 ns of skew. Every round of the balance routes its
  changed nets again, and those routes came out up to 0.03 ns later at the
  tree's late end than the old wires showed (run large-10), so once the
  skew is inside the plan the balance moves only the late end, and only
  while it is past 1.49 ns (run repair-4).

The routed tree of run large-11 has its registers between 1.313 and
1.488 ns, 0.175 ns of skew, at the slow corner. Two other schemes were
tried and dropped. A root at the middle of each half of the die put the
spine's middle furthest from either root (1.556 ns at the tree stage, run
large-5). A balance that took out the tree stage's delay buffers above the
latest branches reached 1.474 ns on one placement (run large-4) but made
the next two later (1.550 and 1.653 ns, runs large-8 and large-9). The
number of levels stays the base's: trunk, root, two branch levels over 352
gate-level sinks, the clock gate, and two levels behind it.

The tree stage times the tree on placement estimates, corrected by a global
route, and these read the latest sinks within about 0.04 ns of the routed
layout, either way (1.480 ns at the tree stage against 1.493 ns at the
routed start of run large-11, and 1.512 against 1.505 ns in run large-4).
The tree stage's figure was over the plan's 1.5 ns in the first runs, so the
limits of 1.5 ns and 0.20 ns are held by the project's clock report on the
routed and final layouts (DR-85). The margin left on the final layout is
0.012 ns, so the top level's metal fill must keep 2 um clear of the block's
clock wires, as for the compact derivative.

Port budgets
~~~~~~~~~~~~

The port budgets are the base revision's, counted outside the block. Inside,
an input has the rest of the period after its external delay and the
uncertainty, plus the insertion delay of the register that captures it,
less that register's setup. An output has the rest of the period after its
external delay and the uncertainty, less the insertion delay of the
register that launches it and its clock-to-output (DR-82). The table
takes the derivative's insertion delay at its worst for each direction, the
earliest register (1.3 ns) for an input and the latest (1.5 ns) for an
output, with the 5% derate, 0.33 ns of setup and 0.40 ns of clock-to-output
(``sg13g2_sdfrbpq_1``, slow corner, DR-87):

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside an input
     - Inside an output
   * - core
     - 3.4 ns
     - 5.8 ns
     - 2.9 ns
   * - link
     - 4.25 ns
     - 4.9 ns
     - 2.0 ns
   * - register port (``clk_reg``, 40 ns, insertion 0.75 to 0.85 ns)
     - 18 ns
     - 22.1 ns
     - 20.6 ns

A link output is the tightest, with 2.0 ns inside. The sign-off times
every port with the propagated clock.

Spare cells
~~~~~~~~~~~

The spares are the base revision's kinds less the buffer, since the delay
cell (``sg13g2_dlygate4sd3_1``) is a buffer too, in clusters on two rows
laid over the placed cells. The spine, the channels and the bands are each
taller than one cluster's reach, so this die takes 75 to 81 clusters. With
the base's nine kinds that was 2.06% of the placed logic cells on the final
layout (run large-7), over the 2% limit, so the derivative lays eight. The
clusters are laid at a design reach of 128 um, 4 um closer than the base's,
because a repair buffer placed after them stood 152.8 um from two kinds in
run large-7. The released layout (run large-11) has 648 spares in 81
clusters, 1.95% of 33,224 placed logic cells. One cell, the scan-out buffer
of chain 6, which repair moved into the empty band over population bank 1,
stands 273.7 to 281.7 um from the nearest spare of each kind, and every other cell is within 139.0 um
(DR-86). The clusters cover the placed cells, not the empty bands between
the macro rows where repair can still put a cell, so the reach is listed in
``signoff/pending`` with that figure.

RTL freeze
----------

The RTL is frozen as it stands at commit ffad9a8, its last change, with
``OUT_DEPTH`` = 9, the depth between 6 and 12 whose placed size comes
nearest 30,000 cells (29,532 cells placed). The outline in the floorplan
table above is fixed in ``flow/settings.tcl`` from then on, and coverage
joins the integration run. A later change to the RTL needs a reason from a
report, a review or a failing test, recorded in ``runs/``.

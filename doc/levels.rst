Levels
======

Wellington-RTR (``spike_router``) is the multicast spike router of a
four-core neuromorphic chip. It takes 40-bit spike packets from four neuron
cores and four chip links, and looks up the source key of each packet in an
axon table, a population table and a sparse list held in eight SRAMs. It then
sends one entry to every destination that the tables list. The router is a
flat hard block in IHP SG13G2 at 8.5 ns (slow corner, 1.08 V, 125 C), with
full scan and clock gating.

The block is built in the levels described below, and the README condenses
their figures into one table. The build is described in :doc:`build`, the
implementation in :doc:`plan` and the hand-off in :doc:`integration`. The run
records are in ``runs/`` (``runs/index.rst``).

Base revision ``spike_router``
------------------------------

The base revision is the frozen design on which the ECO revision is made.
Release 1.7 repaired its register port and the gating of its handshake
outputs (DR-90, DR-91) and laid it out again, and the other five levels with
it.

.. image:: layout.png
   :alt: Routed spike_router

The picture shows the routed block of the base revision from run signoff-14,
drawn without signal wires and fill. The macros are shown in green, the
standard cells in grey and the TopMetal1 straps in blue, and the pin groups
lie on the north, south and west edges. The axon banks are placed at the
north-west, the two population rows with the centre channel between them, and
the sparse banks at the south-west. The empty keep-out (hatched) is at the
south-east corner. The congestion and placement density maps of the same
layout are
`runs/signoff-14_congestion.png <../runs/signoff-14_congestion.png>`__ and
`runs/signoff-14_density.png <../runs/signoff-14_density.png>`__.

ECO revision ``spike_router_eco``
---------------------------------

The ECO revision adds the 4-bit ``CORE_DISABLE`` register, so that parts
with a failed neuron core can ship as three-core bins. It is made by a
scripted ECO on the routed database of the base revision.

Metal revision ``spike_router_metal``
-------------------------------------

The metal revision adds the ``CONTROL`` bit ``age_check_off``, which lets
chip-to-chip links come up before the age ticks of the chips are aligned. It
is made on the routed database of the ECO revision by rewiring spare cells
alone, and it keeps the base layers of the ECO revision.

Fast grade ``spike_router_fast``
--------------------------------

The fast grade has the function of the metal revision with ``clk_core`` at
7.5 ns (133.3 MHz). It is a new layout of every layer with the outline, pins
and power grid of the base revision. These four levels fit the same place at
the top level.

.. image:: layout_fast.png
   :alt: Routed spike_router_fast

The picture shows the routed block of the fast grade from run signoff-17,
drawn the same way. It has the floorplan of the base revision, with the same
macro places and orientations, channel, keep-out and pin groups. No macro had
to be moved for 7.5 ns, because repair after the clock tree met every path
class and the SRAM clock offsets met the reads (``runs/fast_grade.rst``).
Global placement holds each input FIFO's registers and clock gates in a box
120 um deep at its input pins, as the floorplan places the FIFOs, so that
the input data, which the workload moves on every cycle in which no packet
is offered, drives short wires (``runs/fast_power.rst``); the base
revision's placement has no such boxes. The density map
`runs/signoff-17-fast_density.png <../runs/signoff-17-fast_density.png>`__
shows the link FIFOs along the south edge and the core FIFOs along the
north edge. The cell count and area are close to those of the base revision
(35,154 cells and 788,723 um2 in signoff-17, against 34,143 and
771,271 um2). The congestion map is
`runs/signoff-17-fast_congestion.png <../runs/signoff-17-fast_congestion.png>`__.

The fast grade met 7.5 ns in its second layout. In the first layout the SRAM
clock offsets were chosen before timing repair. They left the sparse banks
clocked 0.12 ns after their registers, with their reads at +0.017 ns. A
minimum offset of 0.1 ns for every SRAM let repair take the input side and
raised the worst read to +0.226 ns, with every other path class met
(``runs/fast_grade.rst``). No RTL change or macro move was needed. The floor
of the fast grade, an SRAM read of about 7.5 ns with balanced clocks, is
derived from the Liberty of the kit in :doc:`plan` (Speed grade). What the
top level changes and keeps is described in :doc:`integration` (Speed
grade).

Compact derivative ``spike_router_compact``
-------------------------------------------

The compact derivative has the function of the fast grade at the 8.5 ns of
the base revision, in a new outline of 1,871.52 x 1,402.38 um. The outline
has 80% of the area of the base revision, at 65.28% starting utilization.
The derivative has its own floorplan, pins and grid, so the top level takes
new views of it.

.. image:: layout_compact.png
   :alt: Routed spike_router_compact

The picture shows the routed block of the compact derivative from run
signoff-14, drawn the same way. Its floorplan is described in
``runs/compact_floorplan.rst``. Two population banks side by side would leave
a channel of only 285 um in the 1,852 um core. The banks therefore stand
upright in two pairs, back to back, beside a spine that runs north to south.
The spine meets the core units of the north band and the link units of the
south band along its whole width, and its east-west traffic crosses the pairs
on Metal5. The axon banks stand upright at the east edge over the columns of
the keep-out, and the sparse banks lie under the two pairs.

The congestion map of the derivative
(`runs/signoff-14-compact_congestion.png <../runs/signoff-14-compact_congestion.png>`__)
has no macro channel, unlike the map of the base revision
(`runs/signoff-14_congestion.png <../runs/signoff-14_congestion.png>`__). In
the base revision the congestion gathers in a cross along the centre channel
and the spine, where every north-south net passes between the population
rows. In the derivative it spreads over the middle of the spine, where the
walkers, the crossbar and the population fetch exchange their nets. The
strips and bands of the derivative read cooler. The whole map reads warmer
than that of the base revision at the same scale, because the same cells and
nets fill 80% of the area. The density map is
`runs/signoff-14-compact_density.png <../runs/signoff-14-compact_density.png>`__.

Large-table derivative ``spike_router_large``
---------------------------------------------

The large-table derivative has the function of the metal revision with every
table twice as deep on the kit's 1024-word SRAMs. It holds 2,048 source
neurons, 4,096 populations and 4,096 sparse targets, and it runs at 8.5 ns in
its own outline of 2,507.52 x 1,882.44 um (4,720,256 um2, 1.44 times the base
revision's) at 52.00% starting utilization. Its locked limits
(``signoff/spike_router_large.limits.toml``) keep the bars of the base
revision and allow a die area of at most 4,750,000 um2.

.. image:: layout_large.png
   :alt: Routed spike_router_large

The picture shows the routed block of the derivative from run signoff-15,
drawn as the base revision's. Its floorplan keeps the base revision's rows
with the taller banks: the lower population row stands on the keep-out, the
spine is 300 um, and the axon and sparse banks sit back to back with the
rows at the west end. Two population banks in a row leave a centre channel of
918 um, twice the base's. The clock root stands in the spine 38% of the way
across the channel, at the end of a trunk of double width from the west
pin. The plan's Large-table derivative section derives the outline, the
route demand, the SRAM read budget, the clock tree and the power goal, and
``runs/large_floorplan.rst`` records each layout run.

The congestion map of the derivative
(`runs/signoff-15-large_congestion.png <../runs/signoff-15-large_congestion.png>`__)
shows the logic packed into the west half of the channel and the middle of
the spine, between the axon and sparse banks on the west and the population
fetch, while the east half of the spine and channel stays cool. In the base
revision's map
(`runs/signoff-14_congestion.png <../runs/signoff-14_congestion.png>`__) the
whole channel, 0.39 to 0.46 mm wide, is the warmest region. The density map
is `runs/signoff-15-large_density.png <../runs/signoff-15-large_density.png>`__.

Sign-off of release 1.8
-----------------------

Release 1.8 holds the fast grade's input FIFOs at their pins, which brings
its workload power under its goal (``runs/fast_power.rst``, DR-92), and
gives its routed clock balance more room. ``make signoff
SIGNOFF_FLAGS=--record`` ran on the six levels from the sources at commit
d5fc871 (run signoff-16, ``runs/signoff_16.rst``). The base, ECO and metal
revisions and the two derivatives came out byte for byte as in release 1.7,
with the same figures and ``SIGNOFF PASS``. The fast grade met its power
goal there, and its clock report then showed an insertion delay over the
plan's; after the mend (commit e78e841) it was laid out again and signed
off alone (run signoff-17).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Checks
   * - Base revision
     - signoff-16 (as signoff-14)
     - ``SIGNOFF PASS``
     - 29
   * - ECO revision
     - signoff-16 (as signoff-15)
     - ``SIGNOFF PASS``
     - 30
   * - Metal revision
     - signoff-16 (as signoff-15)
     - ``SIGNOFF PASS``
     - 30
   * - Fast grade
     - signoff-17
     - ``SIGNOFF PASS``
     - 29
   * - Compact derivative
     - signoff-16 (as signoff-14)
     - ``SIGNOFF PASS``
     - 29
   * - Large-table derivative
     - signoff-16 (as signoff-15)
     - ``SIGNOFF PASS``
     - 29

The fast grade reads 17.52 mW on the workload against its goal of 18.1 mW.
Its input FIFOs stand within 0.13 mm of their pins, and the nets from the
input pins to the FIFO entries hold 5.95 pF, against 51.38 pF in release
1.7's layout, where the placer had pulled the link FIFOs 1.2 to 1.4 mm up
towards the arbiter while the workload moves every idle input's data on
each cycle. Every own check of the project passed on the six final
layouts. No ``--release`` run was made for release 1.8.

Targets of release 1.8
~~~~~~~~~~~~~~~~~~~~~~

Slack is at the slow corner for setup and the fast corner for hold, with
5% OCV, in the sign-off's extraction. Insertion delay is the project's
clock report on the final layout at the slow corner (the fast corner in
brackets); the other figures are the sign-off's. The figures of the fast
grade are from signoff-17. Those of the base revision and the compact
derivative are from signoff-14 and the others' from signoff-15, whose
layouts and figures signoff-16 gave again.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base revision
     - ECO revision
     - Metal revision
     - Fast grade (7.5 ns)
     - Compact derivative
     - Large-table derivative
   * - setup, ``func`` and ``shift``
     - met
     - +0.722, +1.170 ns
     - +0.709, +1.016 ns
     - +0.709, +1.016 ns
     - +0.311, +0.970 ns
     - +0.771, +1.196 ns
     - +0.379, +1.286 ns
   * - hold, fast and slow corners
     - met
     - +0.094, +0.288 ns
     - +0.094, +0.288 ns
     - +0.094, +0.288 ns
     - +0.096, +0.309 ns
     - +0.072, +0.184 ns
     - +0.057, +0.227 ns
   * - clock skew, sign-off
     - at most 0.20 ns
     - 0.139 ns
     - 0.144 ns
     - 0.145 ns
     - 0.144 ns
     - 0.175 ns
     - 0.163 ns
   * - insertion delay, clock report
     - at most 1.5 ns
     - 1.438 ns (fast corner 0.649)
     - 1.445 ns (0.649)
     - 1.445 ns (0.649)
     - 1.496 ns (0.703)
     - 1.488 ns (0.721)
     - 1.484 ns (0.687)
   * - port skew; clock slew
     - port budgets met; at most 150 ps
     - 0.072 ns; 103 ps
     - 0.072 ns; 103 ps
     - 0.072 ns; 103 ps
     - 0.061 ns; 86 ps
     - 0.100 ns; 90 ps
     - 0.106 ns; 99 ps
   * - workload power, typical corner (goal)
     - 16.0 mW; fast grade 18.1; large-table 16.4
     - 15.81 mW (clock 5.58)
     - 15.88 mW (clock 5.60)
     - 15.88 mW (clock 5.60)
     - 17.52 mW (clock 7.11)
     - 15.43 mW (clock 5.50)
     - 16.32 mW (clock 5.82)
   * - IR drop, workload; scan shift
     - at most 3%
     - 0.106%; 0.027%
     - 0.106%; 0.027%
     - 0.106%; 0.027%
     - 0.075%; 0.032%
     - 0.113%; 0.054%
     - 0.089%; 0.028%
   * - scan shift power, typical and fast corners
     - recorded
     - 30.70, 37.86 mW
     - 30.51, 37.62 mW
     - 30.52, 37.62 mW
     - 31.33, 38.61 mW
     - 30.08, 37.08 mW
     - 31.57, 39.42 mW
   * - DRC, main and extra rules
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - placed cells; cell area
     - recorded
     - 34,143; 771,271 um2
     - 34,351; 774,217 um2
     - 34,351; 774,217 um2
     - 35,154; 788,723 um2
     - 34,847; 779,972 um2
     - 34,610; 777,481 um2
   * - spare cells
     - 1% to 2%, every cell within 150 um
     - 612, 1.84%, farthest 148.5 um
     - 612 unused, 1.83%, farthest 148.5 um
     - 605 unused, 7 in use
     - 657, 1.92%, farthest 147.0 um
     - 495, 1.45%, farthest 137.9 um
     - 656, 1.95%, farthest 149.0 um
   * - full scan
     - every flop on a chain
     - 8,218 flops
     - 8,232 flops
     - 8,232 flops
     - 8,238 flops
     - 8,220 flops
     - 8,264 flops
   * - coverage; mutants
     - 90%; 26 of 30 and 14 of 20
     - 100% lines, 98.9% branches; 100%, 100%
     - the same
     - the same
     - the same
     - the same
     - the same
   * - throughput; latency
     - at least 2.0 entries a cycle; at most 12 cycles
     - 2.000; 12
     - 2.000; 12
     - 2.000; 12
     - 2.000; 12
     - 2.000; 12
     - 2.000; 12
   * - die area
     - 3,281,500 um2; compact 2,645,000; large-table 4,750,000
     - 3,281,469 um2
     - the same
     - the same
     - the same
     - 2,624,582 um2
     - 4,720,256 um2

The sections below keep the sign-off of the earlier releases. Release 1.7
laid out every level again with the repaired register port and reset gating
(``runs/repair.rst``, signoff-14 and signoff-15 in ``runs/signoff_14.rst``);
release 1.8 keeps five of its layouts and replaces the fast grade's.

Sign-off of release 1.6
-----------------------

Release 1.6 adds the large-table derivative ``spike_router_large`` and keeps
the five released levels as release 1.5 delivered them. The release was
recorded with ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 9bf21bc (run signoff-13, ``runs/signoff_13.rst``). The run rebuilt the
six levels from the sources, each with the kit's 862 main and extra DRC
rules, in two groups of three sign-offs side by side. Its memory peaked at
36.6 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Checks
   * - Base revision
     - signoff-13
     - ``SIGNOFF PASS``
     - 29
   * - ECO revision
     - signoff-13
     - ``SIGNOFF PASS``
     - 30
   * - Metal revision
     - signoff-13
     - ``SIGNOFF PASS``
     - 30
   * - Fast grade
     - signoff-13
     - ``SIGNOFF PASS``
     - 29
   * - Compact derivative
     - signoff-13
     - ``SIGNOFF PASS``
     - 29
   * - Large-table derivative
     - signoff-13
     - ``SIGNOFF PASS``
     - 29
   * - Large-table derivative, ``--release`` on the same build
     - release-7 (``runs/release.rst``)
     - ``SIGNOFF PASS``
     - 30

The derivative meets every target of the base revision at 52.00% starting
utilization in 4,720,256 um2, within its locked die area of 4,750,000 um2,
except the reach of its spare cells. One scan-out buffer that timing repair
moved into the empty band over population bank 1 stands 273.7 to 281.7 um
from the nearest spare of each kind, against 150 um. After three attempts
this class is listed in ``signoff/pending`` (``runs/large_floorplan.rst``),
and it is the only own check of the project that failed. A first recorded
run at commit 1ac4b14, signoff-12, compared the five released levels' final
DEF files with release 1.5's line for line and found them equal, before the
machine was shut down during its last DRC checks.

Sign-off of release 1.5
-----------------------

Release 1.5 adds the compact derivative ``spike_router_compact`` and keeps
the four released levels as release 1.4 delivered them. The release was
recorded with ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 7210618 (run signoff-11). The run rebuilt the five levels from the
sources, and the layouts of the three revisions and the fast grade were equal
to those of release 1.4 line for line. Each level was checked with the kit's
862 main and extra DRC rules. The first four levels were signed off side by
side and the derivative after them. The verdicts are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Checks
   * - Base revision
     - signoff-11
     - ``SIGNOFF PASS``
     - 29
   * - ECO revision
     - signoff-11
     - ``SIGNOFF PASS``
     - 30
   * - Metal revision
     - signoff-11
     - ``SIGNOFF PASS``
     - 30
   * - Fast grade
     - signoff-11
     - ``SIGNOFF PASS``
     - 29
   * - Compact derivative
     - signoff-11
     - ``SIGNOFF PASS``
     - 29
   * - Compact derivative, ``--release`` on the same build
     - release-6 (``runs/release.rst``)
     - ``SIGNOFF PASS``
     - 30

All of the project's own checks passed, including those of the derivative.
The derivative meets every target of the base revision at 65.28% starting
utilization in 2,624,582 um2, within its locked die area of 2,645,000 um2.
Nothing is pending. A first recorded run, signoff-10, stopped when the disk
filled during the DRC check of the derivative (``runs/signoff_11.rst``).

Targets of the four levels of release 1.4
-----------------------------------------

The table below holds the four levels of release 1.4. Their figures are from
signoff-9 (``runs/signoff_9.rst``), which signoff-11 repeated on the same
layouts, unless a row names another run. The figures of the three revisions
equal those of signoff-8. The figures of release 1.1 are from signoff-6
(commit 5092e40).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Base revision
     - ECO revision
     - Metal revision
     - Fast grade (7.5 ns)
   * - power on the workload, typical corner (goal)
     - at most 16.0 mW; 18.1 mW for the fast grade
     - 15.32 mW (clock 5.91), 13.75 mW (clock 4.73) in 1.1
     - 15.37 mW (clock 5.93), 13.80 mW in 1.1
     - 15.37 mW (clock 5.93)
     - 16.52 mW, against 18.1 mW
   * - core clock, setup at slow corner with 5% OCV
     - 8.5 ns; 7.5 ns for the fast grade
     - +0.670 ns (``func``), +1.524 ns (``shift``); +1.132 ns in 1.1
     - +0.660 ns (``func``), +0.982 ns (``shift``); +0.773 ns in 1.1
     - +0.535 ns (``func``), +0.982 ns (``shift``)
     - +0.226 ns (``func``), +2.906 ns (``shift``); +0.017 ns in fast-1
   * - hold at slow and fast corners
     - met
     - +0.102 ns at the fast corner
     - +0.102 ns
     - +0.102 ns
     - +0.104 ns at the fast corner, +0.286 ns slow
   * - hold after the routed clock balance, the stage's own timing (guard)
     - not negative, or the build stops
     - +0.050 ns fast, +0.278 ns slow, no delay cell added
     - from the base layout
     - from the ECO layout
     - +0.086 ns fast, +0.264 ns slow, no delay cell added
   * - clock skew among registers, slow corner, sign-off's figure (plan; aim
       0.18 ns)
     - at most 0.20 ns
     - 0.151 ns; 0.176 ns in 1.1
     - 0.150 ns; 0.195 ns in 1.1 by the flow's clock report
     - 0.150 ns
     - 0.139 ns
   * - clock insertion delay, slow corner (plan)
     - at most 1.5 ns
     - 1.473 ns
     - 1.477 ns
     - 1.477 ns
     - 1.430 ns
   * - clock slew at the registers, typical corner
     - at most 150 ps
     - 93 ps
     - 94 ps
     - 94 ps
     - 92 ps
   * - port budgets (core 3.4 ns, link 4.25 ns, register 18 ns)
     - met
     - met, port skew 0.090 ns
     - met, port skew 0.090 ns
     - met, port skew 0.090 ns
     - met, port skew 0.061 ns; worst port path +0.45 ns (link input, fast-2)
   * - throughput
     - at least 2.0 entries a cycle
     - 2.000
     - 2.000 with the mask at 0
     - 2.000
     - 2.000
   * - latency
     - at most 12 cycles
     - 12
     - 12
     - 12
     - 12
   * - size
     - about 30,000 placed cells
     - 29,461 after placement repair; 33,649 with the clock tree and hold
       repair, spares apart
     - 211 cells added, 0 moved, 33 removed
     - 0 cells added, moved, removed or resized
     - 29,923 after placement repair; 33,500 after fill counted by the flow,
       781,843 um2
   * - cell budget of the change
     - at most 300 added or moved (ECO); 0 changed (metal)
     -
     - 211
     - 0, 24 nets rerouted
     - a new layout
   * - spare cells
     - about 1% to 2% of the placed logic cells, every cell within 150 um of
       each kind
     - 630 in 70 clusters, 1.87%, farthest 148.0 um
     - 630 unused, 1.86%
     - 623 unused, 7 in use
     - 648 in 72 clusters, 1.93%, farthest 147.0 um
   * - masks of the metal change
     - listed; fewer cost less
     -
     -
     - Metal1 to Metal5 and Via1 to Via4; base layers, TopVia1 and TopMetal1
       unchanged
     - every layer new
   * - outline (die area)
     - at most 3,281,500 um2
     - 2091.84 x 1568.70 um, 3,281,469 um2
     - the same, frozen
     - the same, frozen
     - the same
   * - pins, supply pins and keep-out against the base revision's LEF (own
       check)
     - equal
     -
     -
     -
     - equal: 778 signal pins, 2 supply pins with 55 TopMetal1 shapes, keep-out
       covered on 6 layers
   * - static IR drop per rail on the workload, fed at the TopMetal2 crossings
     - at most 3%
     - 0.105% (1.26 mV)
     - 0.105% (1.26 mV)
     - 0.105% (1.26 mV)
     - 0.106% (1.27 mV), the same 537 and 530 feed points
   * - power in scan shift at 25 MHz, every gate open, random patterns (own
       check)
     - the grid's estimate of 50 mW
     - 31.16 mW typical, 38.40 mW fast
     - 30.86 and 38.03 mW
     - 30.87 and 38.03 mW
     - 31.19 mW typical, 38.44 mW fast
   * - static IR drop in scan shift, worst rail (own check)
     - at most 3%
     - 0.027% (0.32 mV)
     - 0.027%
     - 0.027%
     - 0.039% (0.47 mV)
   * - one capture cycle at 25 MHz (own check, runs capture-1 and capture-2)
     - no limit
     - 12.98 mW typical, 16.15 mW fast; drop 0.29 mV
     - 7.89 and 9.58 mW; 0.24 mV
     - 7.89 and 9.58 mW; 0.24 mV
     - 11.10 mW typical, 13.70 mW fast; drop 0.36 mV
   * - DRC, the kit's main and extra rules (862)
     - clean
     - clean
     - clean
     - clean
     - clean
   * - metal density
     - the kit's limits, over the die
     - not checked at the block: the top level fills it; Metal1 to Metal5,
       TopMetal1 and Activ below the minimum (run drc-1)
     - the same
     - the same
     - not checked at the block: the top level fills it; Metal1 to Metal5,
       TopMetal1 and Activ below the minimum, within 0.2 points of the base
       revision's (run drc-2)
   * - LVS, routing, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
   * - frozen items
     - ECO: pins, order, outline, clock tree, placement, TopMetal1; metal: also
       the base layers
     -
     - unchanged (8 of 8)
     - unchanged (7 of 7)
     - not frozen; pins, outline and grid compared above
   * - coverage
     - 90% of lines and branches
     - 100% and 98.9%
     - 100% and 98.9%
     - 100% and 98.9%
     - 100% and 98.9%
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - equivalence of the routed netlist
     - proved
     - proved (sign-off and the project's own job)
     - proved against the patched RTL
     - proved against the metal RTL
     - proved against its RTL
   * - hand-off constraints read alone in OpenSTA
     - no warning, every check met
     - met at all three corners
     - met
     - met
     - met at all three corners

Targets of the compact derivative
---------------------------------

The targets of the compact derivative are those of the base revision, with a
die area goal of its own. Its figures are from signoff-11 unless a row names
another run. Its layout is that of commit 38b51d9 (run compact-1), which the
recorded build at commit 7210618 rebuilt line for line.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Compact derivative
     - Run
   * - die area (goal)
     - at most 2,645,000 um2
     - 1,871.52 x 1,402.38 um, 2,624,582 um2
     - signoff-11
   * - starting utilization, scan-inserted cells and macros over the core less
       the keep-out
     - at least 65%
     - 65.28% (core frozen two sites and one row inside the 65.0% outline)
     - floorplan check, signoff-11
   * - core clock, setup at slow corner with 5% OCV
     - 8.5 ns
     - +0.955 ns (``func``, a link output), +1.084 ns register to register (a
       sparse bank's address), +2.149 ns (``shift``)
     - signoff-11
   * - hold at slow and fast corners
     - met
     - +0.077 ns fast, +0.224 ns slow
     - signoff-11
   * - hold after the routed clock balance (guard)
     - not negative, or the build stops
     - +0.050 ns fast, +0.224 ns slow, no delay cell added
     - compact-1
   * - clock skew among registers, slow corner
     - at most 0.20 ns
     - 0.177 ns by the project's clock report, 0.189 ns by the sign-off's
     - signoff-11
   * - clock insertion delay, slow corner
     - at most 1.5 ns
     - 1.478 ns by the project's clock report
     - signoff-11
   * - clock slew at the registers, typical corner
     - at most 150 ps
     - 95 ps
     - signoff-11
   * - port budgets (core 3.4 ns, link 4.25 ns, register 18 ns)
     - met
     - met, port skew 0.105 ns
     - signoff-11
   * - power on the workload, typical corner (goal)
     - at most 16.0 mW
     - 14.40 mW (clock 5.56)
     - signoff-11
   * - static IR drop per rail on the workload, fed at its own 436 and 425
       TopMetal2 crossings
     - at most 3%
     - 0.080% (0.96 mV, ``VSS``)
     - signoff-11
   * - static IR drop in scan shift, worst rail (own check)
     - at most 3%
     - 0.047% (0.56 mV); shift power 30.64 mW typical, 37.77 mW fast
     - shift-3
   * - one capture cycle at 25 MHz (own check)
     - no limit
     - 12.52 mW typical, 15.39 mW fast; drop 0.28 mV
     - capture-3
   * - throughput, latency
     - at least 2.0 entries a cycle, at most 12 cycles
     - 2.000, 12
     - signoff-11
   * - size, placed cells after placement repair
     - about 30,000
     - 30,372 with spares and their ties; 34,020 cells and 773,167 um2 at the
       end of the flow
     - compact-1
   * - spare cells
     - 1% to 2% of the placed logic cells, every cell within 150 um of each
       kind
     - 486 in 54 clusters, 1.43%, farthest 136.3 um
     - compact-1
   * - full scan, balanced chains
     - every flop on a chain
     - 8,219 flops, chains of 1,161 and 1,162 flops and 88 on ``clk_reg``
     - compact-1
   * - DRC, the kit's main and extra rules (862)
     - clean
     - clean
     - signoff-11
   * - LVS, routing, antennas
     - clean
     - clean
     - signoff-11
   * - fill's effect on the clock (fill as a grounded net)
     - within the clock limits
     - insertion 1.524 ns and fast skew 0.205 ns with fill everywhere, over the
       limits; 1.480 ns and 0.192 ns with fill 2 um clear of the clock wires
     - fill-3
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 100% and 98.9%; 30 of 30, 20 of 20
     - signoff-11
   * - equivalence of the routed netlist
     - proved
     - proved (sign-off and the project's own job)
     - signoff-11
   * - hand-off constraints read alone in OpenSTA
     - no warning, every check met
     - met at all three corners, hold +0.058 ns at the fast corner
     - signoff-11

Targets of the large-table derivative
-------------------------------------

The targets of the large-table derivative are those of the base revision,
with a die area goal and a power goal of its own. Its figures are from
signoff-13 unless a row names another run. Its layout is that of run
large-11 (commit 1ac4b14), which the recorded builds rebuilt.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Large-table derivative
     - Run
   * - die area (goal)
     - at most 4,750,000 um2
     - 2,507.52 x 1,882.44 um, 4,720,256 um2
     - signoff-13
   * - starting utilization, scan-inserted cells and macros over the core less
       the keep-out
     - 52%
     - 52.00% (core frozen three sites narrower than the bisection's)
     - floorplan check, signoff-13
   * - core clock, setup at slow corner with 5% OCV
     - 8.5 ns
     - +0.231 ns (``func``, sparse bank 0's read into its capture flop),
       +1.275 ns (``shift``)
     - signoff-13
   * - hold at slow and fast corners
     - met
     - +0.076 ns fast, +0.275 ns slow
     - signoff-13
   * - hold after the routed clock balance (guard)
     - not negative, or the build stops
     - +0.074 ns fast, +0.275 ns slow, no delay cell added
     - large-11, signoff-13
   * - clock skew among registers, slow corner
     - at most 0.20 ns
     - 0.175 ns by the project's clock report and by the sign-off's
     - signoff-13
   * - clock insertion delay, slow corner
     - at most 1.5 ns
     - 1.488 ns by the project's clock report
     - signoff-13
   * - clock slew at the registers, typical corner
     - at most 150 ps
     - 88 ps
     - signoff-13
   * - port budgets (core 3.4 ns, link 4.25 ns, register 18 ns)
     - met
     - met, port skew 0.080 ns
     - signoff-13
   * - power on the workload, typical corner (goal)
     - at most 16.4 mW
     - 15.93 mW (clock 5.60, SRAMs 1.93)
     - signoff-13
   * - static IR drop per rail on the workload, fed at its own 776 and 756
       TopMetal2 crossings
     - at most 3%
     - 0.098% (1.17 mV, ``VSS``)
     - signoff-13
   * - static IR drop in scan shift, worst rail (own check)
     - at most 3%
     - 0.031% (0.38 mV, ``VDD``, fast corner); shift power 32.33 mW typical,
       40.41 mW fast
     - shift-4
   * - one capture cycle at 25 MHz (own check)
     - no limit
     - 12.57 mW typical, 15.74 mW fast; drop 0.30 mV
     - capture-4
   * - throughput, latency
     - at least 2.0 entries a cycle, at most 12 cycles
     - 2.000, 12
     - signoff-13
   * - size, placed cells
     - about 30,000
     - 31,146 standard cells by the project's count; 34,115 cells and
       772,953 um2 by the sign-off's
     - signoff-13
   * - spare cells
     - 1% to 2% of the placed logic cells, every cell within 150 um of each
       kind
     - 648 in 81 clusters, 1.95%; one cell 273.7 to 281.7 um from each kind,
       every other within 139.0 um (open, ``signoff/pending``)
     - large-11, signoff-13
   * - full scan, balanced chains
     - every flop on a chain
     - 8,263 flops, seven chains of 1,167 and 1,168 flops and 88 on
       ``clk_reg``, each flushed
     - signoff-13
   * - DRC, the kit's main and extra rules (862)
     - clean
     - clean
     - signoff-13
   * - LVS, routing, antennas
     - clean
     - clean
     - signoff-13
   * - fill's effect on the clock (fill as a grounded net)
     - within the clock limits
     - insertion 1.544 ns with fill everywhere, over the limit; 1.492 ns and
       0.177 ns of skew with fill 2 um clear of the clock wires
     - fill-4
   * - coverage, mutants
     - 90% of lines and branches; 85% and 70% of mutants
     - 100% and 98.9%; 100% and 100%
     - signoff-13
   * - equivalence of the synthesized, placed and routed netlists
     - proved
     - routed netlist proved equal to the synthesized one by the sign-off and
       to the RTL by the project's own check; placed netlist to the RTL in
       ``make ci``
     - signoff-13
   * - hand-off views and constraints read alone in OpenSTA
     - no warning, every check met
     - met at all three corners in both modes, hold +0.070 ns at the fast
       corner
     - signoff-13

DRC, density and metal fill
---------------------------

The extra DRC rules of the kit had not run since the first routed layout.
Run drc-1 ran them with the density rules on the three layouts of release 1.2
and found no marker of the main or extra rules (``runs/drc.rst``), so no
layout change was needed.

The block is delivered without metal fill (:doc:`plan`, Metal fill). The
density rules of the kit apply to the die, and TopMetal2 and the keep-out
belong to the top level. The extraction in the sign-off leaves fill out. Run
fill-1 extracted fill as a grounded net, with the following insertion delays
against the limit of 1.5 ns.

.. list-table::
   :header-rows: 1

   * - Fill
     - Insertion delay
   * - none
     - 1.473 ns
   * - everywhere
     - 1.529 ns, over the limit
   * - kept 2 um clear of the clock wires
     - 1.478 ns

The views of each revision therefore carry ``spike_router_nofill.gds`` and
``density.csv``. The first is the no-fill marking of the kit around the clock
wires, and the second gives the density of each layer as work for the fill of
the top level (:doc:`integration`, Metal density and fill).

Scan shift and the hold guard
-----------------------------

In scan shift with random patterns the block takes twice the power of the
workload. Every flop is clocked, half of the flops change at each edge, and
the SRAMs read and write at random. The drop stays at 0.32 mV, a quarter of
that on the workload, because no port buffer switches
(``runs/shift_power.rst``).

The routed clock balance times hold at both corners after its last round. It
repairs a pin under zero with a delay cell beside it, and it stops the build
if such a pin is left. Its results on the current layout and with a forced
hold uncertainty are given below (``runs/clock_balance.rst``, Hold guard).

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - current layout
     - no miss found
   * - forced hold uncertainty of 0.14 ns
     - 149 pins repaired
   * - forced hold uncertainty of 0.15 ns and 0.20 ns
     - build stopped

Releases
--------

The release table is in the README. Between 7210618 and 7578929 only the
documents, the run records, the rows of the derivative in the record file and
its pictures changed. The commit after 7578929, 2cbcfa8, changes only the
README, and 1f0b812 adds only the limits of the large-table derivative.

Release 1.6 is commit 0b5eb7b; the commit after it changes only the
README's release table. Release 1.5 stays unchanged at commit 7578929. The flow of release 1.6
rebuilds its five layouts from the same sources: line for line in
signoff-12, and with the same recorded figures in signoff-13. Release 1.6's
figures come from commit 9bf21bc (signoff-13), whose later commits change
only documents, run records, the record file's rows of the derivative and
``signoff/pending``.

Release 1.4 stays unchanged at commit a2ab4f9 and release 1.3 at e5c0933. The
flow of release 1.5 rebuilds the same four layouts from the same sources
(signoff-11). Between 914d529 and a2ab4f9 only the documents, the run records
and the way the pin comparison reads a LEF changed, with the same verdicts on
the same views.

Release 1.1 was rebuilt from its commit to GDS during the work on release
1.2. It gave the 33,160 cells and 758,866 um2 of signoff-6, and 0.186 ns of
skew and 1.378 ns of insertion delay by its own clock report.

Known limitations
-----------------

Nothing is open in ``signoff/pending``. The limitations of the build and of
the sign-off run are listed in :doc:`build`.

- The power goals rest on the gate activity of one workload run, averaged
  over the whole run. About four fifths of the run loads the tables through
  the register port, so the average follows how long that takes; the
  large-table derivative is 0.08 mW under its goal (16.32 mW against 16.4).
  The workload moves every idle input's data on each cycle, so the wires
  between the input pins and the FIFO entries count: in every level but the
  fast grade, placement leaves the link FIFOs 0.7 to 1.2 mm from their pins
  (base revision), against the floorplan, and those nets hold 43.3 pF and
  take 1.23 mW of the base revision's 15.81 mW (``flow/input_wires.py`` on
  the layout of signoff-14, DR-92).
- The fast grade's setup slack is +0.311 ns at 7.5 ns. Its worst path is
  the read of sparse bank 1 into its capture flop, whose floor is the
  SRAM's clock-to-output delay, so the margin rests on the SRAM clock
  offsets.
- The insertion delay is 0.004 to 0.062 ns under its limit of 1.5 ns on
  every level (the fast grade 1.496 ns, the compact derivative 1.488 ns, the
  large-table derivative 1.484 ns). The routed balance aims at 1.49 ns.
  Fill up to the clock wires took the earlier layouts over the limit
  (fill-2 to fill-4, not repeated on the layouts of releases 1.7 and 1.8),
  so the top's fill must keep 2 um clear of them on every level.
- The fast grade's clock tree draws 7.11 mW on the workload, 0.54 mW more
  than in release 1.7, since it reaches the input FIFOs at both edges; it
  was not reduced.
- The large-table derivative's worst path, +0.379 ns, is the read of
  population bank 3 into its capture flop, so the margin rests on the SRAM's
  clock-to-output delay at the slow corner, and its hold at the fast corner
  is +0.057 ns.
- The review of the large-table derivative's plan was held after its first
  four layouts, not before them (DR-83 to DR-89, :doc:`design_review`), and
  the register-port and reset faults (DR-90, DR-91) were found after release
  1.6.
- The two standard-cell Liberty revisions were compared on the layouts of
  releases 1.5 and 1.6 (liberty-compare-1, -2), not on release 1.7's.
- The compact derivative's starting utilization is 0.28 points, about
  6,800 um2 of cells, above 65%. Its route demand was counted between units
  at cut lines, so the nets inside the spine, where its global routes were
  tightest, were not in the estimate.
- The compact and large-table derivatives are not pin-compatible with the
  base revision, so the top level takes their own LEF, views and feed
  points.
- At 7.5 ns the sum in the plan for a path across a core port no longer fits
  with both sides at 3.4 ns. The top level and the cores must agree that
  split again (DR-71, :doc:`integration`).
- The ECO patch now adds the bit-32 flops of the core 2 and 3 input FIFOs,
  which base synthesis drops as unread and the ECO revision's synthesis
  keeps; they hold the age bits of core packets, which the arbiter replaces,
  so they change no output (the equivalence proof of the ECO layout covers
  them).
- The metal change reroutes its nets on all five metal layers, so it changes
  nine masks. Holding it to Metal3 failed in the router (``runs/metal.rst``).
- The shift figures rest on random patterns and a static drop, with no peak
  per shift edge. No test patterns and no fault coverage figure are
  delivered.
- Further weaknesses are described in the run records and in the review
  findings DR-42 to DR-77 (:doc:`design_review`).

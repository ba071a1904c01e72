Workload power of the fast grade (fast-power-1 to fast-power-5)
================================================================

Release 1.7's sign-off of the fast grade read 18.35 mW on the workload
against its goal of 18.1 mW (signoff-14), where release 1.6 had read
16.52 mW (signoff-13). These runs find where the energy went, by the
sign-off's power groups and by phase of the workload run, and record the
layout that mends it.

Each layout was rebuilt in a clone under ``/var/cache`` and its final DEF
compared with the sign-off's by SHA-256; each power figure is the sign-off's
own power check on it (``signoff run signoff/NAME.toml --only power`` with
its own ``--out``), at the typical corner with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - Built at
     - ``final.def``, SHA-256, first 16 digits
   * - base revision, release 1.6
     - 9bf21bc
     - 19dba589e6a3e783, signoff-13's
   * - base revision, release 1.7
     - 6db810d
     - 4c0e09feafd1eff4, signoff-14's
   * - fast grade, release 1.6
     - 9bf21bc
     - 2cf5d3982c75a6cb, signoff-13's
   * - fast grade, release 1.7
     - 6db810d
     - 25c5ed96b7d1..., signoff-14's
   * - fast grade with the input boxes (fast-power-4)
     - d5fc871
     - 5741579d34d1c5fd

The phases are windows of the same runs: the table loading from the start to
the steady traffic's start (``FIGURE steady_start_ns``, 64 cycles after the
first entry arrives, so the window holds the first packets too), and the
traffic from there to the end. The windows are
``signoff/windows/loading.toml`` and ``traffic.toml``; for the release 1.6
layouts and fast-power-4, copies of them were put into the clones. The
release 1.7 layouts' windows ran from configurations equal to these but for
their names.

fast-power-1 and fast-power-2: by group and by phase
----------------------------------------------------

Power in mW over the whole run, and the run's length and energy:

.. list-table::
   :header-rows: 1

   * - Layout
     - Total
     - Clock
     - Sequential
     - Combin.
     - Macro
     - Run (us)
     - Energy (nJ)
   * - base, 1.6
     - 15.325
     - 5.913
     - 6.395
     - 1.534
     - 1.483
     - 147.0
     - 2,253
   * - base, 1.7
     - 15.810
     - 5.578
     - 6.504
     - 2.022
     - 1.705
     - 123.4
     - 1,951
   * - fast, 1.6
     - 16.517
     - 6.361
     - 7.227
     - 1.385
     - 1.545
     - 144.6
     - 2,388
   * - fast, 1.7
     - 18.351
     - 6.568
     - 7.348
     - 2.659
     - 1.775
     - 121.0
     - 2,220

Over the table loading (the first 101.7 us of the release 1.7 runs and
124.9 to 125.0 us of release 1.6's):

.. list-table::
   :header-rows: 1

   * - Layout
     - Total
     - Clock
     - Sequential
     - Combin.
     - Macro
     - Window (us)
     - Energy (nJ)
   * - base, 1.6
     - 13.320
     - 5.678
     - 5.849
     - 1.339
     - 0.454
     - 125.0
     - 1,665
   * - base, 1.7
     - 13.526
     - 5.305
     - 5.853
     - 1.883
     - 0.485
     - 101.8
     - 1,377
   * - fast, 1.6
     - 14.465
     - 6.118
     - 6.670
     - 1.179
     - 0.497
     - 124.9
     - 1,807
   * - fast, 1.7
     - 16.038
     - 6.289
     - 6.685
     - 2.537
     - 0.527
     - 101.7
     - 1,631

Over the traffic:

.. list-table::
   :header-rows: 1

   * - Layout
     - Total
     - Clock
     - Sequential
     - Combin.
     - Macro
     - Window (us)
     - Energy (nJ)
   * - base, 1.6
     - 26.713
     - 7.247
     - 9.504
     - 2.637
     - 7.324
     - 22.0
     - 589
   * - base, 1.7
     - 26.583
     - 6.863
     - 9.588
     - 2.676
     - 7.456
     - 21.6
     - 575
   * - fast, 1.6
     - 29.572
     - 7.897
     - 10.774
     - 2.696
     - 8.205
     - 19.7
     - 582
   * - fast, 1.7
     - 30.588
     - 8.042
     - 10.869
     - 3.306
     - 8.371
     - 19.3
     - 590

The fast grade's release 1.6 layout drew 14.47 mW while the tables loaded,
not the 7.0 mW that the shorter run would need to explain the rise alone.
Played on the release 1.6 layout, the release 1.7 run would have taken
14.465 mW x 101.711 us + 29.572 mW x 19.272 us = 2,041 nJ, 16.87 mW. So
the shorter loading raised the average by 0.35 mW (16.52 to 16.87 mW), and
the release 1.7 layout by another 1.48 mW (to 18.35 mW): 1.57 mW more while
the tables load, 1.36 mW of it combinational, and 1.02 mW more in the
traffic, 0.61 mW of it combinational.

Where the combinational power went
----------------------------------

The sign-off's instance list (``power/instances.tsv``) put the rise on the
buffers and inverters behind the input data pins. The bench's input driver
(``tb/input_driver.sv``) sets bits 8 to 39 of each input's data to a new
random value on every cycle in which it does not offer a packet, so 256 of
the 320 data pins move about 0.44 times a cycle all through the run, table
loading included. What these pins drive toggles with them, up to the FIFO
entries' registers, whose clocks are gated.

``flow/input_wires.py`` follows each data pin through buffers, inverters and
delay cells to the FIFO entries, and sums those nets' extracted capacitance
(wire and pins, the port's own net left out as the sign-off's power check
leaves it) and their switching power at the sign-off's toggle rates
(0.5 C V^2 a toggle, 1.2 V). It also gives the distance from the middle of
each port's data pins to the middle of its FIFO's registers:

.. list-table::
   :header-rows: 1

   * - Layout
     - Link FIFOs' distance from their pins (um)
     - Core FIFOs' distance (um)
     - Capacitance (pF)
     - Switching (mW)
   * - base, 1.6
     - 132 to 1,188
     - 128 to 491
     - 24.20
     - 0.719
   * - base, 1.7
     - 700 to 1,196
     - 46 to 481
     - 43.33
     - 1.234
   * - fast, 1.6
     - 295 to 909
     - 91 to 446
     - 14.98
     - 0.504
   * - fast, 1.7
     - 1,177 to 1,413
     - 64 to 489
     - 51.38
     - 1.710
   * - fast, with the input boxes
     - 91 to 102
     - 111 to 125
     - 5.95
     - 0.211

The plan puts each input FIFO at its port's edge, with the link FIFOs in the
south band and the head register driving the long wires to the arbiter
(plan, Floorplan). The placer had pulled all four link FIFOs of the release
1.7 fast grade 1.2 to 1.4 mm up from the south edge, towards the arbiter, so
the moving input data ran those wires and the head registers, whose outputs
change only on transfers, stood beside the arbiter. The buffers on those
nets, and the inverter pairs that repair added to drive them, make up most
of the 1.27 mW of combinational rise. The release 1.6 layout had three of
its four link FIFOs within 0.53 mm of their pins. The netlist's other
differences between the releases (the gated handshake outputs and the
register port) are a few cells.

The clock group, the rest of the rise (0.17 mW in the loading, 0.15 mW in
the traffic), follows the fast grade's clock tree of release 1.7; it was not
traced further.

Release 1.6's gap to the base revision's energy per cycle
---------------------------------------------------------

Release 1.4 read the fast grade 0.84 mW under the base revision's energy per
cycle scaled to 7.5 ns. On the release 1.6 layouts, by group, the base
revision scaled by 8.5 / 7.5 gives clock 6.70, sequential 7.25,
combinational 1.74 and macro 1.68 mW, against the fast grade's 6.36, 7.23,
1.39 and 1.55 mW. The macro group scales less: the tables load through the
register port at the same ``clk_reg`` rate in both levels, and the SRAMs drew
0.454 and 0.497 mW while they loaded. The combinational gap,
0.35 mW, is about that of the input data nets (the base revision's
0.72 mW scaled is 0.81 mW against the fast grade's 0.50 mW). The clock gap,
0.34 mW, was not traced.

fast-power-3: a check of the script
-----------------------------------

``flow/input_wires.py`` stopped with ``FAIL no input_fifo_ports in
flow/settings_fast.tcl`` and exit status 1 when given a settings file
without the port list, and with ``FAIL net net11111 has no capacitance`` when
given a SPEF file cut short after 5,000 nets.

fast-power-4: the FIFOs held at their pins
------------------------------------------

Commit d5fc871 has global placement put each input FIFO's registers and
clock gates into an inclusive region as wide as its input pins plus 12 um
and 120 um deep from the core's edge, in the fast grade alone
(``input_region_depth`` in ``flow/settings_fast.tcl``; other cells may stand
in the boxes too). The fast grade was laid out again from the floorplan on
(``make fast-layout``, four threads for placement, the flow's for the tree
and routing), in a clone of 6db810d with the flow files of d5fc871 (its
settings file differed in a comment alone; signoff-16 rebuilt the layout
at d5fc871 byte for byte).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 layout
     - With the input boxes
   * - flow, after placement repair: worst slack (ns), overflow
     - -0.912, 78 tracks
     - -0.646, 21 tracks
   * - flow, final: setup and hold WNS (ns)
     - +0.057, +0.097 (fast)
     - +0.320, +0.089 (fast)
   * - sign-off: setup, hold slack (ns)
     - +0.066, +0.097
     - +0.337, +0.094
   * - sign-off: clock skew (ns), port skew (ns), clock slew (ps)
     - 0.135, 0.067, 89
     - 0.187, 0.094, 85.6
   * - workload power (mW), whole run
     - 18.351
     - 17.476
   * - clock, sequential, combinational, macro (mW)
     - 6.568, 7.348, 2.659, 1.775
     - 7.069, 7.370, 1.262, 1.775
   * - table loading (mW): total; clock, combinational
     - 16.038; 6.289, 2.537
     - 14.971; 6.768, 0.978
   * - traffic (mW): total; clock, combinational
     - 30.588; 8.042, 3.306
     - 30.726; 8.658, 2.761
   * - input data nets: capacitance, switching
     - 51.38 pF, 1.710 mW
     - 5.95 pF, 0.211 mW
   * - flow: cells after placement repair, final cells
     - 29,970; 33,615
     - 30,108; 34,294

The combinational group fell by 1.40 mW and the clock group rose by
0.50 mW; the loading fell by 1.07 mW and the traffic rose by 0.14 mW, where
the clock's rise of 0.62 mW outweighs the combinational fall. The tree now
reaches the eight FIFOs at the two edges, and its buffers (the cells named
by the tree builder) count 139 more ``sg13g2_buf_8``, 207 more
``sg13g2_buf_2`` and 231 fewer ``sg13g2_buf_4``. The rise in the clock was
not reduced.

signoff-16 (:doc:`signoff_16`) rebuilt this layout byte for byte and met
the power goal, but the project's clock report on it read an insertion
delay of 1.538 ns against the plan's 1.5 ns. The balance's log of
fast-power-4 shows the same late end; the clock report was not run on that
layout before signoff-16.

fast-power-5: room for the routed balance
-----------------------------------------

The routed balance started at 1.351 to 1.574 ns and left the five leaves of
output queue 2's entry 6 (core 2's queue, in the north band east of the
core 2 FIFO's box) at 1.53 ns, set aside after each round. Above them a
``sg13g2_buf_4`` mid buffer behind the entry's clock gate drives five leaf
buffers over 0.08 pF. Resized in a session on the final database with the
clock report's parasitics, that buffer at ``sg13g2_buf_8`` took 0.073 ns off
the entry's registers, at ``sg13g2_buf_16`` 0.044 ns, and all five leaves at
``sg13g2_buf_8`` another 0.038 ns. The balance's search for room
(``room_for`` in ``flow/clock_balance.tcl``, on the routed database before
the balance) found none for the larger mid buffer within the reach of
20 um, and found it at 40 um. Commit e78e841 sets ``balance_reach`` to
40 um in the fast grade's settings; every other level keeps 20 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - fast-power-4 (signoff-16)
     - fast-power-5
   * - routed balance: sizes refused for room, rounds 1 to 3
     - 14, 15, 13
     - 6, 0, 3
   * - clock report, slow corner: skew, insertion (ns)
     - 0.187, 1.538
     - 0.144, 1.496
   * - sign-off: setup, hold slack (ns)
     - +0.337, +0.094
     - +0.311, +0.096
   * - sign-off: clock skew (ns), port skew (ns), clock slew (ps)
     - 0.187, 0.094, 85.6
     - 0.144, 0.061, 85.6
   * - workload power (mW): total; clock
     - 17.476; 7.069
     - 17.516; 7.111
   * - input data nets: capacitance, switching
     - 5.95 pF, 0.211 mW
     - 5.95 pF, 0.211 mW
   * - flow: final cells, cell area
     - 34,294; 776,895 um2
     - 34,278; 775,743 um2
   * - ``final.def``, SHA-256, first 16 digits
     - 5741579d34d1c5fd
     - b6f1b4f7a645e866

The layout was made in the clone of fast-power-4 with the settings of
e78e841 but for a comment (``make fast-layout``; signoff-17 rebuilt it at
e78e841 byte for byte), and its figures are the sign-off's power,
slack, electrical and clocks checks and the project's clock report. The
insertion delay is 0.004 ns under its limit. signoff-17 signs the fast grade
off at e78e841 (:doc:`signoff_16`).

Large-table derivative layout (large-1 to large-11)
===================================================

The large-table derivative ``spike_router_large`` is the metal revision's
function with every table twice as deep on 1024-word SRAMs, at 8.5 ns in its
own 4:3 outline at 52% starting utilization. Its floorplan keeps the base
revision's rows (the plan's Large-table derivative section gives the route
demand that chose it), so the runs below differ mainly in the clock tree,
the outline's last sites and the spare cells. Placement timing is at the
slow corner with ideal clocks. Global-route overflow is counted against the
capacity that the router's layer adjustments leave, so a few tracks over it
still route, and every run below routed with no violation. Clock figures are
the routed balance's own, at the slow corner, and the project's clock report
agreed with them where it was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Spares
     - Global route overflow
     - Tree stage latest
     - Routed arrivals (ns)
     - Setup / fast hold (ns)
   * - large-1
     - first layout: base tree, root at the channel's west edge, spare
       reach 134 um
     - 675 in 75 clusters
     - 140 tracks
     - 1.611 ns
     - 1.340 to 1.520
     - +0.234 / +0.073
   * - large-2
     - root at the channel's middle, trunk and root nets of double width
     - as large-1
     - 123 tracks
     - 1.557 ns
     - 1.334 to 1.530
     - +0.219 / +0.045
   * - large-3
     - every branch net of double width, late delay buffers taken out in
       the routed balance
     - as large-1
     - not recorded
     - 1.549 ns
     - 1.310 to 1.593 at the balance's start; stopped in the balance on a
       destroyed cell
     - not reached
   * - large-4
     - only the trunk of double width
     - as large-1
     - 107 tracks
     - 1.512 ns
     - 1.290 to 1.475
     - +0.250 / +0.092
   * - large-5
     - a root at the middle of each half of the die
     - as large-1
     - not run
     - 1.556 ns
     - stopped at the tree stage
     - not reached
   * - large-6
     - balance reach 40 um and four rounds
     - as large-1
     - 107 tracks
     - 1.512 ns
     - 1.290 to 1.474
     - +0.250 / +0.091
   * - large-place-2
     - placement density 0.45 in place of 0.62
     - 684 in 76 clusters
     - 14 tracks
     - 1.514 ns
     - 1.339 to 1.501 after three rounds
     - stopped by hand
   * - large-7
     - core three sites narrower (52.00%), spare reach 132 um
     - 693 in 77 clusters, 2.06%, 152.8 um
     - 56 tracks
     - 1.532 ns
     - 1.325 to 1.487
     - +0.325 / +0.059
   * - large-8
     - eight spare kinds, reach 128 um
     - 648 in 81 clusters
     - 16 tracks
     - 1.516 ns
     - 1.348 to 1.505 at the start, 1.337 to 1.653 after four rounds
     - +0.375 / +0.060
   * - large-9
     - from large-8's routes: the balance keeps each driver within the
       fanout limit and stops after a round that routes worse
     - as large-8
     - as large-8
     - as large-8
     - 1.349 to 1.550 after one round
     - +0.210 / +0.083
   * - large-10
     - root 38% across the channel, balance without the insertion aim and
       with delays above a stuck leaf's parent
     - as large-8
     - 20 tracks
     - 1.480 ns
     - 1.250 to 1.493 at the start, 1.371 to 1.510 after four rounds
     - +0.248 / +0.102
   * - large-11
     - as large-10, the balance stops at 0.18 ns of skew (the released
       layout, commit 1ac4b14)
     - 648 in 81 clusters, 1.95%, 281.7 um (delay kind)
     - 20 tracks
     - 1.480 ns
     - 1.313 to 1.488 after one round
     - +0.248 / +0.101

Floorplan and congestion
------------------------

The first placement (large-1) placed 30,109 cells at 53.40% and gave
+0.071 ns with ideal clocks. Its worst path is the 1024-word read of
population bank 3 into its capture flop (7.694 ns of clock-to-output with
the derate, 0.320 ns of setup), which the SRAM clock offsets of the tree
stage then pay for. The congestion map of that placement
(``runs/large-place-1_congestion.png``) shows the logic packed into the west
half of the centre channel and the spine's middle, between the axon and
sparse banks on the west and the population fetch, while the east half of
the spine and channel stays nearly empty. The demand estimate placed every
unit at one point and did not foresee that packing. The global route still
found the design routable (the tightest tile asks for 98% of what detailed
routing fills with ease) and detailed routing was clean in every run.
Placement at a density of 0.45 (large-place-2) spread the logic and cut the
overflow from 107 to 14 tracks, but it lengthened the clock tree and the
routed insertion delay stayed at 1.50 ns, so the density stays at 0.62.

Clock tree
----------

The base tree, with its root at the channel's west edge, came out at
1.520 ns once routed (large-1). The latest branches at the tree stage were
the capture gates of population banks 1 and 3 at the spine's east end, up to
1,550 um from the root. Moving the root to the channel's middle (large-2)
cut the tree stage's latest to 1.557 ns, but the wide root net slowed the
root from 0.13 to 0.21 ns. Widening every branch net (large-3) made it worse
(1.593 ns at the routed start), because on those nets the buffer's drive,
not the wire, sets the delay. With the trunk alone widened (large-4), the
routed start was 1.505 ns, and the balance, which now takes out delay
buffers that the tree stage put above branches that come out latest once
routed, reached 1.475 ns with 0.185 ns of skew. A root in each half of the
die (large-5) put the spine's middle furthest from either root (1.556 ns at
the tree stage) and was dropped.

large-3 stopped in the balance when a delay buffer that had been taken out
was still on the round's list of cells to route again. The balance now
keeps the changed cells by name.

The spare fix (large-7, large-8) changed the placement, and the latest sinks
at the tree stage moved to link 4's output queue in the south band and core
0's FIFO in the north band, both near the channel's west edge. On large-8
the routed start was 1.348 to 1.505 ns, and four rounds of the balance made
it worse (1.653 ns): taking out a delay buffer moves its loads onto a net
that was already full, which the old wires don't show. The balance now keeps
each driver within the fanout limit and stops after a round that routes
worse (large-9), but its first round still went from 1.505 to 1.550 ns.
That aim was dropped.

With the root at the channel's middle the latest sinks were near the
channel's west edge, and with it at the west edge they were at the spine's
east end, so the root was moved to 38% of the way across (large-10). The
tree stage's latest sink fell to 1.480 ns, and the routed start was 1.250
to 1.493 ns. The earliest leaves, under one buffer in the spine, found no
room for a delay of their own, so the balance may now put a delay above
their parent. In large-10 the balance brought the skew to 0.139 ns, but
every rerouted round moved the late end later (1.490 ns on the old wires,
1.521 ns routed), and it ended at 1.510 ns. In large-11 the balance stops at
0.18 ns of skew, and one round gave 1.313 to 1.488 ns, which the project's
clock report confirmed (skew 0.175 ns, insertion 1.488 ns, at the slow
corner; 0.107 and 0.686 ns at the fast corner).

Spare cells
-----------

The base revision's nine kinds in clusters a 132 um reach apart need 75 to
77 clusters on this die, because the spine, the channels and the bands are
each taller than one cluster's reach. On large-1 (reach 134 um) that was
1.98% of 34,154 placed logic cells with every cell within 148.6 um. On
large-7 (reach 132 um, the narrower core) it was 693 spares, 2.06%, and a
repair buffer placed after the clusters stood 152.8 um from two kinds, so
both limits failed. The buffer kind is left out of the derivative, since
the delay cell is a buffer too, and the clusters are laid at 128 um: 81
clusters of eight, 648 spares (large-8).

On large-11 that gave 1.95% of 33,224 placed logic cells, but one cell was
273.7 to 281.7 um from the nearest spare of each kind (277.9 um from an
inverter): the scan-out buffer of chain 6, which the stitching places beside
the chain's last flop in the north-east corner and which repair later moved
to the empty band over population bank 1, where the clusters laid on the
placement reach no cell. The three attempts (reach 134 um, reach 132 um on
the narrower core, eight kinds at 128 um) leave the reach failing, so it is
listed in ``signoff/pending`` with this figure. Its cause is that the
clusters cover the placed cells and not the empty bands between the macro
rows, where repair may still put a cell. With that buffer moved back beside
the last flop in a copy of the final DEF, every cell was within 139.0 um of
each kind.

What was not checked
--------------------

The runs were judged on the flow's own reports and, for large-6, large-7
and large-11, on ``make large-checks``. The sign-off ran on the layout of
large-6 without the bench, power, IR drop and DRC checks, and passed all 19
of those it ran (run so-large-try). large-place-2's layout was stopped
before its final stage. On the placement of large-11, one run of
``flow/liberty_compare.tcl`` at the fast corner (``make
large-liberty-compare``) timed hold on 602 endpoints with the kit's and the
platform's standard-cell Liberty: the platform's read 0.000 to 0.025 ns more
slack, 0.004 ns on average, and never less (run liberty-compare-2).

Compact derivative floorplan (compact-place-1 to compact-place-5, compact-1)
===========================================================================

The compact derivative ``spike_router_compact`` is the fast grade's RTL at
the base revision's 8.5 ns in a 4:3 outline at 65% or more starting
utilization. Its floorplan was designed from the route demand that
``flow/cut_demand.py`` counts on the netlist (``make compact-demand``, the
plan's Compact derivative section), and each idea was judged at placement
and global routing before the first layout. Placement timing is at the slow
corner with ideal clocks, scan flops, clock gates, 5% derate and 0.25 ns
uncertainty, before any timing repair. Global-route overflow is counted
against the capacity that the router's layer adjustments leave (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15), so a few tracks over it still route,
and the router's own verdict is given beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Utilization, placed
     - Placement overflow
     - Placement WNS
     - Global route
   * - compact-place-1
     - base bands, axon banks in the spine's east end (commit 92cd75c)
     - 67.51%
     - 1,952 tracks on 1,083 edges
     - -0.310 ns, 9 endpoints
     - not run
   * - compact-place-2
     - upright pairs, sparse banks side by side at the west end (working
       tree before 52c35fb)
     - 67.48%
     - 40 tracks on 25 edges
     - +0.334 ns
     - 263 tracks, +0.499 ns
   * - compact-place-3
     - upright pairs, sparse banks split under the pairs (52c35fb)
     - 67.37%
     - 11 tracks on 11 edges
     - +0.129 ns
     - 30 tracks, +0.932 ns
   * - compact-place-4
     - as place-3, keep-out at one fifth of the die (99d3918 with the kit's
       Liberty)
     - 67.39%
     - 10 tracks on 9 edges
     - +0.040 ns
     - not run
   * - compact-place-5
     - as place-4, timed with the sign-off's standard-cell Liberty (99d3918)
     - 67.38%
     - 7 tracks on 7 edges
     - +0.409 ns
     - 26 tracks, +1.099 ns
   * - compact-1
     - as place-5, core 1,851.36 x 1,379.70 um (38b51d9)
     - 67.67%
     - 2 tracks on 2 edges
     - +0.242 ns
     - 7 tracks, +1.047 ns, routed clean

Every global route above was judged routable by the router (no area over
100% of what detailed routing fills). Setup at global route is after the
stage's repair, with propagated clocks. The congestion maps of the first
three placements (``compact-place-1_congestion.png`` to
``compact-place-3_congestion.png``) come from ``flow/picture_maps.tcl``,
which routes each placed DEF globally again with the router's layers and
reductions. The macros and the keep-out read as full there, because their
routing layers are blocked.

Population rows (compact-place-1)
---------------------------------

Two population banks side by side leave a 285 um channel in a core
1,854 um wide. Scaling the base revision's bands would have left 66% and
69% of the two channels' tracks to the counted nets alone, and a spine of
246 um holding 84% of its area in cells, so the first placement kept the
rows but moved the axon banks into the spine's east end. It overflowed by
1,952 tracks, mostly east to west beside the axon banks, where the lookup
and the capture flops of banks 1 and 3 shared two strips of 111 and 141 um
(runs/compact-place-1_congestion.png). Nine endpoints failed, all at the
south:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack
   * - SRAM address and enable (sparse banks)
     - 7
     - -0.31 ns (``u_sparse.g_bank[0]``, ``A_MEN``)
   * - SRAM read control (``u_sparse.bank_read``)
     - 1
     - -0.29 ns
   * - walkers' step loop (``fetch_active``)
     - 1
     - -0.07 ns

The rows were given up for a floorplan whose macro walls run along the
traffic instead of across it.

Upright pairs (compact-place-2, compact-place-3)
------------------------------------------------

The population banks were turned a quarter and stood back to back in two
pairs beside a north-south spine, with the axon banks upright at the east
edge over the keep-out's columns. Placement then overflowed by 40 tracks and
met timing with +0.334 ns. The global route overflowed by 263 tracks, almost
all on Metal2 and Metal4 between x 800 and 1,000 um in the south band, where
every net from the link units and the sparse banks had to pass the 307 um
left between the sparse banks (side by side at the west end, as in the base
revision) and the east pair's foot. Place-3 split the sparse banks, one under
each pair, where the pairs block the routing layers anyway, which opened the
spine's whole south edge. The global route then overflowed by 30 tracks, all
but two of them single tracks in the spine's middle, and setup after the
stage's repair was +0.932 ns.

Keep-out and Liberty (compact-place-4, compact-place-5)
-------------------------------------------------------

The floorplan had rounded the keep-out up by one site where one fifth of the
die width is already a whole number of sites, so the derivative's core was
made one site narrower to hold 65% with the true keep-out (DR-73). On
place-4 the standard-cell Liberty was compared (the plan, Standard-cell
Liberty): the flow platform's, which the sign-off reads, gave every one of
840 endpoints 0.000 to 0.259 ns more slack than the kit's. With the flow
timed on the platform's (place-5), the tree took the sparse banks 0.35 and
0.24 ns ahead of their registers, where place-3 had given them no offset,
and the global route ended with 26 tracks over, all single tracks in the
spine's middle, and none over the pairs (DR-75).

Against the estimate: the cut-line count put the most demand on Metal5 over
the west pair (57% of the tracks clear of the via stacks) and 33% on the
spine's south edge, and the global route overflowed on neither. Its tight
tiles were in the middle of the spine, where the walkers, the crossbar and
the population fetch exchange most of their nets (160 between the crossbar
and walker 0 alone). Those nets stay inside one region, so the cut lines
don't count them, and the router's verdict asked 94% to 95% there of what
detailed routing fills with ease.

First layout (compact-1)
------------------------

The core was then frozen at 1,851.36 x 1,379.70 um, 65.28%, to keep about
6,800 um2 of cells in hand (DR-74). The whole layout took 14 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 29,724 cells, 67.67%, 54 spare clusters of 486 cells, overflow 2
       tracks, setup +0.242 ns with ideal clocks, no failing endpoint of
       any class
   * - placement, SRAM slack
     - inputs +0.44 to +6.10 ns, reads +0.56 to +1.07 ns
   * - clock tree and repair
     - setup -0.934 ns before repair and +0.990 ns after, hold +0.178 (slow)
       and +0.100 ns (fast)
   * - global route
     - 7 tracks over the reduced capacity, routable, setup +1.047 ns, hold
       +0.205 and +0.100 ns
   * - detailed route
     - no violation, no antenna violation
   * - routed clock balance
     - register arrivals 1.301 to 1.478 ns, skew 0.177 ns (0.270 before)
   * - final
     - 34,020 cells, 773,167 um2, 70.27% with repair cells, setup
       +0.916 ns, hold +0.168 (slow) and +0.071 ns (fast)

The figures are the flow's own, in its extraction. The sign-off's figures
are in the derivative's sign-off record.

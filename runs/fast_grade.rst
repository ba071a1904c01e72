Fast grade closure (fast-place-1, fast-1, fast-2)
=================================================

The fast grade ``spike_router_fast`` is the metal revision's RTL laid out
anew with ``clk_core`` at 7.5 ns. It keeps the base revision's floorplan,
settings and flow, and only its constraints (``constraints/fast/``) and
``flow/settings_fast.tcl`` differ. Two layouts were built. Each stage's
database stays in ``build/fast/pnr``, so the second run restarted at the
clock tree. Failing paths are sorted by class with ``flow/path_classes.tcl``,
which also gives each SRAM's input and read slack.

Placement (fast-place-1)
------------------------

Synthesis at 7.5 ns gave 23,007 cells (commit 5ba234f), and placement
29,923 cells at 54.2% utilization. The placed timing is taken at the slow
corner with scan flops, clock gates, 5% derate and 0.25 ns uncertainty, with
ideal clocks and before any timing repair:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack
     - Worst path
   * - walkers' step loop
     - 145
     - -0.486 ns
     - population bank 1 capture flop to a walker's fetch index
   * - SRAM address, enable and write data
     - 12
     - -0.297 ns
     - population bank 1 capture flop to sparse bank 0's address
   * - SRAM read into its capture flop
     - 6
     - -0.046 ns
     - population bank 1 read data into its capture flop
   * - ports, crossbar and credits, ECO and metal functions, resets
     - 0
     -
     -

In all 163 endpoints fail, with a TNS of -33.75 ns. Every failing path starts
at an SRAM or at a population capture flop. The deal path runs from the
capture flops through the walkers' choice and the sparse request into a
sparse bank's address in one cycle, about 37 cells deep, and no added cycle
is allowed on it. The ports keep 0.43 ns or more at placement.

First layout (fast-1)
---------------------

The first layout ran the base revision's flow unchanged (commit 5407e3c).
Repair after the tree met every class in the flow's estimate (setup WNS
from -3.52 ns before repair to +0.075 ns, 1,506 buffers removed, 1,130
inserted and 2,585 cells resized), and detailed routing left no violation.
The clock tree took each SRAM ahead of its registers by what its input
setup could spare before repair:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Offset
     - Input setup before repair
     - Read
   * - axon banks
     - 0.42 ns
     - +4.04 ns
     - +0.42 ns
   * - population banks
     - 0.33 to 0.51 ns
     - +0.32 ns
     - +0.16 ns
   * - sparse bank 0
     - -0.07 ns
     - -0.40 ns
     - +0.02 ns
   * - sparse bank 1
     - +0.01 ns
     - -0.33 ns
     - +0.14 ns

The sign-off's timing (run ``so_fast_t1``, ``--only timing``) passed with a
setup slack of +0.017 ns and a hold slack of +0.097 ns. The worst path is a
sparse bank's read into its capture flop, with the macro clocked 0.12 ns
after its registers, since the clock balance after routing moved the
registers and not the SRAM's own buffer::

  1.5292 ^ u_sparse.g_bank[1].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
  8.2825 ^ u_sparse.g_bank[1].captured[2]$_DFF_P_/D (sg13g2_sdfrbpq_2)
  8.2998   data required time
  0.0174   slack (MET)

The same layout's inputs to the sparse banks read +0.229 and +0.278 ns in
the sign-off's setting, so the two sides of those macros were out of
balance by about 0.2 ns. The flow's own timing reads the logic paths up to
0.25 ns worse than the sign-off, because the flow reads the kit's standard
cell Liberty (revision 0.1.4) and the sign-off the flow platform's copy
(revision 0.1.3), and the offset is chosen before repair.

A whole sign-off of this layout passed 28 checks, with the kit's main and
extra DRC rules clean in 2,226 s and 16.77 mW on the workload. It failed
``structure``, because the metal revision's allowance for unread age bits
of cores 2 and 3 matched nothing in the new netlist, which stores them, and
``record``, which has no row before a recorded run. The allowance was
dropped from ``signoff/spike_router_fast.toml``.

Least SRAM offset (fast-2)
--------------------------

``flow/settings_fast.tcl`` now asks for an offset of at least 0.1 ns on
every SRAM (``sram_offset_min``, commit 507b228), so that the input side of
the sparse banks is repaired after the tree rather than taken from the read.
The base revision's setting is empty, and its layouts are unchanged (a
rebuild of all three revisions gave DEF files equal to release 1.3's).

.. list-table::
   :header-rows: 1

   * - Figure
     - fast-1
     - fast-2
   * - setup after the tree, flow's estimate
     - +0.075 ns
     - +0.205 ns
   * - setup after detailed routing, flow's timing
     - +0.087 ns
     - +0.221 ns
   * - setup after the routed clock balance, sign-off's parasitics, flow's timing
     - -0.065 ns
     - +0.210 ns
   * - sign-off setup slack
     - +0.017 ns
     - +0.226 ns
   * - sign-off hold slack
     - +0.097 ns
     - +0.104 ns
   * - sparse bank offsets, slow corner
     - -0.12 and -0.11 ns
     - +0.20 and +0.09 ns
   * - sparse bank input and read slack, flow's timing
     - -0.012 / +0.012 and +0.035 / -0.001 ns
     - +0.452 / +0.344 and +0.555 / +0.210 ns
   * - ``clk_core`` skew and insertion, slow corner
     - 0.178 and 1.436 ns
     - 0.139 and 1.430 ns
   * - hold guard after the clock balance, slow and fast
     - +0.261 and +0.076 ns, no cell
     - +0.264 and +0.086 ns, no cell
   * - cells after fill, cell area
     - 33,991, 772,506 um2
     - 33,500, 769,041 um2

In fast-2 no endpoint of any class fails in the flow's timing on the
sign-off's parasitics, and the worst path is again a sparse bank's read, at
+0.226 ns in the sign-off's timing. No RTL change, no macro move and no
placement setting was needed, so the floorplan is the base revision's.
The port paths keep +0.45 ns (link inputs), +1.09 ns (link outputs),
+1.03 ns (core inputs) and +1.69 ns (core outputs) in the sign-off's
parasitics and Liberty.

Fill (fill-2)
-------------

``make fast-fill-estimate`` filled a copy of the fast-2 layout as in run
fill-1 and timed it at 7.5 ns. The setup figures are the flow's timing,
which reads +0.210 ns without fill.

.. list-table::
   :header-rows: 1

   * - Fill
     - Fill shapes
     - ``clk_core`` insertion, slow
     - Skew, slow
     - Setup WNS
     - Hold WNS, fast
   * - none
     - 0
     - 1.430 ns
     - 0.139 ns
     - +0.210 ns
     - +0.086 ns
   * - everywhere
     - 229,104
     - 1.495 ns
     - 0.179 ns
     - +0.188 ns
     - +0.078 ns
   * - 2 um clear of clock wires, on their layer and the next
     - 199,320
     - 1.437 ns
     - 0.144 ns
     - +0.209 ns
     - +0.085 ns

Fill everywhere leaves the insertion 0.005 ns under its limit, so the top
level's fill must keep 2 um clear of the clock wires on the fast grade as
on the other revisions. The first try of this estimate timed the fast
layout with the base revision's constraints, because the estimate's clock
report did not get the level's constraint files. Its setup figures were
wrong and were dropped, and the make rule was fixed.

Not done
--------

- Only one setting changed between the two layouts, so no other cause was
  separated. The 0.1 ns floor was set from fast-1's measured slack, not
  swept.
- The flow's Liberty and the sign-off's differ by revision, as above. The
  released revisions keep the kit's, and so does the fast grade.

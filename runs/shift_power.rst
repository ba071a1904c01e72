Scan shift power and IR drop (shift-1)
======================================

In scan shift the chains move a new bit into every flop at each 40 ns edge,
``scan_en`` holds every clock gate open, and the SRAMs see whatever the
shifting flops drive onto their enables. The sign-off judges power and IR
drop on the functional workload alone, so shift was not analysed before
(DR-39). ``make shift-power`` measures it on one revision's routed netlist
and layout, and ``make signoff`` now runs it on all three. This run took the
three layouts of signoff-7, rebuilt at commit 18887a3 (whose layout flow is
that of 5b58e92), with the check as committed in c16444b.

How the figures are made
------------------------

The testbench (``tests/shift_power_tb.sv``) runs the routed netlist with the
kit's cell models, as the scan shift check does, with ``test_mode`` and
``scan_en`` at 1 and both clocks in phase at 40 ns. It resets every flop
through ``test_mode``, then shifts three loads of random bits into all eight
chains, each as long as the longest chain, with one capture cycle
(``scan_en`` at 0) between loads. The first load fills the chains from reset
and is left out. The activity of the second and third loads and the capture
between them (2,325 cycles, 93.0 us) is dumped as a VCD of every cell pin.
Monitors on every scan flop and clock gate count the flops' changes on the
shift edges and the edges that each gate passes, and the run fails when a
gate misses an edge or the flops change at fewer than 0.40 or more than 0.60
of the shift edges.

``flow/shift_power.tcl`` then reads the final DEF in OpenROAD with each
corner's Liberty, ``constraints/shift.sdc``, the sign-off's extraction
(``flow/signoff_parasitics.tcl``: nominal at the typical corner, capacitance
times 1.12 at the slow and 0.88 at the fast corner) and the VCD. It fails
when fewer than 99% of the cell pins take an activity, or a group line of a
power report does not read. Each rail is then solved with
``analyze_power_grid``, fed at the 537 VDD and 530 VSS points of the sign-off
(``signoff/spike_router_power.toml``), each a 10 um square around its point,
the width of the top level's TopMetal2 strap. The drop is judged at the
typical corner and at the corner that gives the most power, against 3% of
1.2 V (36 mV). A second run solves the same rails on the workload activity
that the sign-off's power check wrote for the same revision, at the typical
corner, so the figures stand side by side.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
   * - flops changing at each shift edge
     - 0.484 of 8,220
     - 0.480 of 8,226
     - 0.480 of 8,226
   * - clock gates passing every shift edge
     - 293 of 293
     - 293 of 293
     - 293 of 293
   * - cell pins with an activity, and switching
     - 100%, 84.1%
     - 100%, 85.1%
     - 100%, 85.1%
   * - shift power, typical corner (mW)
     - 31.16
     - 30.86
     - 30.87
   * - clock, sequential, combinational, macro (mW)
     - 5.51, 17.51, 3.41, 4.72
     - 5.52, 17.48, 3.41, 4.46
     - 5.52, 17.48, 3.41, 4.46
   * - shift power, fast corner, the most (mW)
     - 38.40
     - 38.03
     - 38.03
   * - clock, sequential, combinational, macro (mW)
     - 6.79, 21.27, 4.03, 6.30
     - 6.80, 21.23, 4.03, 5.98
     - 6.80, 21.23, 4.03, 5.98
   * - shift power, slow corner (mW)
     - 26.00
     - 25.76
     - 25.76
   * - leakage, typical, fast and slow (uW)
     - 12.4, 19.4, 34.7
     - 12.5, 19.5, 34.8
     - 12.5, 19.5, 34.8
   * - shift drop VDD, typical (mV)
     - 0.28 (0.024%) at (855.36, 325.08)
     - 0.28 (0.023%), same point
     - 0.28 (0.023%), same point
   * - shift drop VSS, typical (mV)
     - 0.31 (0.026%) at (375.36, 215.46)
     - 0.31 (0.026%), same point
     - 0.31 (0.026%), same point
   * - shift drop VDD, fast (mV)
     - 0.30 (0.025%) at (493.68, 211.68)
     - 0.30 (0.025%) at (501.12, 211.68)
     - 0.30 (0.025%) at (501.12, 211.68)
   * - shift drop VSS, fast (mV)
     - 0.32 (0.027%) at (375.36, 215.46)
     - 0.32 (0.027%), same point
     - 0.32 (0.027%), same point
   * - workload power, typical corner (mW)
     - 15.44
     - 15.49
     - 15.49
   * - workload drop VDD, typical (mV)
     - 1.06 (0.088%) at (1371.60, 15.12)
     - 1.06 (0.088%), same point
     - 1.06 (0.088%), same point
   * - workload drop VSS, typical (mV)
     - 1.27 (0.105%) at (1352.16, 11.34)
     - 1.27 (0.106%), same point
     - 1.27 (0.106%), same point
   * - run time: simulation, shift analysis, workload analysis (s)
     - 137, 214, 127 (8.0 min)
     - 115, 210, 131 (7.6 min)
     - 150, 235, 108 (8.2 min)

Every drop is a Metal1 rail pin (the worst cell is a filler in each case),
and coordinates are in um. The base revision's run printed::

  shift_power: PASS flop toggle rate, 0.484 of the flops change at each shift edge (9247676 toggles over 2324 shifts), 0.40 to 0.60 wanted
  shift_power: shift power at typ corner 31.156 mW (clock 5.515, sequential 17.509, combinational 3.411, macro 4.722, leakage 0.0124)
  shift_power: shift power at fast corner 38.395 mW (clock 6.794, sequential 21.271, combinational 4.031, macro 6.299, leakage 0.0194)
  shift_power: the fast corner gives the most power in shift
  shift_power: PASS shift IR drop VSS at fast corner, 0.32 mV (0.027% of 1.2 V), worst at (375.3600, 215.4600) on Metal1, FILLER_54_760
  shift_power: PASS func IR drop VSS at typ corner, 1.27 mV (0.105% of 1.2 V), worst at (1352.1600, 11.3400) on Metal1, FILLER_0_2794
  shift-power: PASS /var/cache/wellington-rtr/rec_build/pnr/6_final.v in 478 s, figures in build/shift_power/spike_router/summary.csv

Where the power goes
--------------------

Shift takes twice the workload's power at less than a quarter of its clock
rate. Every flop is clocked at each edge and half of them change, which
makes the sequential group 17.5 mW, against 6.4 mW on the workload. The SRAMs
take 4.7 mW, three times their workload figure, because their enables come
from flops in the chains: each SRAM's ``A_MEN`` changes on about half of the
cycles, so the SRAMs read and write at random while the chains shift. The
clock network with every gate open takes 5.5 mW at the typical corner. The
ECO and metal revisions differ from the base in the SRAM figure alone, which
follows the random bits that their chain order puts on the enables.

The fast corner gives the most power in every group but leakage. Its
1.32 V raises the switching energy by (1.32/1.2)^2 = 1.21, and its total is
1.23 times the typical one. The slow corner gives the least despite three
times the typical leakage, which stays under 0.04 mW.

A second run on the base revision with other random bits (``SHIFT_SEED=2``)
had 0.488 of the flops changing at each edge and gave 31.07 mW at the
typical corner and 38.30 mW at the fast one, with drops of 0.29 and 0.32 mV
typical and 0.30 and 0.33 mV fast. The patterns move the figures by under
0.3%, most of it in the SRAMs.

Why the drop stays small
------------------------

The drop in shift is a quarter of the workload's, although the power is
twice as large. On the workload the worst point sits in the bottom row at
the south edge, midway between two TopMetal1 straps, where the input buffers
of the link ports take about 9 to 11 uW each. In shift the data inputs are
held, and the power lies spread over the flops and the SRAMs, whose own
Metal5 straps feed them. No rail comes near 3% in either mode, so the grid
stays as it is.

The same analysis on the sign-off's workload activity gives 15.44 mW and
1.06 and 1.27 mV on the base revision, against 15.32 mW and 1.05 and 1.26 mV
in the sign-off of the same layout, at the same two points. The check's feed
points and resistances therefore match the sign-off's. Its internal power
agrees with the sign-off's to 0.01%, while its switching power is 0.12 mW
(3%) higher, spread over the clock buffers, for a reason not traced.

Capture cycle (capture-1)
-------------------------

``make capture-power`` (commit 59862a3, after the shift run of the same
revision) simulates the same loads with the VCD limited to the first
measured capture cycle, ``scan_en`` at 0 for one 40 ns clock, and reads it
with no clock of the design defined, so that each clock pin keeps its
simulated rate and a gate passes only what its enable allows. Run capture-1
took the three layouts of signoff-7, as shift-1 did:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal
   * - power of the capture cycle at 25 MHz, typical corner
     - 12.98 mW
     - 7.89 mW
     - 7.89 mW
   * - the same at the fast corner, the most
     - 16.15 mW
     - 9.58 mW
     - 9.58 mW
   * - worst drop, either rail
     - 0.29 mV (0.024%)
     - 0.24 mV (0.020%)
     - 0.24 mV (0.020%)
   * - cell pins switching in the cycle
     - 15.5%
     - 13.3%
     - 13.3%

A capture loads the functional next state of random chain contents, so its
power follows the bits that the chains hold: the base and ECO revisions
differ by 5 mW because their chain orders put different random bits on the
same flops. Each figure is one cycle of one seed, not a bound. The groups
are not split, because without a design clock the tool has no clock group.

Fast grade (signoff-9, capture-2)
---------------------------------

``make shift-power-fast`` ran in signoff-9 on the fast grade's routed
netlist and layout, with its own constraints and the workload activity of
its own sign-off. All 314 clock gates passed every shift edge, the flop
toggle rate was 0.488, and every cell pin took activity. ``make
capture-power`` then ran on the same build (run capture-2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast grade
   * - shift power, typical and fast corner
     - 31.19 and 38.44 mW
   * - worst drop in shift, either rail
     - 0.47 mV (0.039%, ``VDD``, fast corner)
   * - workload power and worst drop by the same analysis, typical corner
     - 16.65 mW, 1.29 mV (0.108%)
   * - power of one capture cycle, typical and fast corner
     - 11.10 and 13.70 mW
   * - worst drop in the capture cycle
     - 0.36 mV (0.030%)
   * - cell pins switching in the capture cycle
     - 17.4%

The shift figures equal the base revision's within 0.3%, as the chains,
the clock gates and the SRAMs do the same work at the same 40 ns. The
workload's power by this analysis reads 0.8% above the sign-off's 16.52 mW,
as on the other revisions.

What was not run or is estimated
--------------------------------

- The SRAM Liberty files hold power tables for each of the three corners,
  and each corner reads its own. Their read data is timed from the clock
  edge, across which the power tool carries no activity, so 384 SRAM output
  pins and 627 pins behind them took none at first. The check reads run-time
  copies with that one arc made combinational.
- The clock network's pins take the shift clock's own rate (2 / 40 ns) from
  the tool, not from the VCD. Every gate passed every shift edge, so the two
  differ only in the capture cycle, one in 2,325, which ``make
  capture-power`` measures apart.
- The patterns are random bits, not a test program's. A pattern set with
  fewer changes takes less power. The functional inputs are held at 0 while
  the chains shift. A tester that drives them would add the link input
  buffers' power at the south edge, where the workload's worst drop lies.
- Some nets carry unknown values in the simulation, 0.6% of the dumped
  changes being to or from X, which the power tool counts as half a change.
  The toggle rate counts changes between 0 and 1 alone.
- The drop is static, the mean over the run. The peak current at each shift
  edge, with half the flops switching at once, is not analysed, and neither
  is a capture at the functional clock rate.
- The workload run defines no clock. The tool would give every clock pin
  the full clock rate and overrule the gated rates in the sign-off's
  activity file, so that run reads the drivers, loads and case analysis of
  ``func.sdc`` alone, and its power has no clock group.

# Wellington-RTR

Wellington-RTR (`spike_router`) is the multicast spike router of a four-core
neuromorphic chip. It takes 40-bit spike packets from four neuron cores and
four chip links, looks up each packet's source key in an axon table, a
population table and a sparse list held in eight SRAMs, and sends one entry to
every destination that the tables list. It is a flat hard block in IHP SG13G2
at 8.5 ns (slow corner, 1.08 V, 125 C), with full scan and clock gating.

Three revisions are delivered. The base revision `spike_router` is the
frozen design. The ECO revision `spike_router_eco` adds the 4-bit
`CORE_DISABLE` register, so that parts with a failed neuron core ship as
three-core bins. It is made by a scripted ECO on the base revision's routed
database. The metal revision `spike_router_metal` adds the `CONTROL` bit
`age_check_off`, which lets chip-to-chip links come up before the chips' age
ticks are aligned. It is made on the ECO revision's routed database by
rewiring spare cells alone, so it keeps the ECO revision's base layers. The
fast grade `spike_router_fast` has the metal revision's function with
`clk_core` at 7.5 ns (133.3 MHz), as a new layout of every layer with the
base revision's outline, pins and power grid. These four fit the same place
at the top level. The compact derivative `spike_router_compact` has the fast
grade's function at the base revision's 8.5 ns in a new outline of
1,871.52 x 1,402.38 um, 80% of the base revision's area at 65.28% starting
utilization, with its own floorplan, pins and grid, so the top level takes
new views of it.

![Routed spike_router](doc/layout.png)

The picture shows the base revision's routed block of run signoff-7 without
its signal wires and fill: the macros in green, the standard cells in grey,
the TopMetal1 straps in blue and the pin groups on the north, south and west
edges. The axon banks are at the north-west, the two population rows with the
centre channel between them, the sparse banks at the south-west, and the
empty keep-out (hatched) at the south-east corner. The congestion and
placement density maps of the same layout are in
[runs/signoff-7_congestion.png](runs/signoff-7_congestion.png) and
[runs/signoff-7_density.png](runs/signoff-7_density.png).

![Routed spike_router_fast](doc/layout_fast.png)

The fast grade's routed block of run signoff-9, drawn the same way, has the
base revision's floorplan: the same macro places and orientations, channel,
keep-out and pin groups. The paths at 7.5 ns did not call for a macro move,
since repair after the clock tree met every path class and the SRAM clock
offsets met the reads ([runs/fast_grade.rst](runs/fast_grade.rst)). What
differs is inside the rows. The cell count and area are close to the base
revision's (33,500 cells and 781,843 um2, against 33,649 and 780,078), but
the congestion map
[runs/signoff-9_congestion.png](runs/signoff-9_congestion.png) shows the
spine and the centre channel more congested than signoff-7's at the same
scale, where repair at 7.5 ns sized and buffered the deal path and the
walkers' step loop. The density map is
[runs/signoff-9_density.png](runs/signoff-9_density.png).

![Routed spike_router_compact](doc/layout_compact.png)

The compact derivative's routed block of run signoff-11, drawn the same way,
has a floorplan of its own ([runs/compact_floorplan.rst](runs/compact_floorplan.rst)).
Two population banks side by side leave a channel of only 285 um in its
1,852 um core, so the banks stand upright in two pairs, back to back, beside
a spine that runs north to south: the spine then meets the core units of the
north band and the link units of the south band along its whole width, and
its east-west traffic crosses the pairs on Metal5. The axon banks stand
upright at the east edge over the keep-out's columns, and the sparse banks
lie under the two pairs. Against the base revision's map
([runs/signoff-7_congestion.png](runs/signoff-7_congestion.png)), the
derivative's ([runs/signoff-11_congestion.png](runs/signoff-11_congestion.png))
has no macro channel. The base revision's congestion gathers in a cross
along its centre channel and spine, where every north-south net passes
between the population rows. The derivative's spreads over the middle of
its spine, where the walkers, the crossbar and the population fetch exchange
their nets and the final global route left 7 tracks over the router's
reduced capacity, and its strips and bands read cooler. The whole map reads
warmer than the base revision's at the same scale, because the same cells
and nets fill 80% of the area. The density map is
[runs/signoff-11_density.png](runs/signoff-11_density.png).

## Status

Release 1.5 adds the compact derivative `spike_router_compact` and keeps the
four released levels exactly as release 1.4 delivered them.
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 7210618
(run signoff-11) rebuilt the five levels from the sources, with layouts of
the three revisions and the fast grade equal to release 1.4's line for line,
and gave `SIGNOFF PASS` on each level (29 checks for the base revision, 30
for the ECO, 30 for the metal revision, 29 for the fast grade and 29 for the
derivative), each with the kit's 862 main and extra DRC rules, the first four
side by side and the derivative's after them. Every own check of the
project passed, the derivative's included. The `--release` run
on the derivative on that build gave `SIGNOFF PASS` (30 checks, run
release-6, [runs/release.rst](runs/release.rst)). The derivative meets every target
of the base revision at 65.28% starting utilization in 2,624,582 um2, within
its locked die area of 2,645,000 um2; nothing is pending. A first recorded
run (signoff-10) stopped when the disk filled during the derivative's DRC
check ([runs/signoff_11.rst](runs/signoff_11.rst)).

The table below holds the four levels of release 1.4. Their figures are
from signoff-9 ([runs/signoff_9.rst](runs/signoff_9.rst)), which signoff-11
repeated on the same layouts, unless a row names another run; the three
revisions' figures equal signoff-8's. Figures of release 1.1 are from
signoff-6 (commit 5092e40). The compact derivative's table follows it.

| Target | Specification | Base revision | ECO revision | Metal revision | Fast grade (7.5 ns) |
|---|---|---|---|---|---|
| power on the workload, typical corner (goal) | at most 16.0 mW; 18.1 mW for the fast grade | 15.32 mW (clock 5.91), 13.75 mW (clock 4.73) in 1.1 | 15.37 mW (clock 5.93), 13.80 mW in 1.1 | 15.37 mW (clock 5.93) | 16.52 mW, against 18.1 mW |
| core clock, setup at slow corner with 5% OCV | 8.5 ns; 7.5 ns for the fast grade | +0.670 ns (`func`), +1.524 ns (`shift`); +1.132 ns in 1.1 | +0.660 ns (`func`), +0.982 ns (`shift`); +0.773 ns in 1.1 | +0.535 ns (`func`), +0.982 ns (`shift`) | +0.226 ns (`func`), +2.906 ns (`shift`); +0.017 ns in fast-1 |
| hold at slow and fast corners | met | +0.102 ns at the fast corner | +0.102 ns | +0.102 ns | +0.104 ns at the fast corner, +0.286 ns slow |
| hold after the routed clock balance, the stage's own timing (guard) | not negative, or the build stops | +0.050 ns fast, +0.278 ns slow, no delay cell added | from the base layout | from the ECO layout | +0.086 ns fast, +0.264 ns slow, no delay cell added |
| clock skew among registers, slow corner, sign-off's figure (plan; aim 0.18 ns) | at most 0.20 ns | 0.151 ns; 0.176 ns in 1.1 | 0.150 ns; 0.195 ns in 1.1 by the flow's clock report | 0.150 ns | 0.139 ns |
| clock insertion delay, slow corner (plan) | at most 1.5 ns | 1.473 ns | 1.477 ns | 1.477 ns | 1.430 ns |
| clock slew at the registers, typical corner | at most 150 ps | 93 ps | 94 ps | 94 ps | 92 ps |
| port budgets (core 3.4 ns, link 4.25 ns, register 18 ns) | met | met, port skew 0.090 ns | met, port skew 0.090 ns | met, port skew 0.090 ns | met, port skew 0.061 ns; worst port path +0.45 ns (link input, fast-2) |
| throughput | at least 2.0 entries a cycle | 2.000 | 2.000 with the mask at 0 | 2.000 | 2.000 |
| latency | at most 12 cycles | 12 | 12 | 12 | 12 |
| size | about 30,000 placed cells | 29,461 after placement repair; 33,649 with the clock tree and hold repair, spares apart | 211 cells added, 0 moved, 33 removed | 0 cells added, moved, removed or resized | 29,923 after placement repair; 33,500 after fill counted by the flow, 781,843 um2 |
| cell budget of the change | at most 300 added or moved (ECO); 0 changed (metal) | | 211 | 0, 24 nets rerouted | a new layout |
| spare cells | about 1% to 2% of the placed logic cells, every cell within 150 um of each kind | 630 in 70 clusters, 1.87%, farthest 148.0 um | 630 unused, 1.86% | 623 unused, 7 in use | 648 in 72 clusters, 1.93%, farthest 147.0 um |
| masks of the metal change | listed; fewer cost less | | | Metal1 to Metal5 and Via1 to Via4; base layers, TopVia1 and TopMetal1 unchanged | every layer new |
| outline (die area) | at most 3,281,500 um2 | 2091.84 x 1568.70 um, 3,281,469 um2 | the same, frozen | the same, frozen | the same |
| pins, supply pins and keep-out against the base revision's LEF (own check) | equal | | | | equal: 778 signal pins, 2 supply pins with 55 TopMetal1 shapes, keep-out covered on 6 layers |
| static IR drop per rail on the workload, fed at the TopMetal2 crossings | at most 3% | 0.105% (1.26 mV) | 0.105% (1.26 mV) | 0.105% (1.26 mV) | 0.106% (1.27 mV), the same 537 and 530 feed points |
| power in scan shift at 25 MHz, every gate open, random patterns (own check) | the grid's estimate of 50 mW | 31.16 mW typical, 38.40 mW fast | 30.86 and 38.03 mW | 30.87 and 38.03 mW | 31.19 mW typical, 38.44 mW fast |
| static IR drop in scan shift, worst rail (own check) | at most 3% | 0.027% (0.32 mV) | 0.027% | 0.027% | 0.039% (0.47 mV) |
| one capture cycle at 25 MHz (own check, runs capture-1 and capture-2) | no limit | 12.98 mW typical, 16.15 mW fast; drop 0.29 mV | 7.89 and 9.58 mW; 0.24 mV | 7.89 and 9.58 mW; 0.24 mV | 11.10 mW typical, 13.70 mW fast; drop 0.36 mV |
| DRC, the kit's main and extra rules (862) | clean | clean | clean | clean | clean |
| metal density | the kit's limits, over the die | not checked at the block: the top level fills it; Metal1 to Metal5, TopMetal1 and Activ below the minimum (run drc-1) | the same | the same | not checked at the block: the top level fills it; Metal1 to Metal5, TopMetal1 and Activ below the minimum, within 0.2 points of the base revision's (run drc-2) |
| LVS, routing, antennas | clean | clean | clean | clean | clean |
| frozen items | ECO: pins, order, outline, clock tree, placement, TopMetal1; metal: also the base layers | | unchanged (8 of 8) | unchanged (7 of 7) | not frozen; pins, outline and grid compared above |
| coverage | 90% of lines and branches | 100% and 98.9% | 100% and 98.9% | 100% and 98.9% | 100% and 98.9% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| equivalence of the routed netlist | proved | proved (sign-off and the project's own job) | proved against the patched RTL | proved against the metal RTL | proved against its RTL |
| hand-off constraints read alone in OpenSTA | no warning, every check met | met at all three corners | met | met | met at all three corners |

The compact derivative's targets are the base revision's, with its own die
area goal. Its figures are from signoff-11 unless a row names another run;
its layout is that of commit 38b51d9 (run compact-1), which the recorded
build at commit 7210618 rebuilt line for line.

| Target | Specification | Compact derivative | Run |
|---|---|---|---|
| die area (goal) | at most 2,645,000 um2 | 1,871.52 x 1,402.38 um, 2,624,582 um2 | signoff-11 |
| starting utilization, scan-inserted cells and macros over the core less the keep-out | at least 65% | 65.28% (core frozen two sites and one row inside the 65.0% outline) | floorplan check, signoff-11 |
| core clock, setup at slow corner with 5% OCV | 8.5 ns | +0.955 ns (`func`, a link output), +1.084 ns register to register (a sparse bank's address), +2.149 ns (`shift`) | signoff-11 |
| hold at slow and fast corners | met | +0.077 ns fast, +0.224 ns slow | signoff-11 |
| hold after the routed clock balance (guard) | not negative, or the build stops | +0.050 ns fast, +0.224 ns slow, no delay cell added | compact-1 |
| clock skew among registers, slow corner | at most 0.20 ns | 0.177 ns by the project's clock report, 0.189 ns by the sign-off's | signoff-11 |
| clock insertion delay, slow corner | at most 1.5 ns | 1.478 ns by the project's clock report | signoff-11 |
| clock slew at the registers, typical corner | at most 150 ps | 95 ps | signoff-11 |
| port budgets (core 3.4 ns, link 4.25 ns, register 18 ns) | met | met, port skew 0.105 ns | signoff-11 |
| power on the workload, typical corner (goal) | at most 16.0 mW | 14.40 mW (clock 5.56) | signoff-11 |
| static IR drop per rail on the workload, fed at its own 436 and 425 TopMetal2 crossings | at most 3% | 0.080% (0.96 mV, `VSS`) | signoff-11 |
| static IR drop in scan shift, worst rail (own check) | at most 3% | 0.047% (0.56 mV); shift power 30.64 mW typical, 37.77 mW fast | shift-3 |
| one capture cycle at 25 MHz (own check) | no limit | 12.52 mW typical, 15.39 mW fast; drop 0.28 mV | capture-3 |
| throughput, latency | at least 2.0 entries a cycle, at most 12 cycles | 2.000, 12 | signoff-11 |
| size, placed cells after placement repair | about 30,000 | 30,372 with spares and their ties; 34,020 cells and 773,167 um2 at the end of the flow | compact-1 |
| spare cells | 1% to 2% of the placed logic cells, every cell within 150 um of each kind | 486 in 54 clusters, 1.43%, farthest 136.3 um | compact-1 |
| full scan, balanced chains | every flop on a chain | 8,219 flops, chains of 1,161 and 1,162 flops and 88 on `clk_reg` | compact-1 |
| DRC, the kit's main and extra rules (862) | clean | clean | signoff-11 |
| LVS, routing, antennas | clean | clean | signoff-11 |
| fill's effect on the clock (fill as a grounded net) | within the clock limits | insertion 1.524 ns and fast skew 0.205 ns with fill everywhere, over the limits; 1.480 ns and 0.192 ns with fill 2 um clear of the clock wires | fill-3 |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 100% and 98.9%; 30 of 30, 20 of 20 | signoff-11 |
| equivalence of the routed netlist | proved | proved (sign-off and the project's own job) | signoff-11 |
| hand-off constraints read alone in OpenSTA | no warning, every check met | met at all three corners, hold +0.058 ns at the fast corner | signoff-11 |

The kit's extra DRC rules had not run since the first routed layout. Run
drc-1 ran them with the density rules on the three layouts of release 1.2,
and found no marker of the main or extra rules
([runs/drc.rst](runs/drc.rst)), so no layout change was needed. The block is
delivered without metal fill ([doc/plan.rst](doc/plan.rst), Metal fill):
the kit's density rules are the die's, TopMetal2 and the keep-out belong to
the top level, and the sign-off's extraction leaves fill out. Run fill-1
extracted fill as a grounded net. Fill everywhere took the insertion delay
from 1.473 to 1.529 ns, over the 1.5 ns limit; fill kept 2 um clear of the
clock wires took it to 1.478 ns. Each revision's views therefore carry
`spike_router_nofill.gds`, the kit's no-fill marking around the clock wires,
and `density.csv`, each layer's density as work for the top level's fill
([doc/integration.rst](doc/integration.rst), Metal density and fill).

In scan shift with random patterns the block takes twice the workload's
power, because every flop is clocked and half of them change at each edge,
and the SRAMs read and write at random. The drop stays at 0.32 mV, a quarter
of the workload's, since no port buffer switches
([runs/shift_power.rst](runs/shift_power.rst)). The routed clock balance
now times hold at both corners after its last round, repairs a pin under
zero with a delay cell beside it, and stops the build if one is left. On
the current layout it finds no miss; with a forced 0.14 ns hold uncertainty
it repaired 149 pins, and it stopped at 0.15 and 0.20 ns
([runs/clock_balance.rst](runs/clock_balance.rst), Hold guard).

The fast grade met 7.5 ns in its second layout. In the first, the SRAM
clock offsets, chosen before timing repair, left the sparse banks clocked
0.12 ns after their registers and their reads at +0.017 ns. A least offset
of 0.1 ns for every SRAM let repair take the input side and raised the
worst read to +0.226 ns, with every other path class met
([runs/fast_grade.rst](runs/fast_grade.rst)). No RTL change, macro move or
placement setting was needed. Its floor, the SRAM read at about 7.5 ns with
balanced clocks, is derived from the kit's Liberty in
[doc/plan.rst](doc/plan.rst) (Speed grade), and what the top level changes
and keeps is in [doc/integration.rst](doc/integration.rst) (Speed grade).

Releases. The repository holds no tags, so each release is named by its
commit and runs:

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.0 | 3977edd | signoff-5, release-1 | base and ECO revisions |
| 1.1 | 004bc53 | signoff-6, release-2 | low-power clock tree |
| 1.2 | 75fa768 | signoff-7 (layouts of 5b58e92), release-3 | spare cells, routed clock balance, metal revision |
| 1.3 | e5c0933 (flow and layouts of 8a6d701) | signoff-8 (commit 8a6d701), release-4, drc-1, fill-1, shift-1, capture-1 | tape-out checks |
| 1.4 | a2ab4f9 (flow and layouts of 914d529) | signoff-9 (commit 914d529), release-5, fast-1, fast-2, fill-2, drc-2, capture-2 | fast grade at 7.5 ns; the three revisions as in 1.3 |
| 1.5 | 7578929 (flow and layouts of 7210618) | signoff-11 (commit 7210618), release-6, compact-place-1 to compact-place-5, liberty-compare-1, compact-1, so-compact-1, fill-3, shift-3, capture-3; signoff-10 stopped on a full disk | compact derivative at 65.28%; the four levels as in 1.4 |

Between 7210618 and 7578929 only the documents, the run records, the
record file's rows of the derivative and its pictures changed, and the
commits after 7578929 change only this README. Release 1.4 stays at commit
a2ab4f9 and release 1.3 at e5c0933, unchanged, and the flow of release 1.5
rebuilds the same four layouts from the same sources (signoff-11). Between
914d529 and a2ab4f9 only the documents, the run records and the pin
comparison's reading of a LEF changed (same verdicts on the same views). Release
1.1 rebuilt from its commit to GDS during release 1.2's work gave
signoff-6's 33,160 cells, 758,866 um2, and 0.186 ns of skew and 1.378 ns of
insertion by its own clock report.

Open: nothing in `signoff/pending`. Points to know:

- The fast grade's worst path is a sparse bank's read into its capture flop,
  at +0.226 ns. Its floor is the SRAM's clock-to-output, so the margin
  rests on the SRAM clock offsets, and grounded fill up to the clock wires
  took 0.022 ns of setup and brought its insertion to 1.495 ns, 0.005 ns
  under the limit (fill-2). The top level's fill must keep 2 um clear of the
  clock wires on every revision.
- The released levels' layout flow times with the kit's standard cell
  Liberty (revision 0.1.4) and the sign-off with the flow platform's copy
  (0.1.3). The flow reads the fast grade's logic paths up to 0.25 ns slower,
  which errs on the safe side but made the first layout's SRAM offsets
  wrong. The compact derivative's flow times with the platform's copy, which
  on its placed design read 840 endpoints 0.000 to 0.259 ns faster than the
  kit's (liberty-compare-1). Only the slow corner was compared.
- The compact derivative's insertion delay, 1.478 ns, has 0.022 ns to its
  limit, its fast-corner hold +0.077 ns, and fill up to its clock wires
  breaks both the insertion and the fast skew limits (fill-3), so the top
  level's fill must keep 2 um clear there too. Its starting utilization
  keeps 0.28 points, about 6,800 um2 of cells, above 65%.
- The derivative's route demand was counted between units at cut lines, so
  the nets inside the spine, where its global routes were tightest, were
  not in the estimate. Its worst drops lie beside the axon banks and at the
  west edge, for causes not traced. It is not pin-compatible with the base
  revision, so the top level takes its own LEF, views and feed points.
- At 7.5 ns the plan's sum for a path across a core port no longer fits
  with both sides at 3.4 ns, so the top level and the cores must agree that
  split again (DR-71, integration guide).
- Four sign-offs side by side held up to 47.3 GB of the machine's 48.3 GB
  (signoff-9 and signoff-11), so run nothing else beside `make signoff`. One
  recorded run writes about 25 GB, and signoff-10 stopped when the disk
  filled.
- The insertion delay of the three revisions, 1.473 to 1.477 ns, has 0.023
  ns to its limit, since the balance adds delay ahead of early leaves.
- The base revision's setup slack fell from +1.132 to +0.670 ns in 1.2, now
  on the sparse bank's address path; the metal revision's worst path,
  +0.535 ns, runs through its new AND-OR gate into the axon banks' enables.
- The metal change reroutes its nets on all five metal layers, so it changes
  nine masks. Holding it to Metal3 failed in the router (runs/metal.rst).
- The hold guard reads the port budgets at the start of the stage, before
  the balance, which judges port paths about 0.03 ns too harshly. A repaired
  layout was never taken through sign-off.
- Density is not checked at the block, and the fill estimates take the fill
  of the flow platform's rules, not the kit's fill scripts.
- The shift figures rest on random patterns, a static drop and no peak per
  shift edge. No test patterns and no fault coverage figure are delivered.
- The power goals rest on one workload's gate activity.
- At a release of this size the sign-off command leaves out the kit's extra
  DRC rules, so `--release` runs check them only through the whole
  sign-off of the same build. The SRAMs are black boxes in DRC and LVS.
- Other weaknesses found along the way are in the run records and in the
  review findings DR-42 to DR-77.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification of the implementation: units, pipeline, clocks, resets, floorplan, power, budgets, spare cells, the ECO and metal revisions, the speed grade, the compact derivative |
| [doc/interface.rst](doc/interface.rst) | ports, registers, routing rules and concurrency outcomes, complete enough to verify from |
| [doc/integration.rst](doc/integration.rst) | the hand-off views of the three revisions, the fast grade and the compact derivative, what the chip's top level provides and receives, test, density and fill |
| [doc/design_review.rst](doc/design_review.rst) | review findings DR-1 to DR-77 and the tests that cover them |
| [runs/index.rst](runs/index.rst) | table of layout and sign-off runs, and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the EDA tools, their versions and which one runs each step |

## Using it

You need the IHP SG13G2 PDK under `$PDK_ROOT`, the flow platform under
`$FLOW_HOME`, Python 3, Verilator, OpenROAD with OpenSTA (`sta`), KLayout, ImageMagick for the
pictures, the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the `signoff` command, which is the
project's sign-off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It first makes the patched sources of the ECO and metal revisions, the fast
grade and the compact derivative, then runs each level's jobs side by side
(logs in `build/logs/`). For the base revision it checks the reference model
and the generated cases, runs `signoff` on the sources (lock, design, the
testbench runs, coverage and mutants), synthesizes and places the design,
checks the placement against its constraints and the floorplan targets,
counts the placed cells, proves the placed netlist equal to the RTL, runs
`signoff --early` on the placed DEF, and runs the reset X check and the scan
shift check. For the ECO and metal revisions it checks the patched model,
lints the patched RTL and runs `signoff` on the sources. For the fast grade
it checks that its constraints equal their generator's output, runs the
model check, the lint and `signoff` on its sources, and `signoff --early` on
its synthesized netlist. For the compact derivative it synthesizes and
places the design, checks the placement and the floorplan targets, proves
the placed netlist equal to the RTL, and runs `signoff --early` on the placed
DEF and `signoff` on its sources.

Other targets:

| Target | Result |
|---|---|
| `make synth` | `build/synth/spike_router.v` and its reports |
| `make place` | floorplan, scan, placement in `build/pnr/` |
| `make final` | clock tree, routing, the routed clock balance, fill and GDS in `build/pnr/` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order in `build/views/` |
| `make eco-layout`, `make eco-views` | the ECO revision's layout in `build/eco/pnr/` and its views in `build/eco/views/`, from the base layout |
| `make metal-layout`, `make metal-views` | the metal revision's layout in `build/metal/pnr/` and its views in `build/metal/views/`, by rewiring spare cells of the ECO layout |
| `make metal-checks`, `make handoff-lists` | the metal revision's own checks, and the spare maps, chain listings, density tables and no-fill shapes of the three revisions, with the metal change's mask list, in their views |
| `make signoff` | the three revisions, the fast grade and the compact derivative from a clean checkout, the whole `signoff` run on each (the first four side by side, the derivative's after them; logs in `build/logs/`) and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` passes on |
| `make fast-src`, `make fast-layout`, `make fast-views` | the fast grade's sources (the metal revision's, in `build/fast/src/`), its layout in `build/fast/pnr/` and its views in `build/fast/views/` |
| `make fast-checks`, `make fast-handoff-lists` | the fast grade's own checks, the pin comparison and feed points included, and its spare map, chain listing, density table and no-fill shapes |
| `make fast-bench`, `make fast-signoff-sources` | every base, ECO and metal testbench run on the fast grade's RTL, and `signoff` on its sources |
| `make fast-fill-estimate`, `make fast-pictures RUN=name` | the fill estimate and the pictures (`doc/layout_fast.png`) of the fast grade |
| `make compact-src`, `make compact-place`, `make compact-layout`, `make compact-views` | the compact derivative's sources (the fast grade's RTL, in `build/compact/src/`), its placement and layout in `build/compact/pnr/` and its views in `build/compact/views/` |
| `make compact-checks`, `make compact-handoff-lists`, `make shift-power-compact` | the derivative's own checks (clock report, floorplan, size, spares, feed points, X check, scan shift, equivalence), its spare map, chain listing, density table and no-fill shapes, and its shift power |
| `make compact-demand`, `make compact-liberty-compare` | the route demand at each studied floorplan's cut lines, and the two standard-cell Liberty files on the same paths of the placed derivative |
| `make compact-signoff-sources`, `make compact-signoff-early`, `make fast-signoff-early` | `signoff` on the derivative's sources and on its placed DEF, and on the fast grade's netlist |
| `make compact-fill-estimate`, `make compact-pictures RUN=name` | the fill estimate and the pictures (`doc/layout_compact.png`) of the derivative |
| `make pin-compare` | compares `PIN_CANDIDATE`'s LEF with `PIN_REFERENCE`'s (the fast grade's and the base revision's by default): outline, pins, edge order, supply pins and keep-out |
| `python3 flow/fast_constraints.py` | writes `constraints/fast/` from the base constraints; `make fast-constraints-check` compares them |
| `make views-check` | reads every hand-off constraint file of the five levels alone in OpenSTA |
| `make clock_power`, `make check_clock` | the clock tree's power on the workload's gate activity, and its skew and insertion delay, at the tree stage |
| `make cases` | regenerates `tests/cases/` from `model/make_cases.py` |
| `tests/run_bench.sh` | builds the testbench in Verilator and runs its twelve runs |
| `make eco-bench`, `make metal-bench` | the ECO revision's seventeen testbench runs on the patched copy, and the metal revision's twenty-two |
| `make bench-sim` | the base runs in the four-state simulator |
| `make xcheck`, `make scan-check` | the reset X check and the scan shift check |
| `make capture-power`, `make capture-power-revisions` | the power and drop of one capture cycle between shift loads, after the shift run of the same revision |
| `make density`, `make fill-estimate` | the DRC check of each level with the kit's density rules, apart from the sign-off; and the clock and slack of the final layout with metal fill extracted as a grounded net |
| `make shift-power`, `make shift-power-eco`, `make shift-power-metal`, `make shift-power-fast` | a revision's power and static IR drop in scan shift from a simulation of its routed netlist, with the drop on the workload beside it, in `build/shift_power/` |
| `make check_spares` | the spare cells of a layout against their count, mix, tie-off and reach, on `SPARES_DEF` (the routed base layout unless given), with `SPARES_USED` listing the spares that a metal change has connected |
| `make mask_diff` | the layers that differ between two GDS files (`MASK_FROM`, `MASK_TO`, by default the base and ECO layouts), with the XOR area of every layer in `MASK_OUT` |
| `make equiv`, `make eco-equiv`, `make metal-equiv` | the equivalence proof of a netlist, and of the ECO and metal layouts' netlists against their RTL |
| `make pictures RUN=name` | `doc/layout.png` and the run's congestion and density maps in `runs/`, drawn from the final layout in `build/pnr/` |

`build/` holds every result and is not committed.

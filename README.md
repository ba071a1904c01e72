# Wellington-RTR

Wellington-RTR (`spike_router`) is the multicast spike router of a four-core
neuromorphic chip. It takes 40-bit spike packets from four neuron cores and
four chip links, looks up each packet's source key in an axon table, a
population table and a sparse list held in eight SRAMs, and sends one entry to
every destination that the tables list. It is a flat hard block in IHP SG13G2
at 8.5 ns (slow corner, 1.08 V, 125 C), with full scan and clock gating.

Two revisions are delivered. The base revision `spike_router` is the frozen
design. The ECO revision `spike_router_eco` adds the 4-bit `CORE_DISABLE`
register, so that parts with a failed neuron core ship as three-core bins. It
is made by a scripted ECO on the base revision's routed database and fits the
same place at the top level.

![Routed spike_router](doc/layout.png)

The picture shows the base revision's routed block of run signoff-6 without
its signal wires and fill: the macros in green, the standard cells in grey,
the TopMetal1 straps in blue and the pin groups on the north, south and west
edges. The axon banks are at the north-west, the two population rows with the
centre channel between them, the sparse banks at the south-west, and the
empty keep-out (hatched) at the south-east corner. The congestion and
placement density maps of the same layout are in
[runs/signoff-6_congestion.png](runs/signoff-6_congestion.png) and
[runs/signoff-6_density.png](runs/signoff-6_density.png).

## Status

Release 1.1 rebuilds the clock tree of both revisions for power. The block
now takes 13.75 mW on the workload, against 24.57 mW in release 1.0, with the
insertion delay, skew and every sign-off target still met. `make signoff` in
a fresh clone of commit 5092e40 (run signoff-6) rebuilt both revisions from
the sources, gave `SIGNOFF PASS` on each level (29 checks for the base
revision and 30 for the ECO revision) and passed every own check of the
project. The `--release` runs on that build gave `SIGNOFF PASS` on both
levels (run release-2, [runs/release.rst](runs/release.rst)), and this
release is tagged `v1.1`. The figures below are from signoff-6 and, for
release 1.0, from signoff-5 (commit 9664776)
([runs/index.rst](runs/index.rst)).

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| power on the workload, typical corner (goal) | at most 16.0 mW | 13.75 mW (clock 4.73), was 24.57 mW (clock 15.51) in 1.0 | 13.80 mW (clock 4.75), was 24.62 mW in 1.0 |
| core clock, setup at slow corner with 5% OCV | 8.5 ns | +1.132 ns slack (`func`), +1.701 ns (`shift`) | +0.773 ns (`func`), +1.661 ns (`shift`) |
| hold at slow and fast corners | met | +0.100 ns at the fast corner | +0.100 ns at the fast corner |
| port budgets (core 3.4 ns, link 4.25 ns, register 18 ns) | met | met, port skew 0.099 ns | met, port skew 0.099 ns |
| throughput | at least 2.0 entries a cycle | 2.000 | 2.000 with the mask at 0 |
| latency | at most 12 cycles | 12 (sparse), 10 (strided, link), 8 (link miss) | 12 |
| size | about 30,000 placed cells | 29,433 after placement repair; 33,160 with the clock tree and hold repair | 200 cells added, 0 moved, 33 removed |
| ECO budget | at most 300 cells added or moved | | 200 |
| outline (die area) | at most 3,281,500 um2 | 2091.84 x 1568.70 um, 3,281,469 um2 | the same, frozen |
| starting utilization | 52% | 52.0% | |
| static IR drop per rail, fed at the TopMetal2 crossings | at most 3% | 0.108% (1.30 mV) at 13.75 mW | 0.108% (1.30 mV) at 13.80 mW |
| clock skew among registers (plan) | at most 0.20 ns | 0.186 ns slow, 0.071 ns fast | 0.195 ns slow, 0.071 ns fast |
| clock insertion delay (plan) | at most 1.5 ns | 1.378 ns slow | 1.389 ns slow |
| clock slew at the registers, typical corner | at most 150 ps | 88 ps | 88 ps |
| DRC, LVS, routing, antennas | clean | clean | clean |
| frozen items of the ECO | macros, pins and order, outline, grid, clock tree | | unchanged (`frozen`, 8 of 8) |
| coverage | 90% of lines and branches | 100% and 98.9% | 100% and 98.9% |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| equivalence of the routed netlist | proved | proved (sign-off and the project's own job) | proved against the patched RTL (both) |
| hand-off constraints read alone in OpenSTA | no warning, every check met | met at all three corners | met at all three corners |

The clock tree of release 1.0 bought its insertion delay with gate copies
for every eight registers and large delay buffers, 15.5 mW in all, while the
clock gates pass under 1% of the edges on the workload
([runs/clock_power.rst](runs/clock_power.rst)). Release 1.1 copies a gate
only where its registers spread, builds the depth behind the gates, and
balances with small delay buffers and sizing
([runs/clock_power_tree.rst](runs/clock_power_tree.rst), DR-32 to DR-41 in
[doc/design_review.rst](doc/design_review.rst)).

Releases: `v1.0` is commit 3977edd (runs signoff-5 and release-1), whose
layout was rebuilt from that commit for run power-1. `v1.1` is tagged on
the records of release-2. Its layout is that of signoff-6 (commit 5092e40),
and the commits after 5092e40 up to the tag changed only documents and
records. A later commit reworded the ECO stage's buffering code, and its ECO
layout has the same DEF as signoff-6's.

Open: nothing in `signoff/pending`. Points to know:

- The skew at the slow corner is 0.186 ns on the base revision and 0.195 ns
  on the ECO revision, against the plan's 0.20 ns. At the clock-tree stage
  the placement estimates read 0.208 ns, and the tree was routed on the
  figure corrected by a global route (0.143 ns across the leaves). Small
  changes to the tree script routed between 0.164 and 0.246 ns.
- The power goal rests on one workload's gate activity. A workload that
  opens more gates moves power into the trees behind them.
- At a release of this size the sign-off command leaves out the kit's extra
  DRC rules and the density check, and takes the SRAMs as black boxes in DRC
  and LVS ([runs/release.rst](runs/release.rst)).
- Power and IR drop in scan shift, with every gate open, were not analysed
  (DR-39).
- Other weaknesses found along the way are in the run records, for example
  the ECO trial whose layout changed with the order of removals
  ([runs/eco_layout.rst](runs/eco_layout.rst)).

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification of the implementation: units, pipeline, clocks, resets, floorplan, power, budgets, the ECO revision |
| [doc/interface.rst](doc/interface.rst) | ports, registers, routing rules and concurrency outcomes, complete enough to verify from |
| [doc/integration.rst](doc/integration.rst) | the hand-off views of both revisions, and what the chip's top level provides and receives |
| [doc/design_review.rst](doc/design_review.rst) | review findings DR-1 to DR-41 and the tests that cover them |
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

It checks the reference model and the generated cases, runs `signoff` on the
sources (lock, design, the testbench runs, coverage and mutants), synthesizes
and places the design, checks the placement against its constraints and the
floorplan targets, counts the placed cells, proves the placed netlist equal
to the RTL, runs `signoff --early` on the placed DEF, and runs the reset X
check and the scan shift check. It then applies the ECO patches to a copy of
the sources, checks the patched model, lints the patched RTL and runs
`signoff` on the ECO revision's sources.

Other targets:

| Target | Result |
|---|---|
| `make synth` | `build/synth/spike_router.v` and its reports |
| `make place` | floorplan, scan, placement in `build/pnr/` |
| `make final` | clock tree, routing, fill and GDS in `build/pnr/` |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order in `build/views/` |
| `make eco-layout`, `make eco-views` | the ECO revision's layout in `build/eco/pnr/` and its views in `build/eco/views/`, from the base layout |
| `make signoff` | both revisions from a clean checkout, the whole `signoff` run on each and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` passes on |
| `make views-check` | reads every hand-off constraint file of both revisions alone in OpenSTA |
| `make clock_power`, `make check_clock` | the clock tree's power on the workload's gate activity, and its skew and insertion delay, at the tree stage |
| `make cases` | regenerates `tests/cases/` from `model/make_cases.py` |
| `tests/run_bench.sh` | builds the testbench in Verilator and runs its twelve runs |
| `make eco-bench` | the ECO revision's seventeen testbench runs on the patched copy |
| `make bench-sim` | the base runs in the four-state simulator |
| `make xcheck`, `make scan-check` | the reset X check and the scan shift check |
| `make check_spares` | the spare cells of a layout against their count, mix, tie-off and reach, on `SPARES_DEF` (the routed base layout unless given), with `SPARES_USED` listing the spares that a metal change has connected |
| `make mask_diff` | the layers that differ between two GDS files (`MASK_FROM`, `MASK_TO`, by default the base and ECO layouts), with the XOR area of every layer in `MASK_OUT` |
| `make equiv`, `make eco-equiv` | the equivalence proof of a netlist, and of the ECO layout's netlist |
| `make pictures RUN=name` | `doc/layout.png` and the run's congestion and density maps in `runs/`, drawn from the final layout in `build/pnr/` |

`build/` holds every result and is not committed.

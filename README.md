# Wellington-RTR

Wellington-RTR (`spike_router`) is the multicast spike router of a four-core
neuromorphic chip. It takes 40-bit spike packets from four neuron cores and
four chip links, and looks up each source key in an axon table, a population
table and a sparse list held in eight SRAMs. It then sends one entry to every
destination listed. The router is a flat hard block in IHP SG13G2 at 8.5 ns
(slow corner, 1.08 V, 125 C) with full scan and clock gating. It is built in
six levels:

- The base revision `spike_router` is the frozen design.
- The ECO revision `spike_router_eco` adds the `CORE_DISABLE` register by a
  scripted ECO on the base layout.
- The metal revision `spike_router_metal` adds `CONTROL.age_check_off` by
  rewiring spare cells alone.
- The fast grade `spike_router_fast` has the function of the metal revision
  at 7.5 ns, as a new layout in the base outline.
- The compact derivative `spike_router_compact` has the same function at
  8.5 ns in its own outline of 80% of the area.
- The large-table derivative `spike_router_large` has the function of the
  metal revision with every table twice as deep on the kit's 1024-word SRAMs
  (2,048 source neurons, 4,096 populations, 4,096 sparse targets). It runs
  at 8.5 ns in its own 4:3 outline at 52% starting utilization and is being
  built now for release 1.6.

Each level is described in [Levels](doc/levels.rst).

<img src="doc/layout.png" width="360" alt="Routed spike_router">

*The routed block of the base revision (run signoff-7), without signal wires
and fill. The pictures of the other levels are in [Levels](doc/levels.rst).*

## Targets and measured figures

Each figure names the run that made it. The figures of the four levels of
release 1.4 are from signoff-9 (commit 914d529), and signoff-11 (commit
7210618) repeated them on the same layouts line for line. The figures of the
compact derivative are from signoff-11 unless another run is named. Setup
and hold are in ns. Setup is taken at the slow corner with 5% OCV, and hold
at the fast and slow corners. A dash (—) marks a figure that was not
recorded for the level. The full tables in [Levels](doc/levels.rst) give
every row with its specification, and further rows for the hold guard, size,
masks, pins, coverage, equivalence and fill.

| Target (limit) | Base | ECO | Metal | Fast (7.5 ns) | Compact | Large |
|---|---|---|---|---|---|---|
| setup `func` / `shift` (≥ 0) | +0.670 / +1.524 (signoff-9) | +0.660 / +0.982 (signoff-9) | +0.535 / +0.982 (signoff-9) | +0.226 / +2.906 (signoff-9) | +0.955 / +2.149 (signoff-11) | pending |
| hold fast / slow (≥ 0) | +0.102 / — (signoff-9) | +0.102 / — (signoff-9) | +0.102 / — (signoff-9) | +0.104 / +0.286 (signoff-9) | +0.077 / +0.224 (signoff-11) | pending |
| clock skew (≤ 0.20 ns) | 0.151 ns (signoff-9) | 0.150 ns (signoff-9) | 0.150 ns (signoff-9) | 0.139 ns (signoff-9) | 0.189 ns (signoff-11) | pending |
| insertion delay (≤ 1.5 ns) | 1.473 ns (signoff-9) | 1.477 ns (signoff-9) | 1.477 ns (signoff-9) | 1.430 ns (signoff-9) | 1.478 ns (signoff-11) | pending |
| port budgets met; port skew | 0.090 ns (signoff-9) | 0.090 ns (signoff-9) | 0.090 ns (signoff-9) | 0.061 ns (signoff-9) | 0.105 ns (signoff-11) | pending |
| clock slew (≤ 150 ps) | 93 ps (signoff-9) | 94 ps (signoff-9) | 94 ps (signoff-9) | 92 ps (signoff-9) | 95 ps (signoff-11) | pending |
| workload power (goal 16.0 mW; fast 18.1) | 15.32 mW (signoff-9) | 15.37 mW (signoff-9) | 15.37 mW (signoff-9) | 16.52 mW (signoff-9) | 14.40 mW (signoff-11) | pending |
| IR drop, workload (≤ 3%) | 0.105% (signoff-9) | 0.105% (signoff-9) | 0.105% (signoff-9) | 0.106% (signoff-9) | 0.080% (signoff-11) | pending |
| IR drop, scan shift (≤ 3%) | 0.027% (signoff-9) | 0.027% (signoff-9) | 0.027% (signoff-9) | 0.039% (signoff-9) | 0.047% (shift-3) | pending |
| DRC, 862 main and extra rules | clean (signoff-9) | clean (signoff-9) | clean (signoff-9) | clean (signoff-9) | clean (signoff-11) | pending |
| spare cells (1% to 2%, ≤ 150 um) | 630, 1.87% (signoff-9) | 630 unused, 1.86% (signoff-9) | 623 unused, 7 in use (signoff-9) | 648, 1.93% (signoff-9) | 486, 1.43% (compact-1) | pending |
| full scan | — | — | — | — | 8,219 flops on chains (compact-1) | pending |
| throughput / latency (≥ 2.0 entries a cycle, ≤ 12 cycles) | 2.000 / 12 (signoff-9) | 2.000 / 12 (signoff-9) | 2.000 / 12 (signoff-9) | 2.000 / 12 (signoff-9) | 2.000 / 12 (signoff-11) | pending |
| die area (≤ 3,281,500 um2; compact ≤ 2,645,000) / starting utilization | 3,281,469 um2 (signoff-9) | the same (signoff-9) | the same (signoff-9) | the same (signoff-9) | 2,624,582 um2 / 65.28% (signoff-11) | pending |
| sign-off result | `SIGNOFF PASS`, 29 checks (signoff-11) | `SIGNOFF PASS`, 30 checks (signoff-11) | `SIGNOFF PASS`, 30 checks (signoff-11) | `SIGNOFF PASS`, 29 checks (signoff-11) | `SIGNOFF PASS`, 29 checks (signoff-11); 30 checks (release-6) | pending |

## Status

Release 1.5 is closed at commit 7578929, with the flow and layouts of
7210618. Its figures come from commit 7210618 (signoff-11) and, for the four
levels kept from release 1.4, from commit 914d529 (signoff-9). All of the
project's own checks passed, and nothing is open in `signoff/pending`.

The following points are open. They are described further in
[Levels](doc/levels.rst) and the [Build guide](doc/build.rst).

- The clock margins are thin. The insertion delay is 0.022 to 0.023 ns
  under its limit on the revisions and the compact derivative. The fill of
  the top level must keep 2 um clear of the clock wires on every level
  (fill-1 to fill-3).
- The margin of the fast grade rests on the SRAM clock offsets. The split of
  the core port budget at 7.5 ns must be agreed again (DR-71).
- Layout and sign-off time with different revisions of the standard-cell
  Liberty.
- Density is not checked at the block. The shift figures rest on random
  patterns and the power goals on one workload. The SRAMs are black boxes in
  DRC and LVS.
- The compact derivative is not pin-compatible with the base revision.
- spike_router_large: in progress, see the large-table derivative section of doc/plan.rst

## Releases

The repository holds no tags. Each release is therefore named by its commit
and runs in the table below.

| Release | Commit | Runs | Content |
|---|---|---|---|
| 1.0 | 3977edd | signoff-5, release-1 | base and ECO revisions |
| 1.1 | 004bc53 | signoff-6, release-2 | low-power clock tree |
| 1.2 | 75fa768 | signoff-7 (layouts of 5b58e92), release-3 | spare cells, routed clock balance, metal revision |
| 1.3 | e5c0933 (flow and layouts of 8a6d701) | signoff-8 (commit 8a6d701), release-4, drc-1, fill-1, shift-1, capture-1 | tape-out checks |
| 1.4 | a2ab4f9 (flow and layouts of 914d529) | signoff-9 (commit 914d529), release-5, fast-1, fast-2, fill-2, drc-2, capture-2 | fast grade at 7.5 ns; the three revisions as in 1.3 |
| 1.5 | 7578929 (flow and layouts of 7210618) | signoff-11 (commit 7210618), release-6, compact-place-1 to compact-place-5, liberty-compare-1, compact-1, so-compact-1, fill-3, shift-3, capture-3; signoff-10 stopped on a full disk | compact derivative at 65.28%; the four levels as in 1.4 |

## Usage

You need the IHP SG13G2 PDK under `$PDK_ROOT`, the flow platform under
`$FLOW_HOME`, the tools listed in [tools/README.rst](tools/README.rst) and
the project's sign-off command, `signoff`. A level is signed off only by a
`SIGNOFF PASS` verdict. The test command, which CI runs through `.ci/run`,
is:

    make ci

The sign-off run (`make signoff`) needs nearly all of the memory of a
48.3 GB machine and about 25 GB of disk for each recorded run. The
[Build guide](doc/build.rst) describes this run, the make targets and the
known limitations of the build. All results are written to `build/`, which
is not committed.

## Documents

| Document | Content |
|---|---|
| [Levels](doc/levels.rst) | description, pictures and full target tables of each level, release notes and known limitations |
| [Build guide](doc/build.rst) | requirements, test command, sign-off run, make targets and known limitations of the build |
| [Wellington-RTR plan](doc/plan.rst) | implementation specification with units, pipeline, clocks, resets, floorplan, power, budgets, spare cells, the ECO and metal revisions, the speed grade and the compact derivative |
| [Interface](doc/interface.rst) | ports, registers, routing rules and concurrency outcomes, complete enough to verify from |
| [Integration](doc/integration.rst) | hand-off views of the three revisions, the fast grade and the compact derivative, what the top level of the chip provides and receives, test, density and fill |
| [Design review](doc/design_review.rst) | review findings DR-1 to DR-77 and the tests that cover them |
| [Runs](runs/index.rst) | table of layout and sign-off runs, and a record of each run that decided something |
| [Tools](tools/README.rst) | the EDA tools, their versions and the step that each one runs |

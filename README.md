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
  at 8.5 ns in its own 4:3 outline of 4,720,256 um2 at 52.00% starting
  utilization.

Each level is described in [Levels](doc/levels.rst).

<img src="doc/layout.png" width="360" alt="Routed spike_router">

*The routed base revision (run signoff-7), without signal wires and fill.
[Levels](doc/levels.rst) has the other levels' pictures, the large-table
derivative's layout and congestion map against the base's among them.*

## Targets and measured figures

Each figure names the run that made it. The figures of the four levels of
release 1.4 are from signoff-9 (commit 914d529), and those of the compact
derivative from signoff-11 (commit 7210618) unless another run is named.
Those of the large-table derivative are from signoff-13 (commit 9bf21bc),
which repeated the other levels' figures.
Setup and hold are in ns, setup at the slow corner with 5% OCV. A dash (—)
marks a figure not recorded for the level. The full tables in
[Levels](doc/levels.rst) give each row's specification, and rows for the
hold guard, size, masks, pins, coverage, equivalence and fill.

| Target (limit) | Base | ECO | Metal | Fast (7.5 ns) | Compact | Large |
|---|---|---|---|---|---|---|
| setup `func` / `shift` (≥ 0) | +0.670 / +1.524 (signoff-9) | +0.660 / +0.982 (signoff-9) | +0.535 / +0.982 (signoff-9) | +0.226 / +2.906 (signoff-9) | +0.955 / +2.149 (signoff-11) | +0.231 / +1.275 (signoff-13) |
| hold fast / slow (≥ 0) | +0.102 / — (signoff-9) | +0.102 / — (signoff-9) | +0.102 / — (signoff-9) | +0.104 / +0.286 (signoff-9) | +0.077 / +0.224 (signoff-11) | +0.076 / +0.275 (signoff-13) |
| clock skew (≤ 0.20 ns) | 0.151 ns (signoff-9) | 0.150 ns (signoff-9) | 0.150 ns (signoff-9) | 0.139 ns (signoff-9) | 0.189 ns (signoff-11) | 0.175 ns (signoff-13) |
| insertion delay (≤ 1.5 ns) | 1.473 ns (signoff-9) | 1.477 ns (signoff-9) | 1.477 ns (signoff-9) | 1.430 ns (signoff-9) | 1.478 ns (signoff-11) | 1.488 ns (signoff-13) |
| port budgets met; port skew | 0.090 ns (signoff-9) | 0.090 ns (signoff-9) | 0.090 ns (signoff-9) | 0.061 ns (signoff-9) | 0.105 ns (signoff-11) | 0.080 ns (signoff-13) |
| clock slew (≤ 150 ps) | 93 ps (signoff-9) | 94 ps (signoff-9) | 94 ps (signoff-9) | 92 ps (signoff-9) | 95 ps (signoff-11) | 88 ps (signoff-13) |
| workload power (goal 16.0 mW; fast 18.1; large 16.4) | 15.32 mW (signoff-9) | 15.37 mW (signoff-9) | 15.37 mW (signoff-9) | 16.52 mW (signoff-9) | 14.40 mW (signoff-11) | 15.93 mW (signoff-13) |
| IR drop, workload (≤ 3%) | 0.105% (signoff-9) | 0.105% (signoff-9) | 0.105% (signoff-9) | 0.106% (signoff-9) | 0.080% (signoff-11) | 0.098% (signoff-13) |
| IR drop, scan shift (≤ 3%) | 0.027% (signoff-9) | 0.027% (signoff-9) | 0.027% (signoff-9) | 0.039% (signoff-9) | 0.047% (shift-3) | 0.031% (shift-4) |
| DRC, 862 main and extra rules | clean (signoff-9) | clean (signoff-9) | clean (signoff-9) | clean (signoff-9) | clean (signoff-11) | clean (signoff-13) |
| spare cells (1% to 2%, ≤ 150 um) | 630, 1.87% (signoff-9) | 630 unused, 1.86% (signoff-9) | 623 unused, 7 in use (signoff-9) | 648, 1.93% (signoff-9) | 486, 1.43% (compact-1) | 648, 1.95%; one cell at 281.7 um, open (signoff-13) |
| full scan | — | — | — | — | 8,219 flops on chains (compact-1) | 8,263 flops on chains (signoff-13) |
| throughput / latency (≥ 2.0 entries a cycle, ≤ 12 cycles) | 2.000 / 12 (signoff-9) | 2.000 / 12 (signoff-9) | 2.000 / 12 (signoff-9) | 2.000 / 12 (signoff-9) | 2.000 / 12 (signoff-11) | 2.000 / 12 (signoff-13) |
| die area (≤ 3,281,500 um2; compact ≤ 2,645,000; large ≤ 4,750,000) / starting utilization | 3,281,469 um2 (signoff-9) | the same (signoff-9) | the same (signoff-9) | the same (signoff-9) | 2,624,582 um2 / 65.28% (signoff-11) | 4,720,256 um2 / 52.00% (signoff-13) |
| sign-off result | `SIGNOFF PASS`, 29 checks (signoff-11) | `SIGNOFF PASS`, 30 checks (signoff-11) | `SIGNOFF PASS`, 30 checks (signoff-11) | `SIGNOFF PASS`, 29 checks (signoff-11) | `SIGNOFF PASS`, 29 checks (signoff-11); 30 checks (release-6) | `SIGNOFF PASS`, 29 checks (signoff-13); 30 checks (release-7) |

## Status

Release 1.6 adds the large-table derivative. Its figures come from commit
9bf21bc (signoff-13, release-7); later commits change only documents, run
records and `signoff/pending`. All six levels gave `SIGNOFF PASS` in
signoff-13. Every own check of the project passed except one, the spare
reach of the large-table derivative, which is open in `signoff/pending`
after three attempts.

Open points, described in [Levels](doc/levels.rst) and the
[Build guide](doc/build.rst):

- Large-table derivative: one scan-out buffer, moved by timing repair into
  the empty band over population bank 1, stands 273.7 to 281.7 um from the
  nearest spare of each kind, against 150 um (`signoff/pending`,
  runs/large_floorplan.rst).
- The clock margins are thin. The insertion delay is 0.012 to 0.027 ns
  under its limit on the revisions and both derivatives. The fill of the top
  level must keep 2 um clear of the clock wires on every level (fill-1 to
  fill-4).
- The margin of the fast grade and the large-table derivative rests on the
  SRAMs' clock-to-output delay and clock offsets. The split of the core port
  budget at 7.5 ns must be agreed again (DR-71).
- Layout and sign-off time with different standard-cell Liberty revisions,
  compared once at each corner (liberty-compare-1, -2).
- Density is not checked at the block. The shift figures rest on random
  patterns and the power goals on one workload. The SRAMs are black boxes in
  DRC and LVS.
- The compact and large-table derivatives are not pin-compatible with the
  base revision.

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
| 1.6 | 0b5eb7b (flow and layouts of 9bf21bc) | signoff-13 (commit 9bf21bc), release-7, large-1 to large-11, large-place-2, so-large-try, liberty-compare-2, fill-4, shift-4, capture-4; signoff-12 (commit 1ac4b14) stopped by a machine shutdown | large-table derivative at 52.00%, spare reach open; the five levels as in 1.5 |

## Usage

You need the IHP SG13G2 PDK under `$PDK_ROOT`, the flow platform under
`$FLOW_HOME`, the tools listed in [tools/README.rst](tools/README.rst) and
the project's sign-off command, `signoff`. A level is signed off only by a
`SIGNOFF PASS` verdict. The test command, which CI runs through `.ci/run`,
is:

    make ci

The sign-off run (`make signoff`) took up to 36.6 GB of memory and 28.2 GB
of disk in signoff-13. The [Build guide](doc/build.rst) describes it, the
make targets and the build's limitations. Results go to `build/`, which is
not committed.

## Documents

| Document | Content |
|---|---|
| [Levels](doc/levels.rst) | description, pictures and full target tables of each level, release notes and known limitations |
| [Build guide](doc/build.rst) | requirements, test command, sign-off run, make targets and known limitations of the build |
| [Wellington-RTR plan](doc/plan.rst) | implementation specification with units, pipeline, clocks, resets, floorplan, power, budgets, spare cells, the ECO and metal revisions, the speed grade and both derivatives |
| [Interface](doc/interface.rst) | ports, registers, routing rules and concurrency outcomes, complete enough to verify from |
| [Integration](doc/integration.rst) | hand-off views of the three revisions, the fast grade and both derivatives, what the top level of the chip provides and receives, test, density and fill |
| [Design review](doc/design_review.rst) | review findings DR-1 to DR-91 and the tests that cover them |
| [Runs](runs/index.rst) | table of layout and sign-off runs, and a record of each run that decided something |
| [Tools](tools/README.rst) | the EDA tools, their versions and the step that each one runs |

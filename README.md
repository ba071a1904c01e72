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

*The routed base revision (run signoff-14, rebuilt equal in signoff-16), without signal wires and fill.
[Levels](doc/levels.rst) has the other levels' pictures, the large-table
derivative's layout and congestion map against the base's among them.*

## Targets and measured figures

Release 1.8 holds the fast grade's input FIFOs at their pins, which brings
its workload power under its goal, and keeps the other five levels' layouts
of release 1.7. signoff-16 (`make signoff` at commit d5fc871) rebuilt those
five from the sources byte for byte; their figures are from signoff-14
(base revision and compact derivative, commit 5822285) and signoff-15 (ECO
and metal revisions, commit 348a180; large-table derivative, 45c4152). The
fast grade's are from signoff-17 (commit e78e841). Setup and hold are in
ns, setup at the slow corner with 5% OCV; insertion delay is the latest
register's clock arrival at the slow corner by the project's clock report.
The full tables in [Levels](doc/levels.rst) give each row's specification.

| Target (limit) | Base | ECO | Metal | Fast (7.5 ns) | Compact | Large |
|---|---|---|---|---|---|---|
| setup `func` / `shift` (≥ 0) | +0.722 / +1.170 | +0.709 / +1.016 | +0.709 / +1.016 | +0.311 / +0.970 | +0.771 / +1.196 | +0.379 / +1.286 |
| hold fast / slow (≥ 0) | +0.094 / +0.288 | +0.094 / +0.288 | +0.094 / +0.288 | +0.096 / +0.309 | +0.072 / +0.184 | +0.057 / +0.227 |
| clock skew (≤ 0.20 ns) | 0.139 ns | 0.144 ns | 0.145 ns | 0.144 ns | 0.175 ns | 0.163 ns |
| insertion delay (≤ 1.5 ns) | 1.438 ns | 1.445 ns | 1.445 ns | 1.496 ns | 1.488 ns | 1.484 ns |
| port budgets met; port skew | 0.072 ns | 0.072 ns | 0.072 ns | 0.061 ns | 0.100 ns | 0.106 ns |
| clock slew (≤ 150 ps) | 103 ps | 103 ps | 103 ps | 86 ps | 90 ps | 99 ps |
| workload power (goal 16.0 mW; fast 18.1; large 16.4) | 15.81 mW | 15.88 mW | 15.88 mW | 17.52 mW | 15.43 mW | 16.32 mW |
| IR drop, workload (≤ 3%) | 0.106% | 0.106% | 0.106% | 0.075% | 0.113% | 0.089% |
| IR drop, scan shift (≤ 3%) | 0.027% | 0.027% | 0.027% | 0.032% | 0.054% | 0.028% |
| DRC, 862 main and extra rules | clean | clean | clean | clean | clean | clean |
| spare cells (1% to 2%, ≤ 150 um) | 612, 1.84% | 612 unused, 1.83% | 605 unused, 7 in use | 657, 1.92% | 495, 1.45% | 656, 1.95% |
| full scan, flops on 8 chains | 8,218 | 8,232 | 8,232 | 8,238 | 8,220 | 8,264 |
| throughput / latency (≥ 2.0 entries a cycle, ≤ 12 cycles) | 2.000 / 12 | 2.000 / 12 | 2.000 / 12 | 2.000 / 12 | 2.000 / 12 | 2.000 / 12 |
| die area (≤ 3,281,500 um2; compact ≤ 2,645,000; large ≤ 4,750,000) | 3,281,469 um2 | the same | the same | the same | 2,624,582 um2 | 4,720,256 um2 |
| sign-off result | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 30 checks | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 29 checks | `SIGNOFF PASS`, 29 checks |

## Status

Release 1.8 mends the fast grade's workload power: global placement had
pulled its link FIFOs up to 1.4 mm from their pins, and the workload moves
every idle input's data on each cycle (DR-92, `runs/fast_power.rst`). Its
figures come from the flow of commit e78e841 (signoff-17 for the fast
grade; signoff-16 at d5fc871 for the other five levels, whose flow e78e841
does not change); later commits change only documents, run records and
pictures. All six levels give `SIGNOFF PASS`, and `signoff/pending` is
empty.

Open points, described in [Levels](doc/levels.rst) and the
[Build guide](doc/build.rst):

- The clock margins are thin. The insertion delay is 0.004 to 0.062 ns
  under its limit (the fast grade 1.496 ns), and the large-table
  derivative's hold at the fast corner is +0.057 ns; the fill of the top
  level must keep 2 um clear of the clock wires on every level (fill-1 to
  fill-4, made on earlier layouts and not repeated on the layouts of
  releases 1.7 and 1.8).
- The fast grade's and the large-table derivative's margins rest on the
  SRAMs' clock-to-output delay and clock offsets. The split of the core port
  budget at 7.5 ns must be agreed again (DR-71).
- In every level but the fast grade, placement leaves the link FIFOs 0.7
  to 1.2 mm from their pins, against the floorplan, which costs the base
  revision about 1.2 mW on the workload; those levels meet their power
  goals. The fast grade's clock tree draws 0.54 mW more than in release 1.7.
- Layout and sign-off time with different standard-cell Liberty revisions,
  compared once at each corner on earlier layouts (liberty-compare-1,
  -2).
- Density is not checked at the block. The shift figures rest on random
  patterns and the power goals on one workload run, whose average depends on
  how long its table loading takes. The SRAMs are black boxes in DRC and
  LVS.
- The compact and large-table derivatives are not pin-compatible with the
  base revision.
- No `--release` run was made for releases 1.7 and 1.8.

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
| 1.7 | ec5547d (flow and layouts of 348a180) | signoff-14 (commit 5822285), signoff-15, repair-1 to repair-5 | register-port and reset repair, every level laid out again; the fast grade's power goal open |
| 1.8 | a637fc2 (flow and layouts of e78e841) | signoff-16 (commit d5fc871), signoff-17 (commit e78e841), fast-power-1 to fast-power-5 | the fast grade's input FIFOs at their pins, its power goal met; the five other levels as in 1.7 |

## Usage

You need the IHP SG13G2 PDK under `$PDK_ROOT`, the flow platform under
`$FLOW_HOME`, the tools listed in [tools/README.rst](tools/README.rst) and
the project's sign-off command, `signoff`. A level is signed off only by a
`SIGNOFF PASS` verdict. The test command, which CI runs through `.ci/run`,
is:

    make ci

The sign-off run (`make signoff`) took 145 minutes from the sources, up to
39.0 GB of memory and 28.9 GB of disk in signoff-16. The [Build guide](doc/build.rst) describes it, the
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

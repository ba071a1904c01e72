Release 1.6 sign-off (signoff-12, signoff-13)
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
9bf21bc, with ``build/`` linked to an empty folder (run signoff-13). No
earlier build was on the disk. The run rebuilt the three revisions, the fast
grade, the compact derivative and the large-table derivative from the
sources. It ran the whole sign-off of the three revisions side by side, a
minute apart, while the other three levels were laid out. It then ran the
fast grade's and both derivatives' sign-offs side by side beside the
project's own checks, and the shift power of the two derivatives after them.
Every sign-off ran the kit's 862 main and extra DRC rules. The target started
at 11:17 and ended at 15:20 (243 minutes). The five layouts of the
released levels were done by 12:12, the derivative's final DEF at 12:24, the
first three sign-offs at 12:58 and the last three at 14:18.

::

  SIGNOFF PASS spike_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 5204 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spike_router_large: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  check_spares: FAIL reach (7.3 s)
  equiv: PASS, build/large/pnr/6_final.v equals the RTL
  shift-power: PASS build/large/pnr/6_final.v in 761 s, figures in build/shift_power/spike_router_large/summary.csv
  read_views: build/large/views func fast, setup 2.657 ns, hold 0.070 ns: PASS
  views-check: every hand-off constraint file read cleanly and met
  signoff: FAIL, see above

Every level gave ``SIGNOFF PASS``. Of the project's own checks, only the
spare reach of the large-table derivative failed, with the figure of run
large-11: the scan-out buffer of chain 6 stands 273.7 to 281.7 um from the
nearest spare of each kind, against 150 um. That class is listed in
``signoff/pending`` after three attempts (``runs/large_floorplan.rst``,
Spare cells), so the target ended with ``signoff: FAIL, see above`` on that
check alone. The derivative's other own checks passed: the clock report,
the floorplan check before and after routing, the feed points, the
X-propagation check, the scan flush of its eight chains, its shift power and
the equivalence of its routed netlist.

The record added only the derivative's 17 rows to ``runs/signoff.csv``. The
figures of the other five levels equal the rows that were already there.

Layouts
-------

The first attempt, signoff-12, ran the same target in a fresh clone of
commit 1ac4b14. It compared the five released levels' final DEF files with
those of release 1.5 line for line and found them equal, and found the
derivative's equal to that of run large-11. Its three revisions and the
compact derivative gave ``SIGNOFF PASS`` (29, 30, 30 and 29 checks). The
machine was shut down while the fast grade's and the derivative's DRC checks
ran, which ended the run, and its builds and those of release 1.5 were lost.
Between 1ac4b14 and 9bf21bc only documents, run records and the tools'
notes changed.

signoff-13's DEF files were therefore not compared with release 1.5's line
for line. They were built from the same sources and settings, and every
figure that the record file holds for the five released levels, from cell
counts to wire length per layer, equals its earlier row. The derivative's
flow reports equal those of large-11: skew 0.242 ns before the routed clock
balance and 0.175 ns after it, register arrivals 1.313 to 1.488 ns, hold
guard +0.275 and +0.074 ns, 33,224 placed logic cells and the same spare
distances. Their SHA-256 sums are listed here for the next comparison:

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.def``, SHA-256
   * - base revision
     - 19dba589e6a3e7837d79ccc8ec73dcc958ed45f8e57ebca1abff37b910776fed
   * - ECO revision
     - 0f529a3b630b56d171343f5ae9314b4f39961cdc5f6b71f0351491dc7dc0e0de
   * - metal revision
     - 872462914a456631d22d39a6dd0e9960c519c4b8e3a54f2581c227c1200b0d7d
   * - fast grade
     - 2cf5d3982c75a6cb27fd151974d2d43749a3284fb0ecf0721f1fd6c05098b504
   * - compact derivative
     - 97a60b9382421edc2e7b828742d1a214526c0110a5b5dd2aa78741eeb2b786cd
   * - large-table derivative
     - 7b7e39bde8a2d16a07e424acbcb2136672727b0646a917de432cdc8ecde9279d

Memory and disk
---------------

Memory in use was sampled every 30 s through signoff-13. It peaked at
36.6 GB of the machine's 47 GB at 12:21, while the three revisions'
sign-offs ran their extra DRC decks and the derivative was routed, and at
35.3 GB at 13:28, while the fast grade's and both derivatives' sign-offs ran
side by side. The build folder grew to 28.2 GB. The arrangement of
signoff-11, four sign-offs side by side, held 47.3 GB with five levels, so
the six levels run as two groups of three.

Results of the large-table derivative
-------------------------------------

Slack is at the slow corner for setup and the fast corner for hold, in the
sign-off's extraction, unless the row says otherwise. The other five
levels' figures equal signoff-9's and signoff-11's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Large-table derivative
   * - period
     - 8.5 ns
   * - die area, against at most 4,750,000 um2
     - 4,720,256 um2 (2,507.52 x 1,882.44 um)
   * - setup slack, ``func`` and ``shift`` (ns)
     - +0.231 (sparse bank 0's read into its capture flop), +1.275
   * - output setup slack, ``func`` (ns)
     - +0.756 (a core output)
   * - hold slack, ``func``, fast and slow (ns)
     - +0.076 (a link input into its FIFO), +0.275
   * - skew, insertion delay (ns), project's clock report
     - 0.175, 1.488; at the fast corner 0.107, 0.686; ``clk_reg`` 0.079,
       0.839
   * - clock skew by the sign-off, clock slew at the registers (typical),
       port skew
     - 0.175 ns, 88 ps, 0.080 ns
   * - power on the workload, typical (mW)
     - 15.93 (clock 5.60, SRAMs 1.93), against the goal of 16.4
   * - static IR drop, workload
     - 0.098% (1.17 mV, ``VSS``), 0.095% (``VDD``), at the derivative's 776
       and 756 feed points
   * - placed cells and cell area, by the sign-off
     - 34,115 cells, 772,953 um2
   * - synthesized cells, registers
     - 23,082, 8,182
   * - wire length
     - 3,475,967 um
   * - DRC markers, main and extra rules
     - 0 (862 rules, 5,204 s)
   * - coverage, mutants
     - 100% lines, 98.9% branches; 100% and 100% of control
   * - throughput, latency
     - 2.000 entries a cycle, 12 cycles
   * - shift power, typical and fast (mW)
     - 32.33, 40.41 (the own check after the sign-off, run shift-4)
   * - static IR drop in shift, worst rail
     - 0.38 mV (0.031%, ``VDD``, fast corner)

The derivative's power is 0.60 mW above the base revision's 15.32 mW
(signoff-9): the SRAMs take 0.44 mW more, against the 0.39 mW that the plan
allowed them, the combinational cells 0.34 mW and the flops 0.13 mW more,
while the clock network takes 0.32 mW less. The total stays 0.47 mW under the
goal of 16.4 mW.

What was not run
----------------

The density rules were not run at the block, as on every level (the top
level fills). The release check of the derivative ran separately as
release-7 (``runs/release.rst``).

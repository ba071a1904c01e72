Release 1.5 sign-off (signoff-10, signoff-11)
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
7210618, with ``build/`` linked to an empty folder (run signoff-11). It
rebuilt the three revisions, the fast grade and the compact derivative from
the sources, ran the whole sign-off of the first four side by side, a minute
apart, each with the kit's main and extra DRC rules, and then the
derivative's whole sign-off beside the project's own checks, with its shift
power after it. The target took 132 minutes: 25 to build the five
levels, 53 for the four sign-offs and 55 for the derivative's sign-off
(30 minutes), its shift power and the own checks.

::

  SIGNOFF PASS spike_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 1570 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spike_router_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  power_sources: the feed points of build/compact/pnr/final.def equal those in signoff/spike_router_compact_power.toml
  equiv: PASS, build/compact/pnr/6_final.v equals the RTL
  shift-power: PASS build/compact/pnr/6_final.v in 452 s, figures in build/shift_power/spike_router_compact/summary.csv
  views-check: every hand-off constraint file read cleanly and met
  signoff: every run and check passed

The DEF files of the three revisions and the fast grade equal release
1.4's (signoff-9) line for line, and the derivative's equals that of run
compact-1, so the record added only the derivative's rows to
``runs/signoff.csv``. Each DRC check ran 862 KLayout rules with no marker.

The first run (signoff-10)
--------------------------

The same target ran first in a fresh clone of commit 535e913, whose later
commits changed only documents. It built the five levels with the same DEF
files, and the four sign-offs side by side passed as above. The derivative's
DRC check then stopped when the disk filled::

  ERROR drc          2 of 3 items passed, 1519 s
        error run: extra0.drc stopped early: ERROR: RuntimeError: Write error on file: .../drc//extra0.lyrdb (errno=28) in ReportDatabase::save in Executable::cleanup

and the own checks after it could no longer write their files (the metal
revision's shift power and a content stamp), so the run was stopped. The
disk held the builds of earlier records and trials beside the shift runs'
activity files of 0.7 to 2.4 GB a level. Those builds were removed, which
left 95 GB free, and signoff-11 ran from a fresh clone. One recorded run
needs about 25 GB.

Memory
------

Memory in use was sampled every 10 s through signoff-11. The four sign-offs
side by side held up to 47.3 GB of the machine's 48.3 GB (05:15, while
their extra DRC decks ran), as in signoff-9, and the derivative's sign-off
beside the own checks up to 20.6 GB. The derivative's place after the four,
and not beside them, is what keeps the run inside the machine.

Results
-------

Slack is at the slow corner for setup and the fast corner for hold, in the
sign-off's extraction, unless the row says otherwise. The other four
levels' figures equal signoff-9's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative
   * - period
     - 8.5 ns
   * - die area, against at most 2,645,000 um2
     - 2,624,582 um2 (1,871.52 x 1,402.38 um)
   * - setup slack, ``func`` and ``shift`` (ns)
     - +0.955 (a link output), +2.149
   * - worst register-to-register setup (ns)
     - +1.084 (population bank 3's capture flop to sparse bank 1's address)
   * - hold slack, ``func``, fast and slow (ns)
     - +0.077, +0.224
   * - skew, insertion delay (ns), project's clock report
     - 0.177, 1.478
   * - clock skew by the sign-off, clock slew at the registers (typical),
       port skew
     - 0.189 ns, 95 ps, 0.105 ns
   * - power on the workload, typical (mW)
     - 14.40 (clock 5.56), against the goal of 16.0
   * - static IR drop, workload
     - 0.080% (``VSS``), 0.074% (``VDD``), at the derivative's 436 and 425
       feed points
   * - cell area, synthesized cells
     - 782,768 um2, 22,972
   * - DRC markers, main and extra rules
     - 0
   * - shift power, typical and fast (mW)
     - 30.64, 37.77 (the own check after the sign-off)
   * - static IR drop in shift, worst rail (mV)
     - 0.56 (``VSS``, fast)

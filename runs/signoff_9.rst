Release 1.4 sign-off (signoff-9)
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
914d529, with ``build/`` linked to an empty folder. It rebuilt the three
revisions and the fast grade from the sources and ran the whole sign-off of
the four levels side by side, a minute apart, each with the kit's main and
extra DRC rules. It then ran every own check of the project, those of the
fast grade beside the others'. The target took 114 minutes: 17 to
build the four levels, 53 for the four sign-offs and 43 for the own
checks.

::

  SIGNOFF PASS spike_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 2967 s
  SIGNOFF PASS spike_router_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  compare_pins: PASS, 5 groups equal (outline, signal pins, pin order, supply pins, keep-out); build/fast/views/spike_router.lef can replace build/views/spike_router.lef
  power_sources: the feed points of build/fast/pnr/final.def equal those in signoff/spike_router_power.toml
  shift-power: PASS build/fast/pnr/6_final.v in 480 s, figures in build/shift_power/spike_router_fast/summary.csv
  equiv: PASS, build/fast/pnr/6_final.v equals the RTL
  read_views: build/fast/views func slow, setup 0.225 ns, hold 0.230 ns: PASS
  views-check: every hand-off constraint file read cleanly and met
  signoff: every run and check passed

The three revisions' DEF files equal release 1.3's (signoff-8) line for
line, and the fast grade's equals that of run fast-2, so the three
revisions' rows of ``runs/signoff.csv`` stayed as they were and the record
added the fast grade's. Each DRC check ran 862 KLayout rules with no marker.

Four sign-offs side by side held up to 47.3 GB of the machine's 48.3 GB
in use (sampled every 10 s from 23:30, while their extra DRC decks ran),
against 29 GB for three levels in signoff-8. A density run that had been
started beside them was stopped before that, with 38 GB in use. Nothing failed for
memory, but the target leaves no room for other work on the machine while
the decks run.

Results
-------

Slack is at the slow corner for setup and the fast corner for hold, in the
sign-off's extraction, unless the row says otherwise. The three revisions'
figures equal signoff-8's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fast grade
   * - period
     - 7.5 ns
   * - setup slack, ``func`` and ``shift`` (ns)
     - +0.226, +2.906
   * - hold slack, ``func`` and ``shift``, fast (ns)
     - +0.104, +0.104
   * - hold slack, ``func``, slow (ns)
     - +0.286
   * - worst output path at the slow corner (ns)
     - +0.585 (``link_n_out_data[23]``)
   * - hold after the routed clock balance, the stage's timing, fast and slow
       (ns)
     - +0.086 and +0.264, no delay cell added
   * - skew, insertion delay (ns), project's clock report
     - 0.139, 1.430
   * - clock slew at the registers, typical, and port skew
     - 92 ps, 0.061 ns
   * - power on the workload, typical (mW)
     - 16.52, against the goal of 18.1
   * - static IR drop, workload
     - 0.106% (``VDD``), 0.092% (``VSS``)
   * - cell area, synthesized cells
     - 781,843 um2, 22,999
   * - DRC markers, main and extra rules
     - 0
   * - shift power, typical and fast (mW)
     - 31.19, 38.44
   * - static IR drop in shift, worst rail (mV)
     - 0.47 (``VDD``, fast)
   * - spare cells
     - 648 in 72 clusters, 1.93%, farthest 147.0 um
   * - pins, supply pins and keep-out against the base revision's LEF
     - equal
   * - feed points of the IR analysis
     - the base revision's 537 and 530

The fast grade's power, 16.52 mW, is 0.84 mW under the base revision's
energy per cycle scaled to 7.5 ns (15.32 mW x 8.5 / 7.5 = 17.36 mW). Its
clock tree and repair differ from the base layout's, and the cause of the
smaller energy per cycle was not traced.

``flow/compare_pins.py`` was reworked after this run, with one helper for
the end of a pin or a macro in place of two copies. It gave the same verdict
on the fast grade's views of this build and on the broken copies of
:doc:`own_checks`.

Not run in this target: the kit's density rules, which run apart
(``make density``, run drc-2), the capture cycle (run capture-2) and the
``--release`` run, recorded in :doc:`release`.

Release 1.1 sign-off (signoff-6)
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
5092e40, with ``build/`` linked to an empty folder. It rebuilt both
revisions from the sources with the low-power clock tree of
:doc:`clock_power_tree`, ran the whole sign-off on each, and passed every own
check of the project, ``make views-check`` included. The target took 29
minutes.

::

  SIGNOFF PASS spike_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  views-check: every hand-off constraint file read cleanly and met
  signoff: every run and check passed

Results
-------

Release 1.0's figures are those of signoff-5 (commit 9664776).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.0
     - Base, 1.1
     - ECO, 1.0
     - ECO, 1.1
   * - power on the workload, typical corner (mW, goal at most 16.0)
     - 24.57
     - 13.75
     - 24.62
     - 13.80
   * - of which clock tree (mW)
     - 15.51
     - 4.73
     - 15.52
     - 4.75
   * - setup slack ``func``, slow corner (ns)
     - +1.065
     - +1.132
     - +0.226
     - +0.773
   * - setup slack ``shift``, slow corner (ns)
     - +1.872
     - +1.701
     - +1.869
     - +1.661
   * - hold slack, fast corner (ns)
     - +0.103
     - +0.100
     - +0.103
     - +0.100
   * - insertion delay, slow corner (ns, plan at most 1.5)
     - 1.323
     - 1.378
     - 1.323
     - 1.389
   * - skew, slow corner (ns, plan at most 0.20)
     - 0.159
     - 0.186
     - 0.159
     - 0.195
   * - clock slew at the registers, typical corner (ps, at most 150)
     - not recorded
     - 88
     - not recorded
     - 88
   * - port skew, slow corner (ns)
     - 0.108
     - 0.099
     - 0.107
     - 0.099
   * - static IR drop (``VSS``, fed at the TopMetal2 crossings)
     - 0.108%
     - 0.108%
     - 0.108%
     - 0.108%
   * - placed cells, cell area (um2)
     - 34,606, 811,175
     - 33,160, 758,866
     - 34,745, 812,936
     - 33,327, 760,876
   * - ECO cells added, moved, removed
     -
     -
     - 173, 0, 34
     - 200, 0, 33

Insertion delay and skew are those of ``make check_clock_final`` and
``make eco-check-clock``. The sign-off command's own figures for the base
revision are 1.366 ns of clock latency and 0.176 ns of skew.

The ECO's worst setup path still ends at the walker's new disable flag
(``g_walker[0].u_walker.entry_disabled``, from
``u_population.g_bank[3].captured[33]``): +0.773 ns, against +0.226 ns in
release 1.0. The ECO stage now buffers new loads that land far from a start
cell driving them, and always repairs the patch with 20% of the slew and load
limits in hand. Its first try on the new base failed sign-off's slew limit
(2.57 ns against 2.507 ns on ``eco_cell_43/A``), because the stage's nominal
extraction read the slew below the limit.

::

  PASS  frozen       8 of 8 items passed, 194 s
        note: clock_tree: frozen.except allows 6 changes
        note: placement: frozen.except allows 33 changes
  PASS  goals        5 of 5 items passed
        power_mw 13.798 (at most 16), cells_added_and_moved 200 (at most 300)

``make pictures RUN=signoff-6`` drew the README's picture and
``signoff-6_congestion.png`` and ``signoff-6_density.png`` from this build.

Not run in this target: the ``--release`` runs, recorded in
:doc:`release`.

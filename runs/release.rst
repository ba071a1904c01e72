Release 1.0 (release-1)
========================

The sign-off command ran with ``--release`` on both levels, one after the
other, on the build of signoff-4 (commit 230e22a) with the configuration and
record of commit df5dd8e, whose sign-off files equal those of signoff-4 apart
from the figures that signoff-4 recorded. The release bars count only each
design's own bench for coverage and mutants, and leave nothing open.

::

  SIGNOFF PASS spike_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spike_router_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed ``record``, so their figures lie within 2% of signoff-4's.
The notes of both runs say what was left out:

- the kit's extra DRC rules, which the command leaves out at a release of
  over 10,000 cells, and the density check of the DRC deck;
- the inside of the SRAM macros in DRC and LVS, taken as the kit's black
  boxes;
- glitch power, since the workload's activity comes from a run without cell
  delays;
- in the router's rule check, some enclosure rules of the technology LEF, and
  the spacing of the clock nets' non-default rule, which was held to the
  LEF's spacing;
- in the crossing check, the shift mode's paths, and the ``other`` scheme of
  the resets in shift mode, taken on its written reason.

The base revision's run took 24 minutes and the ECO revision's 24 minutes.

Release 1.1 (release-2)
-----------------------

The sign-off command ran with ``--release`` on both levels, one after the
other, on the build of signoff-6 (commit 5092e40) with the configuration and
record of commit cd3cfd6, whose sign-off files equal those of signoff-6 apart
from the figures that signoff-6 recorded.

::

  SIGNOFF PASS spike_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spike_router_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       19 of 19 items passed
  PASS  record       20 of 20 items passed
  PASS  goals        5 of 5 items passed

Both runs passed ``record`` and ``goals``, the power goal of 16.0 mW
included. Their notes leave out the same as release-1's: the kit's extra DRC
rules and the density check, the inside of the SRAMs in DRC and LVS, glitch
power, some enclosure rules and the clock nets' non-default spacing in the
router's rule check, and the shift mode's paths in the crossing check.

The base revision's run took 12 minutes and the ECO revision's 14 minutes.

Release 1.2 (release-3)
-----------------------

The sign-off command ran with ``--release`` on the three levels, one after
the other, on the build of signoff-7 (commit 5b58e92) with the configuration
and record of commit 18887a3, whose sign-off files equal those of signoff-7
apart from the figures that signoff-7 recorded.

::

  SIGNOFF PASS spike_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spike_router_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS spike_router_metal: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       19 of 19 items passed
  PASS  record       20 of 20 items passed
  PASS  record       20 of 20 items passed

Every run passed ``record`` and ``goals``, the power goal of 16.0 mW
included, and the metal revision's goal of no changed cell. Their notes leave
out the same as release-2's: the kit's extra DRC rules and the density check,
the inside of the SRAMs in DRC and LVS, glitch power, some enclosure rules
and the clock nets' non-default spacing in the router's rule check, and the
shift mode's paths in the crossing check.

The base revision's run took 13 minutes, the ECO revision's 14 minutes and
the metal revision's 13 minutes.

Release 1.3 (release-4)
-----------------------

The sign-off command ran with ``--release`` on the three levels, one after
the other, on the build of signoff-8 (commit 8a6d701), whose record file
signoff-8 left unchanged. The three levels' own runs in signoff-8 had run
the kit's extra DRC rules shortly before.

::

  SIGNOFF PASS spike_router: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spike_router_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS spike_router_metal: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       19 of 19 items passed
  PASS  record       20 of 20 items passed
  PASS  record       20 of 20 items passed

Every run passed ``record`` and ``goals``, the power goal of 16.0 mW
included, and the metal revision's goal of no changed cell. Each DRC check
ran 590 rules and noted ``the kit's extra rules were not run: this is a
release of over 10,000 cells`` and ``density was not checked``. The extra
rules' 862 ran without a marker in signoff-8 on the same GDS files, and the
density is left to the top level (:doc:`drc`). The other notes leave out the
same as release-3's: the inside of the SRAMs in DRC and LVS, glitch power,
some enclosure rules and the clock nets' non-default spacing in the router's
rule check, and the shift mode's paths in the crossing check.

The base revision's run took 14 minutes, the ECO revision's 15 minutes and
the metal revision's 14 minutes, while the project's own checks of signoff-8
ran beside them.

Release 1.4 (release-5)
-----------------------

The sign-off command ran with ``--release`` on the fast grade, on the build
of signoff-9 (commit 914d529), with its own output folder, after signoff-9
had added the fast grade's rows to the record file. The three revisions'
layouts equal release 1.3's, so their release-4 runs stand and were not
repeated.

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spike_router_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run passed ``record`` and ``goals``, the power goal of 18.1 mW
included. Its DRC check ran 590 rules and noted ``the kit's extra rules were
not run: this is a release of over 10,000 cells`` and ``density was not
checked``. The 862 main and extra rules ran without a marker in signoff-9
on the same GDS, and the density is left to the top level (run drc-2). The
other notes leave out the same as release-4's. The run took 12 minutes,
while the project's own checks of signoff-9 ran beside it.


Release 1.5 (release-6)
-----------------------

The sign-off command ran with ``--release`` on the compact derivative, on
the build of signoff-11 (commit 7210618), with its own output folder, after
signoff-11 had added the derivative's rows to the record file. The four
other levels' layouts equal release 1.4's, so their release runs stand and
were not repeated.

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spike_router_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run passed ``record`` and ``goals``, the die area goal of 2,645,000 um2
and the power goal of 16.0 mW included. Its DRC check noted ``the kit's
extra rules were not run: this is a release of over 10,000 cells`` and
``density was not checked``. The 862 main and extra rules ran without a
marker in signoff-11 on the same GDS, and the density is left to the top
level. The run took 11 minutes, while the derivative's shift power and the
views check of signoff-11 ran beside it.


Release 1.6 (release-7)
-----------------------

The sign-off command ran with ``--release`` on the large-table derivative,
on the build of signoff-13 (commit 9bf21bc), with its own output folder,
after signoff-13 had added the derivative's rows to the record file. The
five other levels' layouts equal release 1.5's, so their release runs stand
and were not repeated.

::

  PASS  drc          3 of 3 items passed, 1850 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spike_router_large: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run passed ``record`` and ``goals``, the die area goal of 4,750,000 um2
and the power goal of 16.4 mW included. Its DRC check noted ``the kit's
extra rules were not run: this is a release of over 10,000 cells`` and
``density was not checked``. The 862 main and extra rules ran without a
marker in signoff-13 on the same GDS, and the density is left to the top
level. The run took 31 minutes, while the own checks and the shift power of
signoff-13 ran beside it. The spare reach, which is the project's own check
and not the sign-off's, stays open in ``signoff/pending``.

Build guide
===========

The levels of the block are built and checked with make from the sources in
this repository. Every result is written to ``build/``, which is not
committed. The levels and their figures are described in :doc:`levels`, and
``tools/README.rst`` lists the tools, their versions and the step that each
one runs.

Requirements
------------

You need the IHP SG13G2 PDK under ``$PDK_ROOT``, the flow platform under
``$FLOW_HOME`` and the following tools:

- Python 3
- Verilator
- OpenROAD with OpenSTA (``sta``)
- KLayout
- ImageMagick, for the pictures
- the synthesis, layout, simulation and equivalence tools listed in
  ``tools/README.rst``
- the project's sign-off command, ``signoff``

A level is signed off only by a ``SIGNOFF PASS`` verdict from ``signoff``.

Test command
------------

The test command, which CI runs through ``.ci/run``, is::

    make ci

It first makes the patched sources of the ECO and metal revisions, the fast
grade and the two derivatives. It then runs the jobs of every level side
by side and writes their logs to ``build/logs/``. Through ``.ci/run``, from
a fresh clone of commit e78e841 with an empty home folder and an empty
``build/``, it took 800 s (13.3 minutes), while the fast grade's layout ran
beside it in another clone. The jobs of each level are
listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Jobs run by ``make ci``
   * - Base revision
     - Checks the reference model and the generated cases, and runs
       ``signoff`` on the sources (lock, design, the testbench runs, coverage
       and mutants). Synthesizes and places the design, checks the placement
       against its constraints and the floorplan targets, counts the placed
       cells and proves the placed netlist equal to the RTL. Runs
       ``signoff --early`` on the placed DEF, the reset X check and the scan
       shift check.
   * - ECO and metal revisions
     - Checks the patched model, lints the patched RTL and runs ``signoff``
       on the sources.
   * - Fast grade
     - Checks that the constraints equal the output of their generator. Runs
       the model check, the lint and ``signoff`` on the sources, and
       ``signoff --early`` on the synthesized netlist.
   * - Compact derivative
     - Synthesizes and places the design, checks the placement and the
       floorplan targets and proves the placed netlist equal to the RTL. Runs
       ``signoff --early`` on the placed DEF and ``signoff`` on the sources.
   * - Large-table derivative
     - Checks the reference model at both table sizes, lints the patched RTL
       and runs ``signoff`` on the sources, with the derivative's bench runs.
       Synthesizes and places the design, checks the placement and the
       floorplan targets, proves the placed netlist equal to the RTL and runs
       ``signoff --early`` on the placed DEF.

Sign-off run
------------

``make signoff`` builds the three revisions, the fast grade and the two
derivatives from a clean checkout. It runs the whole ``signoff`` on each
level and then the project's own checks. The three revisions are signed off
side by side while the other three levels are laid out, and then the fast
grade and the two derivatives side by side beside the own checks, with logs
in ``build/logs/``. ``SIGNOFF_FLAGS=--record`` or ``--release`` is passed on
to ``signoff``. Release 1.8 was recorded with::

    make signoff SIGNOFF_FLAGS=--record

at commit d5fc871 (run signoff-16, ``runs/signoff_16.rst``), in a fresh
clone from the sources, and the fast grade, whose settings changed after
it, was signed off again alone at commit e78e841 (run signoff-17).
signoff-16 took 145 minutes from the sources. It held up to 39.0 GB of the
machine's 47 GB of memory and the build folder grew to 28.9 GB. Four
sign-offs side by side had held 47.3 GB with
five levels (signoff-9 and signoff-11), so the six levels run in two groups
of three. You should run nothing else beside ``make signoff``. Run
signoff-10 stopped when the disk filled during the DRC check of the compact
derivative, and signoff-12 when the machine was shut down.

The layout and sign-off steps are run by several makes at once only in
separate clones: the source copies of the ECO and metal revisions are
shared by the later levels, and two makes that remake them at once break
each other's patches (run repair-1).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - ``build/synth/spike_router.v`` and its reports
   * - ``make place``
     - floorplan, scan and placement in ``build/pnr/``
   * - ``make final``
     - clock tree, routing, the routed clock balance, fill and GDS in
       ``build/pnr/``
   * - ``make views``
     - GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order in
       ``build/views/``
   * - ``make pictures RUN=name``
     - ``doc/layout.png`` and the congestion and density maps of the run in
       ``runs/``, drawn from the final layout in ``build/pnr/``
   * - ``make cases``
     - regenerates ``tests/cases/`` from ``model/make_cases.py``
   * - ``tests/run_bench.sh``
     - builds the testbench in Verilator and runs its twelve runs
   * - ``make bench-sim``
     - the base runs in the four-state simulator
   * - ``make equiv``, ``make eco-equiv``, ``make metal-equiv``
     - the equivalence proof of a netlist, and of the netlists of the ECO and
       metal layouts against their RTL
   * - ``make xcheck``, ``make scan-check``
     - the reset X check and the scan shift check
   * - ``make clock_power``, ``make check_clock``
     - the power of the clock tree on the gate activity of the workload, and
       its skew and insertion delay, at the tree stage
   * - ``make shift-power``, ``make shift-power-eco``,
       ``make shift-power-metal``, ``make shift-power-fast``
     - the power and static IR drop of a revision in scan shift from a
       simulation of its routed netlist, with the drop on the workload beside
       it, in ``build/shift_power/``
   * - ``make capture-power``, ``make capture-power-revisions``
     - the power and drop of one capture cycle between shift loads, after the
       shift run of the same revision
   * - ``make density``, ``make fill-estimate``
     - the DRC check of each level with the density rules of the kit, apart
       from the sign-off, and the clock and slack of the final layout with
       metal fill extracted as a grounded net
   * - ``make check_spares``
     - the spare cells of a layout against their count, mix, tie-off and
       reach, on ``SPARES_DEF`` (the routed base layout unless given), with
       ``SPARES_USED`` listing the spares that a metal change has connected
   * - ``make mask_diff``
     - the layers that differ between two GDS files (``MASK_FROM``,
       ``MASK_TO``, by default the base and ECO layouts), with the XOR area
       of every layer in ``MASK_OUT``
   * - ``make views-check``
     - reads every hand-off constraint file of the six levels alone in
       OpenSTA
   * - ``make signoff``
     - the sign-off run of the six levels described under Sign-off run
   * - ``make eco-layout``, ``make eco-views``
     - the layout of the ECO revision in ``build/eco/pnr/`` and its views in
       ``build/eco/views/``, from the base layout
   * - ``make eco-bench``, ``make metal-bench``
     - the seventeen testbench runs of the ECO revision on the patched copy,
       and the twenty-two of the metal revision
   * - ``make metal-layout``, ``make metal-views``
     - the layout of the metal revision in ``build/metal/pnr/`` and its views
       in ``build/metal/views/``, by rewiring spare cells of the ECO layout
   * - ``make metal-checks``, ``make handoff-lists``
     - the checks of the metal revision, and the spare maps, chain listings,
       density tables and no-fill shapes of the three revisions, with the mask
       list of the metal change, in their views
   * - ``make fast-src``, ``make fast-layout``, ``make fast-views``
     - the sources of the fast grade (those of the metal revision, in
       ``build/fast/src/``), its layout in ``build/fast/pnr/`` and its views
       in ``build/fast/views/``
   * - ``python3 flow/fast_constraints.py``
     - writes ``constraints/fast/`` from the base constraints, and
       ``make fast-constraints-check`` compares them
   * - ``make fast-checks``, ``make fast-handoff-lists``
     - the checks of the fast grade, including the pin comparison and the
       feed points, and its spare map, chain listing, density table and
       no-fill shapes
   * - ``make fast-bench``, ``make fast-signoff-sources``
     - every base, ECO and metal testbench run on the RTL of the fast grade,
       and ``signoff`` on its sources
   * - ``make fast-fill-estimate``, ``make fast-pictures RUN=name``
     - the fill estimate and the pictures (``doc/layout_fast.png``) of the
       fast grade
   * - ``make pin-compare``
     - compares the LEF of ``PIN_CANDIDATE`` with that of ``PIN_REFERENCE``
       (by default the fast grade and the base revision) for outline, pins,
       edge order, supply pins and keep-out
   * - ``make compact-src``, ``make compact-place``, ``make compact-layout``,
       ``make compact-views``
     - the sources of the compact derivative (the RTL of the fast grade, in
       ``build/compact/src/``), its placement and layout in
       ``build/compact/pnr/`` and its views in ``build/compact/views/``
   * - ``make compact-checks``, ``make compact-handoff-lists``,
       ``make shift-power-compact``
     - the checks of the derivative (clock report, floorplan, size, spares,
       feed points, X check, scan shift, equivalence), its spare map, chain
       listing, density table and no-fill shapes, and its shift power
   * - ``make compact-demand``, ``make compact-liberty-compare``
     - the route demand at the cut lines of each studied floorplan, and the
       two standard-cell Liberty files on the same paths of the placed
       derivative
   * - ``make compact-signoff-sources``, ``make compact-signoff-early``,
       ``make fast-signoff-early``
     - ``signoff`` on the sources of the derivative and on its placed DEF,
       and on the netlist of the fast grade
   * - ``make compact-fill-estimate``, ``make compact-pictures RUN=name``
     - the fill estimate and the pictures (``doc/layout_compact.png``) of the
       derivative
   * - ``make large-src``, ``make large-bench``, ``make large-synth``,
       ``make large-place``, ``make large-layout``, ``make large-views``
     - the sources of the large-table derivative (the metal revision's RTL
       and bench with ``eco/large_rtl.patch`` and ``eco/large_tb.patch``, in
       ``build/large/src/``), its bench runs, synthesis, placement and layout
       in ``build/large/pnr/`` and its views in ``build/large/views/``
   * - ``make large-checks``, ``make large-handoff-lists``,
       ``make shift-power-large``
     - the checks of the large-table derivative (clock report, floorplan,
       size, spares, feed points, X check, scan shift, equivalence), its
       spare map, chain listing, density table and no-fill shapes, and its
       shift power
   * - ``make large-demand``, ``make large-liberty-compare``
     - the route demand at the cut lines and inside each region, and hold at
       the fast corner under the two standard-cell Liberty files on the
       placed derivative
   * - ``make large-signoff-sources``, ``make large-signoff-early``
     - ``signoff`` on the sources of the large-table derivative and on its
       placed DEF
   * - ``make large-fill-estimate``, ``make large-pictures RUN=name``
     - the fill estimate and the pictures (``doc/layout_large.png``) of the
       large-table derivative

Known limitations
-----------------

- The layout flow of the released levels times with the standard-cell
  Liberty of the kit (revision 0.1.4), and the sign-off times with the copy
  of the flow platform (0.1.3). The flow reads the logic paths of the fast
  grade up to 0.25 ns slower. This errs on the safe side, but it made the SRAM
  offsets of the first fast layout wrong.
- The flow of the compact derivative times with the copy of the platform.
  On the placed design this copy read 840 endpoints 0.000 to 0.259 ns faster
  than the Liberty of the kit (liberty-compare-1). Only the slow corner was
  compared, on the derivative's layout of release 1.5.
- The flow of the large-table derivative also times with the copy of the
  platform. At the fast corner on its placed database, the copy read hold on
  602 endpoints 0.000 to 0.025 ns better than the kit's Liberty and never
  worse (liberty-compare-2). Only that database of release 1.6, before the
  clock tree, was compared.
- The hold guard reads the port budgets at the start of the stage, before
  the balance, and therefore judges port paths about 0.03 ns too harshly. A
  repaired layout has not been taken through sign-off.
- Density is not checked at the block. The fill estimates use the fill of
  the flow platform's rules, not the fill scripts of the kit.
- At a release of this size the sign-off command leaves out the extra DRC
  rules of the kit. A ``--release`` run therefore checks them only through
  the whole sign-off of the same build.
- The SRAMs are black boxes in DRC and LVS.
- ``tests/run_bench.sh`` stops at the first failing run whose error list
  is long, since the pipe that prints the errors ends early, so the runs
  after it are not run. The script still fails.

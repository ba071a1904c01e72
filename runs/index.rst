Runs
====

One row per run that reached a stage. Slack is at the slow corner with 5%
derate and 0.25 ns setup uncertainty; before the clock tree the clocks are
ideal. Overflow is the global router's count of tracks over capacity. Area is
the standard-cell area without fill. The commit is the flow's, and the
netlist was synthesized from the RTL at that commit unless the row says
otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - place-depth8
     - f13f6fa
     - placement
     - +0.179
     - 0
     - not timed
     - 28 (estimate)
     - not run
     - 28,709
     - not recorded
   * - place-depth9-explore
     - f13f6fa, ``OUT_DEPTH`` 9
     - placement
     - -0.557
     - not recorded
     - not timed
     - not run
     - not run
     - 29,656
     - 712,941
   * - place-depth10-explore
     - f13f6fa, ``OUT_DEPTH`` 10
     - placement
     - +0.015
     - 0
     - not timed
     - not run
     - not run
     - 30,633
     - not recorded
   * - place-depth9
     - 21e2945
     - placement
     - +0.213
     - 0
     - not timed
     - 47 (estimate)
     - not run
     - 29,532
     - 708,491

   * - route-1
     - 7807eac
     - GDS
     - +0.898
     - 0
     - +0.100 (fast)
     - 34
     - 22 (router)
     - 33,384
     - 772,668
   * - signoff-1
     - 7807eac
     - whole sign-off
     - +1.031
     - 0
     - +0.103 (fast)
     - not applicable
     - 44 (deck)
     - 33,384
     - 772,668
   * - signoff-2
     - 1f6ebac
     - whole sign-off, SIGNOFF PASS
     - +1.004
     - 0
     - +0.107 (fast)
     - not applicable
     - 0
     - 32,755
     - 768,302
   * - signoff-3
     - 236e789
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +1.004
     - 0
     - +0.107 (fast)
     - not applicable
     - 0
     - 32,755
     - 768,302
   * - clock-3
     - 35abaa8
     - GDS, sign-off timing group
     - +1.065
     - 0
     - +0.103 (fast)
     - not recorded
     - not run
     - 34,606
     - 811,175

   * - signoff-4
     - 230e22a
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +1.065
     - 0
     - +0.103 (fast)
     - not applicable
     - 0
     - 34,606
     - 811,175
   * - signoff-4, ECO revision
     - 230e22a
     - ``make signoff``, ECO on the base of signoff-4, SIGNOFF PASS
     - +0.226
     - 0
     - +0.103 (fast)
     - not applicable
     - 0
     - 34,745
     - 812,936

   * - release-1
     - df5dd8e, on the build of signoff-4
     - ``--release`` on both levels, SIGNOFF PASS
     - +1.065 and +0.226
     - 0
     - +0.103 (fast)
     - not applicable
     - 0
     - 34,606 and 34,745
     - 811,175 and 812,936

   * - signoff-5
     - 9664776
     - ``make signoff`` from a clean checkout, both levels, SIGNOFF PASS and every own check
     - +1.065 and +0.226
     - 0
     - +0.103 (fast)
     - not applicable
     - 0
     - 34,606 and 34,745
     - 811,175 and 812,936

   * - power-1
     - 3977edd
     - GDS of release 1.0 rebuilt, sign-off power group alone, clock power breakdown
     - not timed
     - not timed
     - not timed
     - not applicable
     - not run
     - 34,606
     - 811,175
   * - clock-4
     - 895ec28
     - GDS, sign-off timing and power groups
     - +1.132
     - 0
     - +0.100 (fast)
     - not recorded
     - not run
     - 33,160
     - 758,866
   * - signoff-6
     - 5092e40
     - ``make signoff`` from a clean checkout, both levels, SIGNOFF PASS and every own check
     - +1.132 and +0.773
     - 0
     - +0.100 (fast)
     - not applicable
     - 0
     - 33,160 and 33,327
     - 758,866 and 760,876

   * - release-2
     - cd3cfd6, on the build of signoff-6
     - ``--release`` on both levels, SIGNOFF PASS
     - +1.132 and +0.773
     - 0
     - +0.100 (fast)
     - not applicable
     - 0
     - 33,160 and 33,327
     - 758,866 and 760,876
   * - spares-1
     - 407ef93 to 0265f92
     - GDS of all three revisions, sign-off groups of the base
     - +1.042 (flow)
     - 0
     - +0.096 (fast, flow)
     - 46 (global route)
     - 0 (router)
     - 33,031 and 558 spares
     - 759,657
   * - spares-2
     - 9b7aa0a
     - GDS of all three revisions, ``check_spares`` on each
     - +0.440 (flow)
     - 0
     - +0.050 (fast, flow)
     - 38 (global route)
     - 0 (router)
     - 33,649 and 630 spares
     - 767,631
   * - clock-5
     - 9396ab6 to bd22798
     - routed clock balance, six attempts on spares-1 and spares-2
     - +0.440 (flow)
     - 0
     - +0.050 (fast, flow)
     - not applicable
     - 0 (router)
     - 33,649
     - 767,631
   * - metal-1
     - 0265f92 to 5b58e92
     - metal revision's GDS and equivalence, four patch tries
     - +0.290 (flow)
     - 0
     - +0.075 (fast, flow)
     - not applicable
     - 0 (router)
     - 7 spares used, 0 cells changed
     - as the ECO
   * - signoff-7
     - 5b58e92
     - ``make signoff`` on all three levels, SIGNOFF PASS, every own check
     - +0.670, +0.660 and +0.535
     - 0
     - +0.102 (fast)
     - not applicable
     - 0
     - 33,649, 33,827 and 33,827, with 630 spares
     - 780,078, 782,195 and 782,195
   * - release-3
     - 18887a3, on the build of signoff-7
     - ``--release`` on the three levels, SIGNOFF PASS
     - +0.670, +0.660 and +0.535
     - 0
     - +0.102 (fast)
     - not applicable
     - 0
     - 33,649, 33,827 and 33,827, with 630 spares
     - 780,078, 782,195 and 782,195
   * - drc-1
     - 5b58e92 layouts, configurations of 78f0441 with density added
     - ``--only drc`` with the kit's main, extra and density rules on the
       three levels
     - not timed
     - not timed
     - not timed
     - not applicable
     - 0 of the main and extra rules, 66 of density on each level
     - 33,649, 33,827 and 33,827
     - 780,078, 782,195 and 782,195
   * - fill-1
     - 8d1db9f, on the base layout of signoff-7
     - ``make fill-estimate``: fill extracted as a grounded net
     - +0.440 without fill, +0.402 filled, +0.423 filled 2 um clear of the
       clock (flow's timing)
     - not recorded
     - +0.079, +0.077 and +0.079 (fast)
     - not applicable
     - not run
     - 33,649
     - 780,078
   * - shift-1
     - c16444b, on the three layouts of signoff-7
     - ``make shift-power`` on each level: scan shift power and IR drop
     - not timed
     - not timed
     - not timed
     - not applicable
     - not run
     - 33,649, 33,827 and 33,827
     - 780,078, 782,195 and 782,195
   * - capture-1
     - 59862a3, on the three layouts of signoff-7
     - ``make capture-power`` on each level: one capture cycle's power and
       IR drop
     - not timed
     - not timed
     - not timed
     - not applicable
     - not run
     - 33,649, 33,827 and 33,827
     - 780,078, 782,195 and 782,195

   * - signoff-8
     - 8a6d701
     - ``make signoff`` on all three levels side by side, with the kit's
       extra DRC rules, SIGNOFF PASS, every own check
     - +0.670, +0.660 and +0.535
     - 0
     - +0.102 (fast)
     - not applicable
     - 0, main and extra rules
     - 33,649, 33,827 and 33,827, with 630 spares
     - 780,078, 782,195 and 782,195
   * - release-4
     - 8a6d701, on the build of signoff-8
     - ``--release`` on the three levels, SIGNOFF PASS
     - +0.670, +0.660 and +0.535
     - 0
     - +0.102 (fast)
     - not applicable
     - 0, main rules
     - 33,649, 33,827 and 33,827, with 630 spares
     - 780,078, 782,195 and 782,195
   * - fast-place-1
     - 5ba234f, fast grade at 7.5 ns
     - placement, before timing repair
     - -0.486
     - -33.75
     - not timed
     - 17 (estimate)
     - not run
     - 29,923
     - not recorded
   * - fast-1
     - 5407e3c, fast grade
     - whole sign-off (DRC with the extra rules), not recorded
     - +0.017
     - 0
     - +0.097
     - 100 over the reduced capacity
     - 0
     - 33,991
     - 772,506
   * - fast-2
     - 507b228, fast grade, least SRAM offset 0.1 ns
     - sign-off timing (``--only timing``)
     - +0.226
     - 0
     - +0.104
     - 88 over the reduced capacity
     - not run
     - 33,500
     - 769,041
   * - fill-2
     - 9d87cff, on the fast layout of fast-2
     - ``make fast-fill-estimate``
     - +0.210 without fill, +0.188 filled, +0.209 filled 2 um clear of the
       clock (flow's timing)
     - not recorded
     - +0.086, +0.078 and +0.085 (fast)
     - not applicable
     - not run
     - 33,500
     - 769,041
   * - signoff-9
     - 914d529, fresh clone
     - ``make signoff SIGNOFF_FLAGS=--record`` on the four levels, SIGNOFF
       PASS on each with the main and extra DRC rules
     - +0.670, +0.660, +0.535 and +0.226 (fast grade)
     - 0
     - +0.102, +0.102, +0.102 and +0.104 (fast)
     - not applicable
     - 0, main and extra rules
     - 33,649, 33,827, 33,827 and 33,500
     - 780,078, 782,195, 782,195 and 781,843
   * - release-5
     - 914d529, on the build of signoff-9
     - ``--release`` on the fast grade, SIGNOFF PASS
     - +0.226
     - 0
     - +0.104 (fast)
     - not applicable
     - 0, main rules
     - 33,500
     - 781,843
   * - drc-2
     - 914d529, on the fast layout of signoff-9
     - ``make density`` on the fast grade: main, extra and density rules
     - not timed
     - not timed
     - not timed
     - not applicable
     - 0 main and extra, 68 density markers on 14 rules
     - 33,500
     - 781,843
   * - capture-2
     - 914d529, on the fast layout of signoff-9
     - ``make capture-power`` on the fast grade
     - not timed
     - not timed
     - not timed
     - not applicable
     - not run
     - 33,500
     - 781,843
   * - compact-place-1
     - 92cd75c, compact derivative, population rows
     - placement
     - -0.310
     - -1.57
     - not timed
     - 1,952 (estimate)
     - not run
     - 30,001
     - 712,785
   * - compact-place-2
     - before 52c35fb, upright pairs, sparse banks at the west end
     - global route (stopped there)
     - +0.499
     - 0
     - +0.097
     - 263 over the reduced capacity
     - not run
     - 29,839
     - not recorded
   * - compact-place-3
     - 52c35fb, sparse banks under the pairs
     - global route (stopped there)
     - +0.932
     - 0
     - +0.100
     - 30 over the reduced capacity
     - not run
     - 29,670
     - not recorded
   * - compact-place-4
     - 99d3918 with the kit's Liberty, keep-out at one fifth
     - placement
     - +0.040
     - 0
     - not timed
     - 10 (estimate)
     - not run
     - 29,649
     - not recorded
   * - liberty-compare-1
     - 99d3918, on the placement of compact-place-4
     - ``make compact-liberty-compare``, 840 endpoints
     - +0.040 kit, +0.254 platform
     - not recorded
     - not timed
     - not applicable
     - not run
     - 29,649
     - not recorded
   * - compact-place-5
     - 99d3918, timed with the platform's Liberty
     - global route (stopped there)
     - +1.099
     - 0
     - +0.100
     - 26 over the reduced capacity
     - not run
     - 29,685
     - not recorded
   * - compact-1
     - 38b51d9, core 1,851.36 x 1,379.70 um
     - final layout, then the whole sign-off as so-compact-1
     - +0.916 (flow)
     - 0
     - +0.071 (fast, flow)
     - 7 over the reduced capacity
     - 0 router violations
     - 34,020
     - 773,167
   * - so-compact-1
     - 38b51d9, on the layout of compact-1
     - whole sign-off of the derivative (main and extra DRC rules), every
       check passed but ``record``
     - +0.955
     - 0
     - +0.077 (fast)
     - not applicable
     - 0, main and extra rules
     - 34,020
     - 782,770
   * - fill-3
     - 38b51d9, on the layout of compact-1
     - ``make compact-fill-estimate``
     - +0.882 without fill, +0.869 filled, +0.878 filled 2 um clear of the
       clock (clock report's timing)
     - not recorded
     - +0.074, +0.076 and +0.075 (fast)
     - not applicable
     - not run
     - 34,020
     - 773,167
   * - shift-3, capture-3
     - 38b51d9, on the layout of compact-1
     - ``make shift-power-compact`` and ``make capture-power`` on the
       derivative
     - not timed
     - not timed
     - not timed
     - not applicable
     - not run
     - 34,020
     - 773,167
   * - signoff-10
     - 535e913, fresh clone
     - ``make signoff SIGNOFF_FLAGS=--record`` on the five levels; the four
       sign-offs passed, the derivative's DRC stopped on a full disk, run
       stopped
     - as signoff-11
     - 0
     - as signoff-11
     - not applicable
     - four levels 0; the derivative's extra rules not finished
     - as signoff-11
     - as signoff-11
   * - signoff-11
     - 7210618, fresh clone
     - ``make signoff SIGNOFF_FLAGS=--record`` on the five levels, SIGNOFF
       PASS on each with the main and extra DRC rules
     - +0.670, +0.660, +0.535, +0.226 (fast grade) and +0.955 (compact)
     - 0
     - +0.102, +0.102, +0.102, +0.104 and +0.077 (fast)
     - not applicable
     - 0, main and extra rules
     - 33,649, 33,827, 33,827, 33,500 and 34,020
     - 780,078, 782,195, 782,195, 781,843 and 782,768
   * - release-6
     - 7210618, on the build of signoff-11
     - ``--release`` on the compact derivative, SIGNOFF PASS
     - +0.955
     - 0
     - +0.077 (fast)
     - not applicable
     - 0, main rules
     - 34,020
     - 782,768
   * - large-1
     - 549bba8, base rows, root at the channel's west edge
     - final layout
     - +0.234 (flow)
     - 0
     - +0.073 (fast, flow)
     - 140 over the reduced capacity
     - 0 router violations
     - 34,154
     - 773,482
   * - large-2 to large-6
     - bf3585a and working trees before it, clock root and balance trials
     - final layout (large-3 and large-5 stopped)
     - +0.219 to +0.250 (flow)
     - 0
     - +0.045 to +0.092 (fast, flow)
     - 107 to 140 over the reduced capacity
     - 0 router violations
     - 33,040 to 34,154
     - 761,353 to 773,482
   * - so-large-try
     - bf3585a, on the layout of large-6
     - 19 sign-off checks without bench, power, IR drop and DRC, all passed
     - +0.241
     - 0
     - +0.062
     - not applicable
     - not run
     - 33,040
     - 775,310
   * - large-place-2
     - placement density 0.45 (working tree of bf3585a)
     - clock balance, stopped
     - +0.246 (flow, routed)
     - 0
     - +0.100 (fast, flow)
     - 14 over the reduced capacity
     - 0 router violations
     - not recorded
     - not recorded
   * - large-7 to large-10
     - bf3585a to dbc55a5 working trees, core 2,487.36 um, spare kinds, balance
     - final layout
     - +0.210 to +0.375 (flow)
     - 0
     - +0.059 to +0.102 (fast, flow)
     - 16 to 56 over the reduced capacity
     - 0 router violations
     - 33,024 to 33,667
     - 760,237 to 764,378
   * - large-11
     - 1ac4b14
     - final layout, the derivative's released layout
     - +0.248 (flow)
     - 0
     - +0.101 (fast, flow)
     - 20 over the reduced capacity
     - 0 router violations
     - 33,224
     - 759,285
   * - liberty-compare-2
     - 1ac4b14, on the placement of large-11
     - hold at the fast corner under both standard-cell Liberty revisions
     - not applicable
     - not applicable
     - -0.179 (kit), -0.175 (platform), before repair
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - fill-4
     - 1ac4b14, on the layout of large-11
     - ``make large-fill-estimate``, fill as a grounded net
     - +0.219 (everywhere), +0.228 (2 um clear)
     - 0
     - +0.051, +0.058 (fast)
     - not applicable
     - not run
     - 33,224
     - 759,285
   * - signoff-12
     - 1ac4b14, fresh clone
     - ``make signoff SIGNOFF_FLAGS=--record`` on the six levels; base, ECO,
       metal and compact SIGNOFF PASS, stopped by a machine shutdown during
       the fast grade's and the large-table derivative's DRC
     - as signoff-13
     - 0
     - as signoff-13
     - not applicable
     - four levels 0; two not finished
     - as signoff-13
     - as signoff-13
   * - signoff-13
     - 9bf21bc, fresh clone
     - ``make signoff SIGNOFF_FLAGS=--record`` on the six levels, SIGNOFF
       PASS on each with the main and extra DRC rules
     - as signoff-11 for five levels; +0.231 (large)
     - 0
     - as signoff-11 for five levels; +0.076 (large, fast)
     - not applicable
     - 0, main and extra rules
     - 34,115 (large, by the sign-off)
     - 772,953 (large)
   * - shift-4, capture-4
     - 9bf21bc, on the build of signoff-13
     - ``make shift-power-large`` and ``make capture-power`` on the
       large-table derivative
     - not timed
     - not timed
     - not timed
     - not applicable
     - not run
     - 33,224
     - 759,285
   * - release-7
     - 9bf21bc, on the build of signoff-13
     - ``--release`` on the large-table derivative, SIGNOFF PASS
     - +0.231
     - 0
     - +0.076 (fast)
     - not applicable
     - 0, main rules
     - 34,115
     - 772,953

   * - repair-1
     - 260f66e to 9292ddf
     - final layout of the six levels from the repaired sources
     - +0.604 (base, flow), +0.057 (fast, flow), +0.436 (large, flow)
     - 0
     - +0.101 (base, fast, flow)
     - not recorded
     - 0 router violations
     - as signoff-14
     - as signoff-14
   * - repair-2
     - 52b611b
     - ECO layout with its gated registers among their gates' registers
     - +0.507 (clock report)
     - 0
     - +0.075 (fast)
     - not applicable
     - 0 router violations
     - 34,357
     - 774,310
   * - repair-3, repair-4
     - 8b6cfcf (repair-4)
     - routed balance of the compact and large-table derivatives
     - +0.931 (compact, flow), +0.366 (large, flow)
     - 0
     - +0.100, +0.075 (fast, flow)
     - not recorded
     - 0 router violations
     - 34,187 (compact), 33,641 (large)
     - 770,193 (compact), 763,701 (large)
   * - signoff-14
     - 5822285
     - ``make signoff SIGNOFF_FLAGS=--record`` on the six levels; base, ECO,
       metal and compact SIGNOFF PASS, fast and large FAIL
     - +0.722 (base), +0.066 (fast), +0.349 (large)
     - 0
     - +0.094 (base, fast corner)
     - not applicable
     - 0, main and extra rules
     - 34,143 (base)
     - 771,271 (base)
   * - repair-5
     - 45c4152, 348a180
     - tree stage of the large-table derivative, ECO placement order
     - +0.398 (large, flow), +0.600 (ECO, flow)
     - 0
     - +0.077 (large, fast, flow)
     - not recorded
     - 0 router violations
     - as signoff-15
     - as signoff-15
   * - signoff-15
     - 45c4152 (large), 348a180 (ECO, metal)
     - ``signoff run --record`` on the three levels whose layouts changed
     - +0.709 (ECO, metal), +0.379 (large)
     - 0
     - +0.094 (ECO, metal, fast corner), +0.057 (large)
     - not applicable
     - 0, main and extra rules
     - 34,351 (ECO, metal), 34,610 (large)
     - 774,217 (ECO, metal), 777,481 (large)
   * - fast-power-1, fast-power-2
     - 6db810d, 9bf21bc
     - power by group and phase on the base and fast layouts of releases
       1.6 and 1.7, rebuilt equal to signoff-13's and signoff-14's
     - as signoff-13, signoff-14
     - 0
     - as signoff-13, signoff-14
     - not applicable
     - as signoff-13, signoff-14
     - as signoff-13, signoff-14
     - as signoff-13, signoff-14
   * - fast-power-3
     - ea72e72
     - ``flow/input_wires.py`` on bad inputs, failing as it should
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - fast-power-4
     - d5fc871
     - fast grade with its input FIFOs in boxes at their pins
     - +0.337
     - 0
     - +0.094 (fast corner)
     - 21 (placement)
     - 0 router violations
     - 34,294
     - 776,895
   * - signoff-16
     - d5fc871
     - ``make signoff SIGNOFF_FLAGS=--record`` from the sources; five
       levels SIGNOFF PASS as in release 1.7, the fast grade's power goal
       met and its insertion delay 1.538 ns
     - as signoff-14 and signoff-15; +0.337 (fast)
     - 0
     - as signoff-14 and signoff-15; +0.094 (fast)
     - not applicable
     - 0, main and extra rules
     - as signoff-14 and signoff-15; 34,294 (fast)
     - as signoff-14 and signoff-15; 776,895 (fast)
   * - fast-power-5
     - e78e841
     - fast grade with the routed balance's reach at 40 um
     - +0.311
     - 0
     - +0.096 (fast corner)
     - not recorded
     - 0 router violations
     - 34,278
     - 775,743
   * - signoff-17
     - e78e841
     - ``signoff run signoff/spike_router_fast.toml --record``
     - +0.311
     - 0
     - +0.096 (fast corner)
     - not applicable
     - 0, main and extra rules
     - 35,154
     - 788,723

The ECO stage's trials on these layouts are in :doc:`eco_layout`.
The fast grade's power runs are in :doc:`fast_power`.

Pictures
--------

``make pictures RUN=signoff-7`` drew the congestion map
(``signoff-7_congestion.png``) and the placement density map
(``signoff-7_density.png``) of the base revision's final layout of signoff-7,
and the README's picture. The maps of signoff-4 and signoff-6 are kept for
comparison. The congestion map comes from a global route of the
final placement with the router's layers and capacity reductions, because the
layout's own guides can't feed it. The macros and the keep-out read as full
there, because their routing layers are blocked. The centre channel is the
most congested region and the densest cells sit around the population rows.

``make compact-pictures RUN=signoff-11`` drew the compact derivative's final
layout of signoff-11 (``doc/layout_compact.png``, ``signoff-11_congestion.png``
and ``signoff-11_density.png``), with ``PNR`` pointed at the recorded build.
Its spine has no macro channel, and its most congested tiles lie in the
middle of the spine.

``make large-pictures RUN=signoff-13`` drew the large-table derivative's
final layout of signoff-13 (``doc/layout_large.png``,
``signoff-13_congestion.png`` and ``signoff-13_density.png``) in the recorded
build. They equal, pixel for pixel, the pictures drawn from the build of
signoff-12. Its logic packs into the west half of the centre channel and the
spine's middle, and the east half stays cool (``doc/levels.rst``).

``make pictures RUN=signoff-14``, ``make fast-pictures RUN=signoff-14-fast``,
``make compact-pictures RUN=signoff-14-compact`` and
``make large-pictures RUN=signoff-15-large`` drew the layouts of release
1.7 the same way (``doc/layout.png``, ``doc/layout_fast.png``,
``doc/layout_compact.png``, ``doc/layout_large.png`` and the maps named
after those runs). The older maps are kept for comparison.

``make fast-pictures RUN=signoff-17-fast`` drew the fast grade's layout of
release 1.8 (``doc/layout_fast.png``, ``signoff-17-fast_congestion.png`` and
``signoff-17-fast_density.png``), in the clone of fast-power-5, whose final
DEF equals signoff-17's. The density map shows the link FIFOs along the
south edge and the core FIFOs along the north edge.

``make fast-pictures RUN=signoff-9`` drew the fast grade's final layout of
signoff-9 the same way (``doc/layout_fast.png``,
``signoff-9_congestion.png`` and ``signoff-9_density.png``). Its floorplan is
the base revision's, and its spine and centre channel read more congested
than signoff-7's.

Records
-------

.. toctree::
   :maxdepth: 1

   out_depth
   flow_constraints
   bench_first_signoff
   throughput
   first_route
   first_signoff
   second_signoff
   own_checks
   clock_tree
   eco_layout
   signoff_4
   release
   signoff_5
   clock_power
   clock_power_tree
   signoff_6
   spares
   clock_balance
   metal
   signoff_7
   drc
   shift_power
   signoff_8
   fast_grade
   signoff_9
   compact_floorplan
   compact_tapeout
   signoff_11
   large_floorplan
   large_tapeout
   signoff_13
   repair
   signoff_14
   fast_power
   signoff_16

Clock tree for the workload's power (clock-4)
=============================================

:doc:`clock_power` showed that the tree of release 1.0 spends its 15.5 mW
above the clock gates, which pass few edges. This record gives the attempts
that moved that power, each judged at the clock-tree stage of the same
placement (commit 3977edd) before any was routed. Power is the estimate of
``make clock_power`` (tree cells and the nets they drive, typical corner,
gate shares of the workload). Insertion delay and skew are those of
``make check_clock`` at the slow corner, and setup and hold are the tree
stage's after repair. Release 1.0's tree, on the same terms, gives 16.98 mW,
1.380 ns, 0.168 ns, +0.940 ns and 0.247 / 0.100 ns.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree power (mW)
     - Insertion (ns)
     - Skew (ns)
     - Setup (ns)
     - Hold slow / fast (ns)
   * - 1. Gates copied for at most 64 registers within 250 um, two buffer
       levels behind each copy, ungated leaves under buffers, band buffers,
       ``sg13g2_buf_2`` delays in 0.10 ns steps
     - 5.95
     - 1.623
     - 0.384
     - +0.822
     - 0.270 / 0.100
   * - 2. As 1, with the root driving the band groups directly, each SRAM on
       a buffer of its own, delays in 0.20 ns steps
     - 5.72
     - 1.458
     - 0.258
     - +0.992
     - 0.205 / 0.100
   * - 3. As 2, with copies split by band, delays rounded down, then one
       small delay buffer over early leaves and sizing in 0.05 ns steps with
       the global route's correction (clock-4)
     - 5.21
     - 1.452
     - 0.208
     - +0.840
     - 0.233 / 0.096

Attempt 1 missed on delay. Without the band level, every gated register sat
eight cells below the pin, and the small delay buffers took 0.14 to 0.24 ns
each, not 0.10, so the rounds overshot. One SRAM's clock wire of 650 um hung
on a band net and slowed the whole north band by 0.2 ns.

Attempt 2 met the insertion delay, but whole delay steps left 0.2 ns between
branches that needed less than a step and those that got one.

Attempt 3 trims below the delay rounds. Its first form met the tree stage
(1.447 ns, 0.170 ns) but routed at 0.246 ns of skew, because the placement
estimates price the long nets of large buffers up to 0.15 ns slower than
the routed layout, and price short nets of small buffers about right. With
each sink's correction from the global route, which the delay rounds already
used, the trims balance what the routed layout will show. The placement
estimates then read 0.208 ns of skew, above the plan's 0.20 ns, while the
corrected leaf arrivals spread 0.143 ns (1.377 to 1.520 ns). This tree was
routed on the corrected figure.

Forms that failed on the way, all at the tree stage unless noted:

- Sizing every leaf towards the latest arrival made the larger leaves load
  their drivers, and skew rose to 0.270 ns.
- Sizing towards the median moved the late groups up to ``sg13g2_buf_16``
  and no further, and skew rose to 0.309 ns.
- ``sg13g2_buf_2`` leaves gave 0.206 ns, but their registers' clock slew was
  166 ps at the typical corner, over sign-off's 150 ps. Leaves stay at
  ``sg13g2_buf_4`` or larger.
- Buffers over the ungated leaves spanning 150 um in place of 300 um routed
  at 0.217 ns.
- Trimming with half the global route's correction routed at 0.186 ns and
  read 0.207 ns on placement estimates, no better than the full correction.
- Learning the correction again from a second global route, after the SRAMs
  and delay rounds, read 0.230 ns on placement estimates and routed at
  0.195 ns (tried after signoff-6, on the same placement).

The ``clk_reg`` tree takes ``sg13g2_buf_8`` delays in 0.12 ns steps as
before. With the small delay buffers its skew had risen to 0.193 ns.

Routed result
-------------

``make`` of commit 895ec28 routed the tree of attempt 3 with no routing or
antenna violation. The sign-off power check and timing group, run alone on
that layout, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-5)
     - clock-4
   * - power on the workload (mW)
     - 24.57
     - 13.75
   * - clock tree power (mW)
     - 15.51
     - 4.73
   * - insertion delay, slow corner (ns)
     - 1.323
     - 1.378
   * - skew, slow corner (ns)
     - 0.159
     - 0.186
   * - setup slack (ns)
     - +1.065
     - +1.132
   * - hold slack (ns)
     - +0.103
     - +0.100
   * - clock buffers, gates and delay cells
     - 3,371
     - 2,107

::

  report_clock: clk_core at the slow corner, 8062 registers, skew 0.186 ns (plan 0.20), insertion 1.378 ns (plan 1.50): PASS
  report_clock: clk_reg at the slow corner, 88 registers, skew 0.105 ns (plan 0.20), insertion 0.839 ns (plan 1.50): PASS
  PASS  power        4 of 4 items passed
  figures: power_mw=13.749
  PASS  clocks       16 of 16 items passed
  figures: period_ns=8.5 setup_slack_ns=1.1321 hold_slack_ns=0.099881

An earlier routed form, whose gate copies could span two bands (12 of 286),
gave 13.66 mW, 1.374 ns and 0.190 ns. The clean rebuild of signoff-6
(:doc:`signoff_6`) gave the same layout and figures.

Weaknesses
----------

- The skew on placement estimates at the tree stage reads 0.208 ns, above
  the plan's 0.20 ns. Routed it is 0.186 ns, within 0.014 ns of the limit,
  and the same script with other small changes routed between 0.164 and
  0.246 ns.
- The registers of a leaf share one arrival only within the leaf's own wire,
  and the trims see only the latest register of each group.
- The gate shares come from one workload. A workload that opens more gates
  moves power back into the trees behind them, which this tree built
  for speed, not power.

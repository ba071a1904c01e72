Layouts of the register-port and reset repair (repair-1 to repair-4)
====================================================================

Commit 260f66e changed ``reg_port`` and the gating of the handshake outputs
in ``spike_router``, logic that every level shares (DR-90, DR-91). Every
level was therefore laid out again from its sources. The runs below were
made in one clone under ``/var/cache``, each from the stage whose inputs had
changed, with the thread counts of the flow (four for placement, six for
routing). Figures marked "flow" are the layout stage's own; the clock
figures are the project's clock report on the final layout (``make
check_clock_final`` and the levels' own checks), at the slow corner.

repair-1: every level from the repaired sources
-----------------------------------------------

The six layouts were built side by side from the sources of 260f66e. A
first attempt lost its large-table derivative: three makes rebuilt the
shared ECO source copy at once and one of them found the patch applied
twice. The layouts already made were checked to have been built from the
right sources (every RTL file of the fast grade and the compact derivative
equal to a clean copy), and the rest was rebuilt one copy at a time.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Cause
   * - base revision
     - setup +0.604 ns, hold +0.101 ns fast (flow); skew 0.139 ns,
       insertion 1.438 ns; spare reach failed
     - an antenna diode that repair put on a 725 um output net stood 213.5
       to 230.1 um from each spare kind; the check counted it as logic
   * - ECO revision
     - stopped at the frozen check, then skew 0.385 ns and insertion
       1.685 ns
     - base synthesis no longer kept the bit-32 flops of the core 2 and 3
       input FIFOs, so the patch added them; placed by their data pins
       they stood about 700 um from their clock gates' leaves
   * - metal revision
     - the patch script stopped: no AND gate on the age drop
     - the one net that gates the age drop now says a packet is too old,
       so the bit must clear it, and the script built only the OR
   * - fast grade
     - setup +0.057 ns, hold +0.097 ns fast (flow); skew 0.135 ns,
       insertion 1.459 ns; own checks passed
     -
   * - compact derivative
     - skew 0.251 ns, insertion 1.549 ns
     - a queue entry's gated group behind a delay buffer of the tree stage
       came last once routed, and the routed balance could only size
   * - large-table derivative
     - setup +0.436 ns (flow); skew 0.174 ns, insertion 1.524 ns
     - the same, behind the tree stage's delay buffers; and the balance
       stopped at its skew target of 0.18 ns with the late end over 1.5

Fixes, each in its own commit: ``flow/eco_frozen.py`` rewrote the frozen
list from the new patch (6965346); the metal patch builds an AND with the
inverse on the remote cluster's MUX2 (7702445); antenna diodes are left out
of the spare check as fill and taps are (9292ddf). The base revision then
passed with every logic cell within 148.5 um of each kind, and the metal
patch passed its own comparison on 18,616 points with 7 spares.

repair-2: ECO registers placed with their gates (52b611b)
---------------------------------------------------------

New registers behind a clock gate are placed at the centre of that gate's
registers before they take a leaf. The eight FIFO flops came to their
gates' groups near the north edge, and the ECO layout read skew 0.143 ns
and insertion 1.445 ns, with setup +0.507 ns and hold +0.075 ns at the fast
corner in the clock report.

repair-3: tree-stage delays taken out above late leaves
-------------------------------------------------------

The routed balance took out a delay buffer of the tree stage above a leaf
past 1.5 ns where no size helped: seven on the compact derivative, nine on
the large-table derivative. The compact derivative reached 1.498 ns with
0.158 ns of skew after two rounds, but its third round came out at
1.528 ns once routed, and it stayed there. The large-table derivative
stopped at exactly 1.500 ns with 0.157 ns of skew, no margin. This state
was not committed.

repair-4: an insertion aim, and compact route settings (8b6cfcf)
----------------------------------------------------------------

The balance now works the late end while the latest register is past
1.49 ns, moving only that end when the skew is on target. The compact
derivative may delay a group from above its leaves and stops at 0.18 ns of
skew, as the large-table derivative does.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock report
     - Flow
     - Spares
   * - compact derivative
     - skew 0.174 ns, insertion 1.488 ns (1.314 to 1.488 ns); setup
       +0.769 ns, hold +0.072 ns fast
     - setup +0.931 ns, hold +0.100 ns fast; 34,187 cells, 770,193 um2
     - 495, 1.45%, farthest cell 137.9 um
   * - large-table derivative
     - skew 0.147 ns, insertion 1.490 ns (1.342 to 1.490 ns); setup
       +0.348 ns, hold +0.064 ns fast
     - setup +0.366 ns, hold +0.075 ns fast; 33,641 cells, 763,701 um2
     - 656, 1.95%, farthest cell 149.0 um

Every own check of both derivatives passed (``make compact-checks``,
``make large-checks``). The large-table derivative's spare reach, open
since run large-11, passed on this layout, and its row left
``signoff/pending``. The base revision and the fast grade never pass
1.49 ns in their balance (latest 1.461 and 1.484 ns), so the change leaves
them as they were. The sign-off of these layouts is signoff-14
(``runs/signoff_14.rst``).

repair-5: faults found by signoff-14, mended in the flow
--------------------------------------------------------

signoff-14 (``runs/signoff_14.rst``) showed three more faults, each mended
in its own commit and each rebuilt from the stage that changed:

- The large-table derivative's tree stage put nine leaves under one buffer,
  over the kit's fanout limit of 8 (electrical check). One gate's registers
  spread wider than the leaf span. Two buffers under that gate (01128ad,
  afa3bb9) made the gate the tree's latest sink (1.684 ns at the tree
  stage against 1.550 ns) and the tree's delay rounds delayed the rest to
  match, so the routed tree came out at 1.573 to 1.661 ns. The gate now
  keeps one buffer, and its registers are split by count alone into at
  most eight leaves (45c4152): registers 1.322 to 1.484 ns at the slow
  corner, skew 0.162 ns, setup +0.398 ns and hold +0.077 ns at the fast
  corner in the flow, every own check of ``make large-checks`` passed.
- A guard in the routed balance keeps a delay removal within the fanout
  limit (54e4ee6). On the layouts above it refused nothing.
- On the ECO and metal revisions an inverter that the patch hangs on a new
  FIFO flop stood 183 to 196 um from the nearest spare of each kind
  (check_spares). It was placed at the flop's first place, before the
  flop moved to its clock gate's group; the gated registers now take their
  place first (348a180).

At commit 45c4152 the base revision, the fast grade and the compact
derivative were rebuilt from the sources in a clean folder, and each final
DEF equals signoff-14's byte for byte (SHA-256 4c0e09fe…, 25c5ed96…,
12e717cd…): none of their gates has more than eight leaves, and their
balance never reaches a removal.

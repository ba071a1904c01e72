Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan, once more later on the same inputs, its ECO
revision (DR-22 to DR-31) before the ECO was built, and its low-power clock
distribution (DR-32 to DR-41) before that tree was routed. Its spare cells
and metal revision (DR-42 to DR-53) were reviewed from the requirements and
the plan alone while the metal change was being built, and the tape-out
checks of release 1.3 (DR-54 to DR-63) from the same two documents before
the work on them was integrated. The fast grade (DR-64 to DR-72) was reviewed
from the requirements, the plan and the kit's Liberty files before its
layout was integrated, and the compact derivative's level and floorplan
(DR-73 to DR-77) from the requirements and the plan alone, after its
placement and global-route trials and before its first layout. That review
worked eight cases, and found the spine's cut lines, the pin pitch, the
keep-out's neighbours, IR drop, the axon enable paths, spare reach, the
clock tree and power to hold. The large-table derivative's plan was checked
against the risks that its architecture names (DR-78 to DR-82), and its
items of function, level and floorplan were reviewed from the requirements,
the plan and the kit's views alone (DR-83 to DR-89). That review came after
the derivative's first layouts (runs large-1 to large-4), not before them,
and it read the figures of those runs that the plan quotes. The register-port
and reset faults DR-90 and DR-91 were found after release 1.6, in logic that
every level shares, by working cases through the interface specification and
the RTL, and DR-92 after release 1.7, by tracing the fast grade's workload
power by group and phase (``runs/fast_power.rst``). Each finding below was
shown with a failing case. The table keeps the finding, its
severity, the change it made and the testbench run or layout run that covers
it. Runs are named by their ``+test`` value in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Misses from ``link_w`` bound for a stalled ``link_e`` fill its queue.
       The next miss holds the default route forever, the lookup stops and
       core-to-core traffic stops with it.
     - serious
     - The wait rule applies to every entry aimed at a link queue, the
       default route's included, and its drops are counted in ``WAIT_DROPS``.
     - ``wait``
   * - DR-2
     - A core reset alone restarts ``AGE`` at 0, or at 1 after a false edge
       when ``age_tick`` is high at release, so fresh link packets are seen
       two ages behind and dropped.
     - serious
     - ``AGE`` is writable, the first synchronized ``age_tick`` level after a
       reset is the reference, and core packets are stamped with the current
       age when admitted.
     - ``age``, ``core_reset``
   * - DR-3
     - Dealing populations alternately leaves one walker idle when counts are
       unequal (6 and 2 give 1.33 entries a cycle).
     - serious
     - Each population goes to the walker with less pending work.
     - ``workload``
   * - DR-4
     - A two-entry population prefetch queue gives 1.33 entries a cycle on
       runs of count-1 and link populations, because a freed slot is refilled
       three cycles later.
     - serious
     - At least three entries per walker, derived from the fetch loop in the
       plan.
     - ``workload``
   * - DR-5
     - Axon and sparse stacks placed in the spine cover the population banks'
       pin rows, leaving under 15 um for about 85 nets per bank.
     - serious
     - The spine holds logic only. Axon banks sit back to back with the upper
       population row, sparse banks with the lower row, each facing its band.
     - first floorplan and global placement (congestion map)
   * - DR-6
     - The size limit of 60,000 cells lets a netlist of 90,000 cells pass
       against an estimate of 30,000.
     - serious
     - No change to the limit, which is a ceiling for the netlist. The placed
       cell count is measured by the project's own script and sets
       ``OUT_DEPTH``.
     - cell count at every placement run
   * - DR-7
     - SRAM input hold of up to 1.05 ns at the slow corner needs two delay
       cells on each of 480 SRAM inputs in the crowded pin rows.
     - minor
     - SRAM clock pins are clocked ahead of their registers, by an offset
       chosen from the measured slack (0.20 to 0.36 ns with the built tree).
       The remaining hold cells are counted in the size.
     - hold at both corners after the clock tree
   * - DR-8
     - A read acknowledged just before a core reset returns 0, because the
       reset clears the read-data register.
     - minor
     - The read-data holding register has no reset. An access already
       acknowledged may complete during the reset.
     - ``core_reset``
   * - DR-9
     - An asynchronous reset changes SRAM address bits inside their hold
       window just after a write edge.
     - minor
     - Registers that drive SRAM address and data have no reset, and SRAM
       enables come from registers cleared on a clock edge. See also DR-19.
     - ``core_reset``
   * - DR-10
     - Low words of entries n and m written in turn, then the high word of n
       commits the low word of m. A reset between the two writes has no
       defined outcome.
     - minor
     - The staging register keeps the entry number and commits only on a
       match. A core reset empties it.
     - ``tables``, ``core_reset``
   * - DR-11
     - The wait was counted against a credit that lags the queue, and with
       ``WAIT`` = 0 an entry was dropped while the queue had room.
     - minor
     - The wait counts only cycles in which the queue's full flag is set.
       ``WAIT`` is 16 bits, and ``WAIT`` = 0 drops in the first such cycle.
       See also DR-20.
     - ``wait``
   * - DR-12
     - In the ECO revision, an entry for a disabled core that waits for a
       credit keeps the router stopped.
     - minor
     - Entries for a disabled core are dropped without the credit test. The
       base revision keeps slack on the walker's step loop for that input.
       See also DR-18.
     - ``mask_stuck``
   * - DR-13
     - The credit round trip is five to six cycles, not about four, so a
       shallow queue cannot sustain one entry a cycle.
     - minor
     - The credit is tested at the grant, after the walker's entry register,
       and the returned pop is bypassed into the test. The plan derives a
       round trip of three cycles, below every depth from 6 to 12.
     - ``workload`` on all eight outputs
   * - DR-14
     - Count-1 sparse lists that all start in one sparse bank give one entry a
       cycle.
     - minor
     - One-target lists are written as strided populations of count 1, and
       every sparse list starts at an even index.
     - ``workload``
   * - DR-15
     - A register access and a walker read the same single-port sparse bank
       in one cycle.
     - minor
     - A sparse arbiter per bank serves the register port first.
     - ``tables``
   * - DR-16
     - The latency limit held or failed depending on whether it ended at
       ``out_valid`` or at the transfer.
     - minor
     - Latency runs from the input transfer to the first output transfer with
       outputs ready.
     - ``latency``
   * - DR-17
     - A core that never drains stops the whole router.
     - minor
     - None in the base revision: core entries wait without limit by
       requirement. The ECO's disable mask is the remedy.
     - ``stuck_core``
   * - DR-18
     - Core 2 stops draining and both walkers wait on it with their disable
       flags recorded as 0. Setting the mask then frees nothing, because the
       flag was written only at population load.
     - serious
     - The ECO walker updates its disable flag every cycle from the mask and
       the port of the entry it holds or loads.
     - ``mask_stuck``
   * - DR-19
     - ``rst_core_n`` falls just before an edge during a table write. Flops
       that select the SRAM address clear at once and the unreset address
       register samples changing bits, while the enable may still capture the
       write.
     - serious
     - Reset assertion is synchronized as well as release. A flag from the
       synchronizer blocks SRAM enables one cycle before the logic resets.
       Only the port handshake outputs use the raw pin.
     - ``core_reset``; recovery and removal in static timing
   * - DR-20
     - With ``OUT_DEPTH`` = 8 and ``WAIT`` = 0, a link that stalls for three
       cycles leaves the queue half full, yet the next entry finds no credit
       and is dropped.
     - serious
     - A registered full flag from each link queue qualifies the wait count
       and the drop. Credits keep controlling issue.
     - ``wait``
   * - DR-21
     - Both walkers expand three-target sparse lists. A two-word prefetch
       buffer leaves one empty issue slot every four cycles, so the router
       gives 1.5 entries a cycle.
     - serious
     - The sparse prefetch buffer holds four words and fetches ahead across
       population boundaries.
     - ``workload`` with three-target lists on both walkers
   * - DR-22
     - Core 2's queue is full and walker 0 waits on it with its entry
       register's clock gate off. If the new flag flop joins that gated leaf,
       setting the mask never reaches the flag and the router stays stopped.
       A mask flop on the ``CONTROL`` leaf would load from a ``CONTROL`` write.
     - serious
     - New flops join ungated leaves only, and the mask flops take their
       write enable in logic. The ECO layout report lists each new flop's
       leaf.
     - ``mask_stuck`` on the RTL and on the ECO netlist (gate simulation);
       ECO layout report
   * - DR-23
     - A patch that drives every changed signal again from new gates copies
       the grants, credits, counter events and transport data behind the
       flags, several hundred cells.
     - serious
     - The patch drives again only the signals whose old function is no
       longer used and keeps the logic behind them. The cells added and
       moved are counted against the budget of 300.
     - ``frozen`` and the cell goal in the ECO sign-off
   * - DR-24
     - With the mask at 0x4, walker 0 drops its last entry for core 2 and
       goes idle. Its port field and flag stay, so a drop term without the
       valid bit counts a drop every idle cycle.
     - minor
     - Only a valid walker source is dropped.
     - ``mask_before`` (``WAIT_DROPS`` unchanged over idle cycles)
   * - DR-25
     - The flag's own input is a second endpoint of the walker's step loop
       (entry load, port select, mask bit), which the timing claim left out.
     - minor
     - The ECO timing report names both endpoints. Slack is judged at sign-off
       on the ECO layout.
     - ECO sign-off ``slack``
   * - DR-26
     - The mask flops sit in the register file at the west end and the flags
       by the walkers, about 1 mm apart. Rerouted nets of that length get no
       repair and can break slew limits.
     - minor
     - New cells are placed between the cells they connect to, and the
       changed nets are repaired, with the buffers counted in the budget.
     - ECO sign-off ``electrical``
   * - DR-27
     - The switch-over rule was stated in internal cycles, and an entry that
       was already waiting was not clearly covered.
     - minor
     - The rule is stated from the write's cycle, waiting entries included,
       with outcomes that the ports show.
     - ``mask_stuck``, ``mask_clear``
   * - DR-28
     - Write 0x4 to ``CORE_DISABLE`` and reset the core while the acknowledge
       crosses. ``reg_ack`` rises and the mask reads 0, against "judged by the
       new mask after ``reg_ack``".
     - minor
     - A core reset clears the mask and software writes it again. The reset
       table lists ``CORE_DISABLE``.
     - ``mask_resets``
   * - DR-29
     - The register map and the wait rule still said that ``WAIT_DROPS``
       counts only link entries and that a stuck core always stops the router.
     - minor
     - Both are qualified for the ECO revision.
     - none needed (text)
   * - DR-30
     - Two walker drops and a default-route drop in a counter clear's cycle
       read 3, against "reads 1".
     - minor
     - A clear counts that cycle's events, 0 to 3, and the rule a testbench
       can check after ``reg_ack`` is given.
     - ``control`` checks that rule with one event a cycle. Three events in
       the clear's cycle are left to the equivalence proofs
   * - DR-31
     - Saturation at 0xFFFFFFFF needs over 1.4e9 cycles and is never reached
       in simulation.
     - minor
     - The saturating sum is specified, and its logic is the base revision's,
       unchanged by the ECO. It stays untested in simulation and is compared
       by the equivalence proofs only.
     - equivalence of the ECO netlist (``equiv``, ``rtl``)
   * - DR-32
     - The farthest registers (north-east input FIFO, about 2.4 mm of route
       from the west pin) sit seven cells deep. At 0.2 ns a cell and 0.15 ns
       of long wire that is about 1.55 ns, over the 1.5 ns limit.
     - serious
     - The root drives the groups of all three bands directly where they
       number eight or fewer, which saves the band level, and branch buffers
       stay ``sg13g2_buf_16`` except over short spans. Insertion at the slow
       corner is 1.45 ns at the tree stage and 1.378 ns routed.
     - run clock-4 (tree stage), sign-off ``clocks`` in signoff-6
   * - DR-33
     - Delay steps of about 0.2 ns leave branches up to 0.1 ns either side
       of the target, which takes the whole 0.20 ns skew limit.
     - minor
     - Delays round down, never past the latest branch. The rest is trimmed
       by one small delay buffer over early leaves and by sizing the leaves
       and the buffers over them in steps of about 0.05 ns.
     - run clock-4 (routed skew 0.186 ns at the slow corner), signoff-6
   * - DR-34
     - The sparse banks' address path has little slack, so their SRAMs may
       take no offset, and then every short path into their inputs needs
       about 0.7 ns of hold delay.
     - minor
     - None needed in the plan. Each SRAM's offset is chosen from the
       measured setup slack of its own pins, less a 0.1 ns reserve, so a bank
       with no spare setup gets no offset, and hold repair covers the rest
       at both corners. In clock-4 the sparse banks took 0.42 and 0.43 ns,
       with 0.69 and 0.54 ns of input setup slack left at the tree stage.
     - ``reports/4_cts_sram_clock.txt`` of run clock-4, sign-off ``slack``
       in signoff-6
   * - DR-35
     - A gate copy can serve registers on both sides of a macro row, and its
       wire then detours about 1 mm through the centre channel. The first
       built tree had 12 such copies of 286.
     - minor
     - Each gate's registers are split by band before they are split into
       copies, so no copy spans two bands (0 of 292 in the chosen tree).
     - run clock-4
   * - DR-36
     - Ungated registers sit one cell nearer the gate feed than gated ones,
       so they come about 0.25 ns early, and a delay shared high in the tree
       leaves hold between a gated and an ungated neighbour short at the
       fast corner.
     - minor
     - The ungated leaves hang under buffers of their own at the gate
       copies' level, and each such buffer that comes early is delayed in
       place. Hold is repaired at both corners after the tree.
     - run clock-4, sign-off ``slack`` (hold, both corners) in signoff-6
   * - DR-37
     - Gate enables see the clock three cells ahead of their registers, so
       every enable path loses that time, the walker's step loop included,
       which the ECO lengthens.
     - minor
     - None in the plan. The loop is timed again on the new tree, before and
       after the ECO. The ECO's worst path still ends at the walker's disable
       flag, now with +0.773 ns (release 1.0: +0.226 ns).
     - ECO stage and sign-off ``slack`` in signoff-6
   * - DR-38
     - Scan chains are stitched before the tree, so about 1,000 hops cross
       clock branches and may miss hold at the fast corner in shift.
     - minor
     - None needed. The shift mode's hold is repaired in the flow and timed
       at both corners by sign-off. Reordering the chains after the tree
       would change the placement that the ECO keeps.
     - sign-off ``slack`` in shift, signoff-6
   * - DR-39
     - In shift every gate is open and the whole tree switches at 25 MHz
       (about 2.9 mW), while the SRAMs still clock with random enables.
     - note
     - None in this revision, whose RTL, which drives the SRAM enables, is
       frozen. The grid was sized for 50 mW. Closed in release 1.3: the
       project's own shift power check measures shift on each revision's
       final layout, 31.2 mW at the typical corner (5.5 mW in the clock
       network, 4.7 mW in the SRAMs) and 38.4 mW at the fast one, the most,
       with 0.32 mV (0.027%) of static drop at most against 36 mV.
     - ``make shift-power`` on each revision, shift-1 and signoff-8
   * - DR-40
     - The ECO's new flops need ungated leaves with room near the walkers and
       the register file. A stretched leaf moves its other registers by 0.05
       to 0.08 ns, and a repair of setup alone can leave hold short.
     - minor
     - The ECO stage hangs each new flop on the nearest ungated leaf with
       room, splits far loads with buffers, and repairs setup and hold at both
       corners on the patched nets.
     - ECO stage, ``frozen`` and ``slack`` of the ECO revision in signoff-6
   * - DR-41
     - Splicing the ECO's flops into the shortest chains sends them away from
       the spine centre, with up to 2 mm of scan wire each.
     - note
     - Kept, because equal chain lengths set the test time. The scan wire is
       timed in shift like any other path.
     - scan shift and ``slack`` in shift of the ECO revision, signoff-6
   * - DR-42
     - The spare clusters are placed right after global placement, before scan
       stitching and the clock tree, yet they must already stand in the ECO
       revision, which is built from the base revision's routed database with
       the clock tree frozen and at most 300 cells added or moved. About 60
       clusters of nine cells plus three tie cells each make 720 cells, so the
       spares cannot enter in the ECO stage. They must enter the base flow,
       which changes the base revision's frozen scripts and database after
       netlist freeze, so the figures the plan relies on (the 1.0 ns slack of
       signoff-3, the 9.06 mW of signoff-4, the ECO's ``[frozen]`` table) then
       describe a database without spares. The spare flops also add about 60
       sinks that switch at every edge to a clock power budget that already
       fails its own sum (9.06 mW plus 7 mW is 16.06 mW against the planned
       16.0 mW).
     - serious
     - The spares enter the base flow by a stage after global placement, and
       the base, ECO and metal revisions are built and signed off again from
       it; the ECO's ``[frozen]`` list is generated again. The power goal stays
       at 16.0 mW, checked on every revision with the spare flops clocked.
     - signoff-7 (power and frozen on all three revisions)
   * - DR-43
     - The new flop's multiplexer is selected by the write enable of
       ``CONTROL.enable``. ``CONTROL`` is an enabled register group and so
       sits behind a clock gate, and if that gate is shared with ``WAIT``,
       ``KEY_PREFIX`` or ``AGE``, its enable net is the one found, and a write
       of ``WAIT`` = 0x0012 sets ``age_check_off``. The acceptance rule also
       compares every register input. If the RTL patch adds the bit to
       ``CONTROL`` behind its gate, the synthesized register's data input is
       ``access_data[1]`` while the spare flop's is the MUX2 output, and they
       differ in every cycle without a write, so a correct rewiring is
       rejected.
     - moderate
     - ``CONTROL.enable`` is an enabled flop with a hold multiplexer, not a
       gated group, and the bit is written the same way in the metal RTL. The
       select net is accepted only when the spare flop's input equals the new
       register's, and the change is proved equal to the metal RTL.
     - ``make metal-equiv``, ``age_off_register``
   * - DR-44
     - The flop's reset is taken from any net of the core reset tree with
       fewer than eight loads. That also matches the raw ``rst_core_n`` net,
       which is routed to every core-domain handshake output, and the
       second-stage net that blocks the SRAM enables. The reset pins and the
       register file both sit at the west end, so the raw net can well be the
       nearest candidate. On that net the bit is released asynchronously to
       ``clk_core``, the crossing check reports an unsynchronized reset, and
       the flop's recovery and removal are not timed.
     - moderate
     - The reset net must have the simulated function of the reset pin of
       ``CONTROL.enable``, which the raw pin does not have, so only nets of the
       synchronized tree qualify.
     - ``build/metal/metal_patch.log``, signoff-7 crossings (metal)
   * - DR-45
     - The change creates two short paths in the cluster beside the register
       file: the write enable through the MUX2 select into the spare flop, and
       the spare flop through the AND-OR gate into ``read_data[1]`` and the
       read-data holding register next to it. Each is a clock-to-output and
       one gate, while the spare flop sits on whatever ungated leaf the tree
       gave it, so with the planned 0.20 ns skew, 0.05 ns hold uncertainty and
       the flop's hold time either path can miss hold at the fast corner. The
       cluster holds one delay cell, and the next one lies in a neighbouring
       cluster about 230 um away (1.73 times 132 um at the hexagonal pitch), a
       detour of about 460 um driven by a size-1 cell. The plan does not say
       how such a miss is found before the rewiring is accepted, nor what
       happens when spares cannot close it.
     - moderate
     - The metal stage times setup and hold at both corners on extracted wires.
       A miss would be mended with the delay spares and, failing that, listed
       in ``signoff/pending`` with its figure. None occurred (hold +0.07 ns at
       the fast corner).
     - signoff-7 slack (metal)
   * - DR-46
     - The walkers and the crossbar sit at the centre of the spine, inside the
       channel column of 0.39 to 0.46 mm, so a crossbar cell on the column's
       centre line lies 195 to 230 um from either side, beyond the 132 um
       reach, and a cluster must stand inside the column there whatever its
       pin count. The pin counts that steer the clusters are taken after
       global placement, before repair (most of the 8,046 buffers), the clock
       tree and hold repair add their cells, and the channel's repeaters are
       among the cells added later, so a bin judged quiet can end among the
       busiest. The fixed cluster takes about 180 um2 of the room that the
       channel's density limit keeps for buffers, and a metal change from it
       must route north-south on the Metal2 and Metal4 tracks that carry all
       north-south traffic. The incremental router can then only detour or rip
       up neighbours, including nets of the walker step loop, whose spare
       slack the ECO revision has already used.
     - moderate
     - Kept. Some clusters must stand in the column, and only bins in its top
       quarter by pin count are avoided. The metal change used clusters beside
       the register file and the arbiter, and routed without violations.
     - signoff-7 routing (all revisions)
   * - DR-47
     - Step 3 of the ECO splices each new flop into the nearest of the
       shortest scan chains. The ``clk_reg`` chain holds only the register-port
       front end (about 50 flops), while the seven ``clk_core`` chains hold
       about 1,150 flops each, so the shortest chain is always the ``clk_reg``
       chain and all six new ``clk_core`` flops (four mask bits, two disable
       flags) go into it. Shift then passes between ``clk_reg`` and
       ``clk_core`` flops, whose trees are not balanced against each other
       (``clk_core`` insertion up to 1.5 ns). With the clocks asynchronous
       these links are untimed, and in one group the hold at the fast corner
       misses by about the insertion difference. The chains cannot be kept
       within one flop of each other either, as they differ by over a thousand
       flops from the start.
     - serious
     - The ECO stage already takes only chains of the flop's own clock; the
       plan's wording was corrected. The seven ``clk_core`` chains differ by at
       most one flop.
     - ``make eco-checks`` (scan shift)
   * - DR-48
     - Item 6 of the clock tree gives the earliest leaf a smaller buffer, but
       item 4 keeps leaf buffers at ``sg13g2_buf_4`` or larger, and the
       earliest leaves are the lightly loaded ones (a spare flop alone on its
       leaf, for example), so the two rules cannot both be met there. Item 6
       also does not say at which corner the skew is judged, nor that hold is
       repaired again afterwards. A resize that reduces skew at the slow
       corner, where cell delay dominates, can widen it at the fast corner,
       where wire delay weighs more. The shortest paths of the block are the
       scan links, so an early spare flop's output into its gated neighbour's
       scan input can miss hold in shift at the fast corner after the step,
       with no repair scheduled after routing.
     - moderate
     - The balance step may take a leaf to ``sg13g2_buf_2`` only within 0.15 ns
       of slew at the slow corner, and the plan says so. Hold is timed after
       the step and at sign-off at the fast corner.
     - clock-5, signoff-7 clocks and slack
   * - DR-49
     - Every spare input that the metal change uses is a gate at the end of a
       new wire, and the bit's wire runs from the register file to the cluster
       nearest the age check. An antenna violation on such a wire can only be
       mended by a layer change near the gate, because a diode is a base-layer
       cell, yet the flow's antenna repair, reused as in the other revisions,
       inserts diodes, and the per-layer XOR only lists the layers that differ
       instead of failing. The AND-OR gate that ORs the bit into the age check
       computes (A1 and A2) or B1, so if A2 stays on the cluster's
       ``sg13g2_tielo`` the output is the old net and the change does nothing.
       The only constant 1 in a cluster is the ``sg13g2_tiehi`` that holds
       the flop's reset.
     - serious
     - The metal stage runs no antenna repair and stops on any antenna or
       routing violation. The AND-OR gate takes the bit on both A1 and A2. Base
       layers are held by the sign-off's ``[frozen]`` ``base_layers`` item, and
       the mask list is for the hand-off.
     - signoff-7 frozen and antenna (metal)
   * - DR-50
     - With the spares in the base flow, the ECO's netlist patch starts from
       a database in which about 540 spare cells have open outputs. Step 2
       removes gates left without loads, and unless that step is held to the
       cone that the patch itself disconnects, it deletes every spare gate and
       counts those removals far beyond the 300-cell limit. Step 3 places the
       new cells beside the cells they connect to, in the low-density room
       kept beside the walkers and the crossbar, but the hexagonal covering
       puts fixed clusters in that same area (DR-46). The ECO's disable flags
       and drop logic then land further out, on the step loop whose spare
       slack they consume.
     - serious
     - The ECO's sweep removes only gates that its own patch leaves without
       loads, and the clusters keep out of the ECO reserve. Every spare stays
       tied off in the ECO layout.
     - ``make check_spares`` on the ECO layout
   * - DR-51
     - The 150 um reach bounds the wire from a cell to its nearest cluster,
       not the nets of a change that spans two places. Here the bit runs from
       the west end of the spine to the cluster nearest the age-check driver
       in the arbiter, some hundreds of microns, and the plan has the size-1
       flop output drive all of it, with the buffer only at the far end. That
       output also feeds the MUX2, the read-back gate and the next flop's scan
       input, so it takes a slow edge and can fail the slew and capacitance
       checks, and no cell may be resized. At the far end the size-1 AND-OR
       gate takes over every load of the age-check net, which repair may have
       driven from a larger cell, and no setup goal is set for the metal
       revision. Note also that the reach is measured in a straight line,
       while a routed net at 45 degrees is about 1.4 times as long.
     - moderate
     - Kept. The bit's wire is driven by the spare flop to the far cluster's
       buffer, and slew, load and setup are judged by sign-off on the metal
       revision. No setup goal beyond zero slack was set.
     - signoff-7 electrical and slack (metal)
   * - DR-52
     - A link packet taken in cycle c + 1 must be judged by the new bit, one
       taken in cycle c by the old one, and every link packet must be counted
       once, in ``ADMITTED`` or in ``AGE_DROPS``. The plan ORs the bit into
       one net, but the decision reaches at least the lookup's valid and both
       counters' increments, and synthesis or repair may compute it per link
       FIFO head before the arbiter's select or copy it per consumer. ORing
       one copy leaves, for example, a stale packet from ``link_e`` looked up
       and also counted in ``AGE_DROPS``. If the chosen net is instead a flag
       registered for the next stage, a packet taken in cycle c is judged by
       the new value. Each cluster has one AND-OR gate, so four or more copies
       take gates from as many clusters, each with its own wire from the bit.
     - moderate
     - The patch is accepted only when every register input, clock gate enable,
       macro input and output equals the synthesized metal RTL's, so every copy
       of the decision is covered, and the result is proved.
     - ``make metal-equiv``, ``age_off_switch``
   * - DR-53
     - The netlist change is accepted on random simulation from equal register
       values, but a random address equals 0x4000 in one vector of 65,536, so
       the MUX2 select and the read-back decode are almost never exercised.
       A select wired to a neighbouring write enable, or a decode of 0x4001,
       therefore passes. Unlike the ECO revision, the metal revision is not
       proved equivalent to its RTL and has no sign-off configuration, frozen
       table or testbench run of its own. ``make check_spares`` run on its
       layout fails on reach and tie-off around the used clusters, and the
       ECO revision's scan patterns expect a 0 captured in every spare flop,
       while the used flop now captures its own value or the written bit.
     - serious
     - Seen: the first read-back select also decoded 0x4001 and the equivalence
       check rejected it. The simulation now holds the address near 0x4000,
       one-bit neighbours included, in half its vectors. The metal revision has
       its own configuration, frozen table, goal and bench runs,
       ``check_spares`` takes the used spares as used, and the scan shift check
       flushes its chains.
     - ``make metal-equiv``, signoff-7 (metal), ``make metal-checks``
   * - DR-54
     - A marker of the kit's extra rules where a cell added by the ECO meets a
       base cell (a Metal1 minimum area or a Via1 end-cap at a pin reached
       from one side) is cleared by moving or padding the neighbour. That
       neighbour is part of the base placement that the ECO revision's
       ``[frozen]`` table keeps, so the fix fails the frozen check or takes
       part of the 300 cells that the ECO may add or move. The metal revision
       can't move any cell, and a padding rule in the base flow moves cells
       in thousands of places and breaks the frozen tables.
     - serious
     - A marker is fixed in the revision that causes it: in the base flow if
       the base shows it, and the ECO and metal revisions are then made again
       from the new base with their frozen tables taken afresh; in the ECO
       stage on its own cells; and in the metal revision by routing alone.
       Run drc-1 found no marker of the main or extra rules on any of the
       three revisions, so no cell moved.
     - drc-1, ``drc`` of the three levels in signoff-8, ``frozen`` of the ECO
       and metal levels
   * - DR-55
     - Fill beside the clock wires loads the branches unequally. The
       insertion delay of 1.477 ns has 23 ps to its 1.5 ns limit, and
       sign-off, whose extraction leaves fill out, would still read the
       unfilled figure. Fill left to the top level has the same effect with
       no bound from the block.
     - serious
     - Seen: fill of the platform's rules everywhere, extracted as a grounded
       net, takes the insertion delay to 1.529 ns and the skew to 0.188 ns.
       Fill is left to the top level, which must keep it 2 um from the clock
       wires on their layer and the next ones (1.478 ns, 0.155 ns). Each
       revision's views carry those areas in the kit's no-fill marking.
     - fill-1, ``spike_router_nofill.gds`` of each revision
   * - DR-56
     - Fill carried over from the ECO revision lies on or next to the wires
       that the metal revision routes, which shorts them or breaks the fill
       spacing. Fill made again from scratch also changes Activ and GatPoly
       fill, base layers that the metal revision keeps.
     - serious
     - None in the block, which is delivered without fill. The integration
       guide asks the top level to fill again where a metal change routed new
       wires, from the metal revision's own no-fill shapes.
     - drc-1 and signoff-8 (metal level), ``mask_layers.csv``
   * - DR-57
     - Every spare flop and every flop added by the ECO sits in a scan chain,
       often on another leaf than its chain neighbours. Its shift path is a
       short Q to SI hop across up to the block's skew, which exists only
       with ``scan_en`` high, so a guard that times the functional mode alone
       passes it and hold fails in shift. The ECO's longer chains also break
       a shift test that reuses the base revision's chain lengths.
     - moderate
     - The flow's constraints leave ``scan_en`` free, so the hold guard and
       every repair time the shift paths too. At a forced hold uncertainty
       the guard stopped on two spare flops' scan inputs, which it may not
       change. The shift checks read each revision's own chain listing.
     - hold guard runs (runs/clock_balance.rst), ``slack`` in shift at both
       corners on the three levels in signoff-8, ``make scan-check`` and
       ``make shift-power`` on each revision
   * - DR-58
     - Nothing holds the SRAM enables low in shift. Their driving registers
       are scan flops, so with random chain data every bank reads or writes
       about half the cycles, some 4.6 mW at 25 MHz by the macros' typical
       Liberty. A shift analysis that takes the SRAMs as idle leaves that
       current out, and a single worst drop per net says nothing about the
       macros' Metal4 supply pins, fed only through the Metal5 straps over
       them.
     - moderate
     - The shift analysis simulates the SRAM models with the chains' random
       enables and annotates every macro pin, with run-time copies of the
       SRAM Liberty whose read arc is made combinational, since the timed
       arc left 384 SRAM outputs without activity. The SRAMs then take
       4.7 mW of the 31.2 mW at the typical corner. The drop is taken over
       the whole grid, the SRAMs' Metal5 straps included, and stayed at
       0.32 mV at most. A drop per macro supply pin is not reported.
     - shift-1 (runs/shift_power.rst), ``make shift-power`` on each
       revision in signoff-8
   * - DR-59
     - A delay cell that the guard puts on a D pin adds its delay to every
       long path into that flop. At the slow corner a ``sg13g2_dlygate4sd3_1``
       takes about 0.6 ns, more than the worst setup slack of 0.535 ns, and
       on a core or link input it takes from the port budget.
     - serious
     - The guard tries the smallest cell first and keeps a size only while
       the pin's setup slack stays at ``setup_margin`` or more, timed on the
       same constraints with their port budgets. A pin that no size serves
       is left, and the stage stops. In the run that repaired 149 pins the
       worst setup slack stayed at +0.440 ns. The constraints' port budgets
       are read at the start of the stage, which judges port paths about
       0.03 ns too harshly (listed as a weakness).
     - hold guard runs (runs/clock_balance.rst), ``slack`` and port budgets
       in signoff-8
   * - DR-60
     - The configurations set ``extra_rules = false``, so the kit's extra
       decks, with the minimum-area, end-cap and fill-shape rules, had not
       run since signoff-1, and a release run of over 10,000 cells leaves
       them out too.
     - serious
     - The setting is removed from the three configurations, so every whole
       sign-off runs the main and extra decks (862 rules), with
       ``patience`` at 8 for their 38 minutes. A release run does not stand
       in for them.
     - drc-1, ``drc`` of the three levels in signoff-8
   * - DR-61
     - The kit's density rules can't pass on the block alone: TopMetal2 is the
       top level's, the TopMetal1 straps cover 7.4% against 25%, and Activ
       and GatPoly fill are base layers that the metal revision keeps.
     - moderate
     - Density stays out of the levels' sign-off. ``make density`` runs the
       kit's density rules apart, and each revision's views give every
       layer's density over the die and in the 800 um windows as work for
       the top level's fill, never as a pass.
     - drc-1, ``density.csv`` of each revision, the integration guide
       (Metal density and fill)
   * - DR-62
     - A feed over the whole TopMetal1 straps would measure only the drop
       below them, while the current enters at the top level's TopVia2
       crossings, and the two drops add up against 3%.
     - moderate
     - None needed. Since release 1.0 the ``ir`` check feeds each net at the
       crossings of the assumed TopMetal2 grid (``flow/power_sources.py``),
       and the shift analysis uses the same points. The integration guide
       states the top level's share.
     - ir-feed, ``python3 flow/power_sources.py --check``, ``ir`` in signoff-8
   * - DR-63
     - A guard at the fast corner alone misses an SRAM input that needs more
       hold at the slow corner, and a guard in the base flow alone misses
       the ECO's added clock loads and rerouted nets.
     - serious
     - The guard times both corners, with the SRAM inputs among its
       endpoints (five SRAM data pins took cells at a forced uncertainty).
       The ECO stage repairs hold at both corners on its changed nets, and
       the metal revision changes no cell, so sign-off's hold at both
       corners on each level covers them.
     - hold guard runs, ECO stage, ``slack`` of the three levels in
       signoff-8
   * - DR-64
     - On the plan's own terms (the plan, Speed grade) a read of a 512x64
       population bank needs 7.41 ns plus about 0.1 ns for wire and clock OCV,
       which is 7.51 ns, so at balanced clocks it misses 7.5 ns by 0.01 ns.
       Recomputed from the slow Liberty, the read takes 6.820 ns (6.4957 ns at
       0.19 ns clock slew and 10 fF, derated 5%), 0.314 ns of
       ``sg13g2_sdfrbpq_1`` setup at the macro's 0.082 ns output slew, 0.25 ns
       of uncertainty and 0.07 ns of OCV on about 0.7 ns of unshared clock
       path on each side, 7.46 ns in all. A capture flop 100 um from its pin
       (0.03 ns) and the top level's fill (0.017 ns, the plan, Metal fill) use
       up the 0.04 ns left, and clock OCV without CRPR (0.15 ns instead of
       0.07 ns) turns it into a 0.04 ns miss.
     - moderate
     - The flow clocks each SRAM ahead of its registers by what its input
       setup can spare, up to 0.5 ns, and the fast grade adds a least
       offset of 0.1 ns for every SRAM (``flow/settings_fast.tcl``). The
       sign-off removes common-path pessimism. In fast-2 the worst read, a
       sparse bank's, has +0.226 ns in the sign-off's timing, and every
       other read has +0.40 ns or more.
     - fast-1, fast-2, ``slack`` in signoff-9
   * - DR-65
     - The sparse bank address and the axon bank enable have 0.67 and 0.535 ns
       of slack at 8.5 ns (the plan, Speed grade), so at 7.5 ns with the base
       offsets they are 0.33 and 0.465 ns late, while a read into the same
       512x32 banks keeps only 0.02 ns at balanced clocks. An earlier SRAM
       clock moves slack between the read and the inputs one for one, so both
       sides close only if the base offset at these banks was at least 0.31
       and 0.445 ns, and the sparse address's 0.7 ns in the first synthesis
       (the plan, Clock distribution) points to an offset near zero there.
       Hold does not limit the choice, because with no offset A_ADDR needs
       1.03 ns at the slow corner and 0.44 ns at the fast corner (Liberty hold
       0.98 and 0.39 ns plus 0.05 ns), which one ``sg13g2_dlygate4sd3_1``
       (0.61 and 0.28 ns) after the flop's 0.39 and 0.18 ns covers, and the
       address's negative setup of about 0.8 ns absorbs that cell.
     - serious
     - Shown in fast-1. The sparse banks got no offset, since their inputs
       were 0.40 and 0.33 ns short before repair, and ended clocked 0.12 ns
       after their registers, with reads of +0.017 and +0.03 ns against
       inputs of +0.23 and +0.28 ns in the sign-off's timing. The least
       offset of 0.1 ns (fast-2) let repair after the tree take the input
       side, which then has +0.45 and +0.56 ns with reads of +0.34 and
       +0.21 ns. The axon banks' inputs keep over 4 ns. No RTL change was
       needed.
     - fast-1, fast-2 (slack of each SRAM)
   * - DR-66
     - A link output with 4.25 ns outside keeps 3.0 ns inside at 7.5 ns after
       0.25 ns of uncertainty, and the plan's "1 ns less inside" (the plan,
       Speed grade) rests on that figure. If the port check propagates the
       1.5 ns clock insertion to the launching register with the 5% late
       derate (1.575 ns), 1.425 ns is left for the queue register's
       clock-to-output (0.41 ns derated), the nine-entry read multiplexer and
       the output buffer, about 1.15 ns together, and a core output keeps
       2.275 ns. The plan does not say which way its port constraints treat
       the insertion, and its inside figures hold only if it is cancelled.
     - moderate
     - None needed. The constraints count every port delay from the
       registers' mean clock arrival, so the insertion cancels and only
       skew and OCV count. In fast-2 the worst link output has +1.09 ns,
       the worst link input +0.45 ns and the core ports +1.03 ns or more.
     - fast-2 (port slack), ``slack`` and ``clocks`` in signoff-9
   * - DR-67
     - Moving the sparse or axon bank's address and enable decode back across
       the register that drives the macro must also move the second reset
       stage's block, which then reads the reset synchronizer's first stage,
       where metastability is still possible. If the block is instead kept on
       the second stage but put ahead of the new register, it acts one edge
       later, and a table write in flight at a core reset is performed at the
       edge where the base blocks it. A new enable register without reset
       behind a clock gate that stays closed during reset keeps its power-up
       X, so the macro model is read and written with an unknown enable and
       address after reset. A retime made in synthesis leaves registers that
       eqcheck can't pair with the RTL, and one made in the RTL makes the
       grade's RTL differ from the base RTL with the two ECO patches (the
       plan, Speed grade). Scan only gains an ordinary flop per moved bit, and
       the reference model holds only while the bank steal and the reset block
       keep their cycle.
     - moderate
     - None needed for this grade, which has no retiming. Its RTL is the
       base RTL with the two ECO patches (``make fast-src``), and synthesis
       keeps every register under its own name. The points stand for any
       later retiming.
     - ``equiv`` and ``rtl`` in signoff-9
   * - DR-68
     - At 7.5 ns the first flop of a two-flop synchronizer has 6.54 ns to
       settle (7.5 ns less 0.39 ns of clock-to-output, 0.32 ns of setup and
       0.25 ns of uncertainty) instead of 7.54 ns. With a resolution constant
       of 0.1 ns (one FO4 delay of ``sg13g2_inv_1`` is 0.097 ns at the slow
       corner, and the kit gives no constant), a 0.1 ns window and a level
       that changes at a rate of at most 12.5 MHz, the MTBF falls from about
       4e27 s to 1.5e23 s. Address and data are sampled at least two core
       edges (15 ns) after the synchronized level arrives, against their bound
       of 7.5 ns, and a four-phase transfer takes at most 292.5 ns against
       299.5 ns, set by the ``clk_reg`` crossings.
     - minor
     - None needed. The constraints of the fast grade bound the crossings
       and the asynchronous inputs by one core period of 7.5 ns.
     - ``crossings``, ``sdc`` and the ``reg_reset`` and ``tables`` runs in signoff-9
   * - DR-69
     - As plain logic the ``CORE_DISABLE`` flag adds an AND-OR stage to the
       entry-free term (``sg13g2_a21o_1`` B1 to X, 0.17 to 0.23 ns derated)
       and a third input to each walker's request gate (0.06 ns more for
       ``sg13g2_nand3_1`` than ``sg13g2_nand2_1``), about 0.2 to 0.3 ns on the
       walker's step loop. The plan's only figure for the loop is the base's
       worst slack of 1.0 ns at 8.5 ns (the plan, ECO revision), which becomes
       0.0 ns at 7.5 ns, so the loop with the flag closes only if its own base
       slack was at least 1.3 ns. The room for one more flop-driven input (the
       plan, Walkers and dealing) was claimed at 8.5 ns. ``age_check_off`` is
       one OR on the arbiter's age test and adds nothing to the walker's loop.
     - moderate
     - None needed beyond repair. The walker's step loop was the largest
       class at placement (145 endpoints, -0.486 ns before repair, with
       ideal clocks), but no path through the added flags failed at any
       stage, and repair after the tree met the loop.
     - fast-place-1 and fast-2 (failing paths by class)
   * - DR-70
     - The goal of 16.0 mW at 8.5 ns is 18.13 mW at 7.5 ns. Leakage at the
       typical corner is about 12 uW (5.9 uW for the 8,156 flops at 0.72 nW
       each and 2.4 uW for the eight SRAMs in the Liberty), so scaling it with
       the clock overstates the goal by under 2 uW. The measured 15.32 mW
       scales to 17.36 mW and the tree's 6.10 mW to 6.91 mW, which leaves
       0.74 mW, and the tree's slews and insertion do not depend on the
       period. Only the split is off, since 9.06 mW outside the tree scales to
       10.27 mW and leaves the tree 7.83 mW of the 18.1 mW, not the 7.93 mW
       that its 7 mW allowance becomes.
     - minor
     - None needed for the goal, because the energy per cycle holds within
       2 uW. The grade's measured power is recorded against the 18.1 mW
       goal in its sign-off.
     - ``power`` and the power goal in signoff-9
   * - DR-71
     - The plan, Clock distribution, leaves 8.5 ns less two core-port budgets
       of 3.4 ns, which is 1.7 ns, for 1.3 ns of top-level wire and buffers,
       0.25 ns of clock uncertainty and 0.1 L of OCV, and so limits L to
       1.5 ns. The grade keeps 3.4 ns at both ends, so at 7.5 ns the same sum
       leaves 0.7 ns against 1.7 ns, and even L = 0 needs 1.55 ns. A core-port
       path at the top level then misses by 1.0 ns, although the top level is
       to change only the clock and the views (the plan, Speed grade).
     - serious
     - No change to the block, whose core budgets are the specification's
       for the speed grade (3.4 ns each way, in absolute ns). The split of
       a core-port path between the block, the top level and the cores must
       be agreed again at 7.5 ns, and the integration guide (Speed grade)
       gives the top level that figure.
     - the integration guide (Speed grade)
   * - DR-72
     - The plan, ECO revision, gives the base revision's worst slack at the
       slow corner as 1.0 ns, while the plan, Speed grade, has the sparse bank
       address and the axon bank enable ending 0.67 and 0.535 ns inside
       8.5 ns. At 7.5 ns the first puts every path of the base at 0.0 ns or
       better and the second puts the axon enable 0.465 ns late, so the
       grade's margins can't be read from the plan. The budget table (the
       plan, Budgets at the slow corner) also stays at 8.5 ns, where register
       to register has 7.86 ns, against 6.90 ns at 7.5 ns.
     - moderate
     - The plan's Speed grade section now gives the fast grade's own slack
       by path class and for each SRAM, from its placement and its final
       layout, next to the base figures of signoff-8.
     - the plan (Speed grade)
   * - DR-73
     - The compact derivative's keep-out of 375.36 um was one fifth of the
       bisection's die (1,874.88 um) rounded up, not of the die in the
       outline (1,874.40 um), where one fifth is exactly 374.88 um. With
       that keep-out the starting utilization is 64.9995%, so the floorplan
       check fails, and the planned 65.01% held only because the keep-out was
       one site too large.
     - moderate
     - The floorplan rounds one fifth of the final die width up to whole
       sites with a small tolerance, as the floorplan check does (the base
       revision's keep-out is unchanged), and the core was sized again
       (DR-74).
     - the floorplan check (utilization and keep-out blockages) in CI and
       in ``compact-checks``
   * - DR-74
     - Even corrected, the outline kept 420 um2 of cells above 65%, about
       19 cells. A new synthesis of the sparse banks' input logic, which the
       plan expects where input and read slack are both short, could take
       that away and move the frozen outline, pins and grid.
     - minor
     - The core is frozen at 1,851.36 x 1,379.70 um (die 1,871.52 x
       1,402.38 um, keep-out 374.40 um), 65.28% with about 6,800 um2 of
       cells in hand and 4:3 within 0.09%.
     - the floorplan check in CI
   * - DR-75
     - The Metal5 tracks over each upright pair (1,587 after adjustment)
       were counted as free, but every via stack from TopMetal1 to an
       upright bank's Metal4 supply pins lands a pad on Metal5, and a track
       that meets one can't cross the pair. With pads 1.7 to 2.1 um tall in
       up to 216 rows, the 462 nets over the west pair would take 69% to
       95% of what is left, so the only east-west path between the strips
       and the spine was not shown to hold.
     - serious
     - Counted on the floorplan: the pads of both banks line up in 136
       bands that take 382 of 784 um, which leaves 957 tracks over each
       pair, 813 after adjustment, so the west pair is at 57% and the east
       at 46%. The plan gives the figures. The global route of place-5
       overflowed on no tile over a pair.
     - place-5 and the routed layouts in ``runs/compact_floorplan.rst``
   * - DR-76
     - The plan named bank 2 "R90, DEF ``E``", but R90 is DEF ``W`` and
       turns an R0 bank's south-facing pins east. A script written from the
       plan would face bank 2's pins against bank 0's back, 4.8 um away,
       and the other upright banks' orientations were not named.
     - minor
     - The plan names every macro's orientation (banks 0 and 3 R90, banks
       1 and 2 and the axon banks R270, the sparse banks R0).
     - the floorplan check's macro orientation and pin-row rules
   * - DR-77
     - Timed before repair, the sparse banks had 0.22 and 0.02 ns of input
       slack in place-3 and got no clock offset, so their inputs needed
       the slow corner's 1.05 ns hold requirement from delay cells on
       paths with 0.02 ns of setup to spare. The split banks also stand
       1,072 um apart, which lengthens one bank's address path.
     - moderate
     - The plan states the slow corner's hold requirement. The derivative's
       layout is timed with the sign-off's standard-cell Liberty, which
       read the same paths up to 0.26 ns faster, and the tree then gave
       the sparse banks 0.35 and 0.24 ns of offset (place-5). Setup and hold
       at every sparse bank input are read at both corners in the sign-off.
     - ``slack`` in the derivative's sign-off, and ``4_cts_sram_clock.txt``

   * - DR-78
     - The power goal of the large-table derivative took the SRAM write
       energy for every access. Lookups only read, and at 0.25 reads a
       cycle on each table kind the goal came out 0.49 mW too loose.
     - moderate
     - The plan derives the extra from each bank's reads and writes on the
       workload case separately: 57.8 nJ over 147,023 ns, 0.39 mW, so the
       goal is 16.4 mW.
     - ``power`` and ``goals`` in the derivative's sign-off: 15.93 mW
       (signoff-13)
   * - DR-79
     - The base tree keeps 27 ps of its 1.5 ns insertion delay, and the
       derivative's farthest sink is 575 um further from the west clock pin.
       Built as for the base, the tree came out at 1.520 ns once routed
       (large-1).
     - serious
     - The root stands in the spine 38% of the way across the channel at
       the end of a trunk of double width and spacing, and the routed
       balance may delay a whole early group and stops at 0.18 ns of skew:
       1.488 ns and 0.175 ns of skew by the project's clock report
       (large-11).
     - the project's clock report in ``large-checks``: 1.488 ns and 0.175 ns
       (signoff-13)
   * - DR-80
     - A 1024-word macro turned a quarter has its Metal4 supply stripes
       parallel to the Metal5 straps, which then cross none of them.
     - serious
     - Every SRAM of the derivative stands in R0 or MX and is fed by the
       base grid's Metal5 straps. A turned macro would take the compact
       derivative's via stacks from TopMetal1.
     - ``grid``, ``lvs`` and ``ir`` in the sign-off, and the floorplan
       check's macro orientation
   * - DR-81
     - The 1024x64 address needs 1.02 ns of hold at 0.19 ns of clock slew
       and 1.16 ns at 0.35 ns (slow corner), not the 1.05 ns that the base
       plan quotes.
     - moderate
     - Each SRAM clock pin is driven by a tap buffer beside it, and hold
       is repaired at that slew with 0.1 ns of margin after the tree.
     - ``slack`` (hold at both corners) in the sign-off: +0.076 ns fast,
       +0.275 ns slow (signoff-13)
   * - DR-82
     - The port budget table gave the inside budgets without the insertion
       delay, so a link output launched at 1.5 ns was shown 4.0 ns inside
       where it has about 2.5 ns.
     - minor
     - The derivative's plan states the inside budgets of inputs and
       outputs separately with the insertion delay (DR-87).
     - ``clocks`` and ``slack`` in the sign-off
   * - DR-83
     - The plan's table of SRAM offsets gave the sparse banks' input slack
       as before the offset (0.44 and 0.50 ns), so sparse bank 1, given
       0.497 ns of offset, appeared to keep 0.003 ns and to fail setup.
     - serious as read, minor once found to be the label
     - The flow measures that slack once each bank hangs on its tap, and
       the table now says so. The sign-off's setup at every SRAM input
       passes (large-6).
     - ``slack`` in the derivative's sign-off, and
       ``4_cts_sram_clock.txt``
   * - DR-84
     - Population bank 3 has the worst read but got 0.034 ns of offset
       against an aim of 0.3 ns, because no tree net near it has room
       under the fanout limit.
     - moderate
     - None in the flow. The read kept +0.250 ns of setup slack once
       routed (large-4), and the weakness is listed in the plan.
     - ``slack`` in the sign-off
   * - DR-85
     - The tree stage read the latest sink at 1.512 ns, over 1.5 ns at the
       stage where the plan asks for the check, and the routed margin of
       0.05 ns is less than the 0.056 ns that unrestricted fill added to
       the base's insertion delay.
     - moderate
     - The plan states that the tree stage's estimate runs 0.04 to 0.09 ns
       late, holds the limits on the routed layout, and asks the top for
       fill 2 um clear of the clock wires, as for the compact derivative.
     - the project's clock report, and the fill estimate
   * - DR-86
     - A spare reach of 134 um would put the farthest cell at about
       150.6 um and saved no cluster.
     - moderate
     - The 134 um reach was dropped. At 132 um nine kinds came to 2.06%
       (large-7), so the derivative lays eight kinds at 128 um: 1.95%, but
       one scan-out buffer that repair moved into an empty band stands
       273.7 to 281.7 um from each kind (large-11), which is listed in
       ``signoff/pending``.
     - ``check_spares`` in ``large-checks``
   * - DR-87
     - The port budget table took each inside budget at the favourable end
       of the insertion delay. At its worst a link output has 2.0 ns inside,
       not 2.4 ns.
     - minor
     - The table takes the earliest register for inputs and the latest for
       outputs, with derate, setup and clock-to-output.
     - ``slack`` in the sign-off
   * - DR-88
     - The plan's list of widened fields left out the staging register's
       entry number. At 11 bits a low word for entry 5 and a high word for
       entry 2,053 would commit.
     - minor
     - The plan names the 12-bit entry number and how it comes from the
       address. The RTL compares all 12 bits.
     - the derivative's staging run in the testbench
   * - DR-89
     - The route price of 49.4 um a connection was taken on the base's
       smaller die, and the capacities count tracks under the grid's via
       stacks, so the spine's use of 39% is low by about a third.
     - minor
     - The plan gives the corrected figure (about 50%), which still leaves
       30% spare, and compares the first placement's congestion map.
     - ``make large-demand`` and ``runs/large_floorplan.rst``
   * - DR-90
     - The requester holds ``reg_req`` one or two ``clk_reg`` cycles after
       ``reg_ack`` and ``rst_core_n`` falls just after the acknowledge is
       seen. The request level is still high, so the core side performs
       the write again once out of reset, and ``CONTROL``, ``WAIT``,
       ``KEY_PREFIX``, ``AGE`` or ``CORE_DISABLE`` keeps the written value.
     - severe
     - ``reg_port`` lowers the request level on the edge at which it takes
       the acknowledge, and lowers ``reg_ack`` once ``reg_req``, the level
       and the returned acknowledge are all low. Every level was laid out
       again (run signoff-14).
     - ``core_reset`` (held writes across a core reset), ``reg_reset``
       (held requests)
   * - DR-91
     - ``rst_core_n`` falls 0.1 ns before a ``clk_core`` edge. The
       handshake outputs, gated by the raw pin, fall inside the setup window
       of the neighbours' flops while the input FIFO still takes the packet
       at that edge; ``rst_reg_n`` does the same to ``reg_ack``.
     - severe
     - The outputs are gated by the second and third stages of their
       domain's reset synchronizer, so they change only on clock edges and
       are low from the edge before the logic resets until it leaves reset.
       Every level was laid out again (run signoff-14).
     - edge watchers in every run; ``core_reset`` and ``reg_reset`` (reset
       pins between edges)
   * - DR-92
     - The workload moves bits 8 to 39 of every idle input's data on each
       cycle. Global placement left the fast grade's link FIFOs 1.2 to
       1.4 mm from their pins, against the floorplan, so those bits drove
       51 pF of wire and buffers all through the run and the grade read
       18.35 mW against its 18.1 mW goal.
     - moderate
     - The fast grade holds each input FIFO in a box 120 um deep at its
       input pins in global placement (17.52 mW, signoff-17). The other
       levels keep their placement and meet their goals (DR-92 is listed
       for them in :doc:`levels`).
     - ``power`` and the power goal in the sign-off;
       ``flow/input_wires.py``

The cases of the compact derivative's review that held are kept here with
the figure that was worked and the run that measures it.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Worked figure
     - Covered by
   * - cut lines into the spine, grid's tracks taken out
     - 350 nets on 1,477 tracks from the north band (24%), 477 on about
       1,311 from the south band (36%)
     - the global routes of compact-place-5 and compact-1
   * - pin pitch and layers on the shorter edges, west pins at the spine
     - 5.14 um (10 Metal4 tracks) north, 4.06 um (8 tracks) south, 6.68 um
       (15 Metal3 tracks) west along the middle zone
     - the floorplan check's pin sides, and ``routing`` in the sign-off
   * - keep-out against the macros above it and the link pins
     - east pair and axon banks on the first row above it, sparse bank 1
       against its west edge, link pins ending 20 um clear of it
     - the floorplan check's keep-out and macro rows
   * - IR drop at the new feed points with denser rows
     - 1.6 mV on the workload and 0.4 mV in shift, scaled from the base
       revision, against 36 mV
     - ``ir`` in the sign-off and ``make shift-power-compact``
   * - axon bank enable paths
     - about +5.2 ns at 8.5 ns over 1,030 um from the spine
     - ``slack`` in the sign-off
   * - spare clusters and reach in denser rows
     - about 51 clusters needed, 54 laid
     - ``make check_spares`` in ``compact-checks``
   * - insertion delay, skew and hold on a smaller die
     - farthest sinks 1,657 um from the root against 2,090 um in the base
       outline
     - the project's clock report in ``compact-checks``, and ``slack``
   * - power against 16.0 mW
     - 16.52 mW x 7.5 / 8.5 = 14.58 mW
     - ``power`` in the sign-off

The cases of the large-table derivative's review that held:

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Worked figure
     - Covered by
   * - register map and field widths against every access
     - 10 + 11 + 11 key bits and 1 + 11 + 12 + 8 entry bits; entry 4,095
       ends at 0x2FFF; 0x07FF and 0x37FF fall in bank 1, row 1,023;
       0x0800 to 0x0FFF and 0x3800 to 0x3FFF unmapped
     - the derivative's map and staging runs in the testbench
   * - wraps at 4,096
     - entry 4,095 (bank 3) is followed by entry 0 (bank 0); a list from
       target 4,094 reads word 2,047 (bank 1) and then word 0 (bank 0)
     - the derivative's wrap runs, and throughput 2.000 on its workload
   * - route demand at the cut lines
     - 919.84 um of channel, 2,300 tracks on Metal2 and Metal4 after
       adjustment (2,199 without the stack columns)
     - ``make large-demand``, and the first placement's congestion map
   * - SRAM read budget and hold at the inputs
     - 7.346 and 7.320 ns of clock-to-output at 0.107 ns of clock slew,
       0.20 and 0.23 ns left with balanced clocks and 0.33 ns of setup;
       fast hold 0.31 to 0.40 ns
     - ``slack`` at both corners in the sign-off
   * - trunk, distances and levels
     - 1.28 mm of trunk at about 24 ps, about 3.5 mm from the pin to the
       farthest sink, 8^3 = 512 groups for 352 gate-level sinks
     - the project's clock report
   * - IR drop in scan shift
     - about 0.45 mV at a rail beside a macro with its via stack, about
       0.12 mA a feed point at 60 mW, near 1.5% of the 32.4 mV limit
     - ``make shift-power-large`` and ``ir`` in the sign-off
   * - spares at the base's reach
     - 675 of 34,154 cells, 1.98%, every cell within 148.6 um (large-1,
       laid at 134 um); the derivative's own figures are in DR-86
     - ``check_spares`` in ``large-checks``
   * - power against the goal
     - 57.77 nJ over 147,024 ns is 0.393 mW; 16.393 mW rounds up to
       16.4 mW; reads carry 91.9%
     - ``power`` and ``goals`` in the sign-off

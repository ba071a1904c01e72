Own checks on broken inputs
===========================

Each of the project's own checks was run on a broken copy of its input and
then on the good input, which is the layout and netlist of run signoff-3 (flow
of commit 384d139). The copies were made in a scratch folder, written
``$SCRATCH`` below, by short commands that are recorded here and not kept.
No committed file was edited to break a check. Two threads were used.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Broken run
     - Good input
   * - floorplan (``check_floorplan.py``)
     - pin moved to the south edge
     - FAIL pin sides
     - 23 passed
   * -
     - macro turned to FS
     - FAIL macro orientation
     -
   * -
     - signal wire on TopMetal1
     - FAIL signal layers
     -
   * - placement (``check_place.tcl``)
     - macro moved onto its neighbour
     - FAIL macros, FAIL legal
     - 7 passed for each of func, shift and flow
   * - size count (``count_cells.py``)
     - line cut before its semicolon
     - passed before the fix, FAIL def after it
     - 5 passed
   * -
     - stray word in the components
     - FAIL def
     -
   * -
     - every cell placed twice (58,866 cells)
     - passed before the size limit was added, FAIL size after it
     - 6 passed
   * - reset X check (``make xcheck``)
     - occupancy flop of an output queue left unreset
     - FAIL core0_out_valid
     - 19 and 19 passed
   * - scan shift (``make scan-check``)
     - chain 3 cut at one flop
     - FAIL chain 3
     - 9 passed
   * -
     - two flops of chain 3 swapped
     - passed the shift; FAIL chain order in the floorplan check once it
       compared the listing
     - 24 passed
   * - clock (``report_clock.tcl``)
     - register clocked from the port
     - FAIL no tree
     - only the open insertion delay fails
   * -
     - register clocked from the root buffer
     - FAIL skew 1.411 ns
     -
   * -
     - leaf net with 11 loads
     - FAIL skew 1.254 ns
     -
   * - spare cells (``check_spares.py``)
     - one cluster removed
     - FAIL reach
     - 10 passed on 64 generated clusters
   * -
     - spare input left floating
     - FAIL tie-off
     -
   * -
     - spare connected and not listed as used
     - FAIL tie-off
     - 11 passed with the spare listed
   * - mask compare (``mask_diff.py``)
     - one Metal3 wire moved by 1 um
     - Metal3.drawing alone differs
     - 35 layers equal
   * -
     - one Metal3 label renamed
     - Metal3.text alone differs
     -
   * - hold guard of the clock balance (``flow/clock_balance.tcl``)
     - hold uncertainty of 0.15 ns
     - stopped, two spare flops' scan inputs under zero
     - no miss, layout unchanged
   * -
     - hold uncertainty of 0.20 ns
     - stopped, 3,596 pins over the cell limit
     -
   * -
     - hold uncertainty of 0.14 ns
     - 149 pins repaired, layout written
     -
   * - scan shift power (``make shift-power``)
     - ``scan_en`` held low while the chains should shift
     - FAIL clock gates, FAIL flop toggle rate
     - 3 passed, then 6 drops passed on each revision
   * -
     - workload activity file missing
     - FAIL, the file is missing
     -
   * - pin comparison (``compare_pins.py``)
     - signal pin moved by 0.96 um along its edge
     - FAIL signal pins, core0_in_data[0]
     - 5 groups equal, base against ECO and against metal
   * -
     - signal pin put on Metal4
     - FAIL signal pins, age_tick
     -
   * -
     - Metal2 keep-out rectangle of the OBS removed
     - FAIL keep-out, Metal2 covers 0%
     -
   * -
     - Metal4 keep-out rectangle of the OBS cut 0.96 um short
     - FAIL keep-out, Metal4 covers 99.770%
     -
   * - fast grade's constraints (``fast_constraints.py --check``)
     - base ``func.sdc`` with its period written 8.50
     - FAIL, the edit found 0 times
     - 4 files equal the generator's output
   * -
     - a ``set_max_delay 8.5`` added to the base ``shift.sdc``
     - FAIL, 8.5 ns left in ``shift.sdc``
     -
   * - feed points of another layout (``power_sources.py --check --def``)
     - the fast grade's DEF with one VDD strap moved by 0.96 um
     - FAIL, the feed points differ
     - the fast grade's and the base revision's DEFs, points equal

Floorplan and placement
-----------------------

The floorplan check was given three copies of the placed DEF::

  sed 's/FIXED ( 33120 1568340 ) N ;/FIXED ( 33120 360 ) N ;/' build/pnr/3_place.def > $SCRATCH/pin_edge.def
  sed 's/( 1297280 910980 ) N ;/( 1297280 910980 ) FS ;/' build/pnr/3_place.def > $SCRATCH/macro_orient.def
  sed 's/^\(    - core0_in_valid ( PIN core0_in_valid ) ( _19875_ A )\) + USE SIGNAL ;/\1 + USE SIGNAL + ROUTED TopMetal1 ( 33120 1500000 ) ( 33120 1560000 ) ;/' \
    build/pnr/3_place.def > $SCRATCH/top_layer.def
  python3 flow/check_floorplan.py --def $SCRATCH/pin_edge.def --floorplan build/pnr/1_floorplan.def

Each run failed on its own item alone, with exit status 1::

  FAIL pin sides: core0_in_valid off the north edge
  FAIL macro orientation: u_population.g_bank[1].u_bank.u_macro is FS
  FAIL signal layers: pins on Metal3, Metal4; wires on TopMetal1
  22 passed, 1 failed

The placement check reads ``3_place.odb`` from ``PNR_DIR``. A copy was made
in the router with ``setLocation 400000 910980`` on
``u_population.g_bank[1].u_bank.u_macro`` (its status set to PLACED for the
move and back to FIRM), and written to ``$SCRATCH/pnr_place``. With
``PNR_DIR=$SCRATCH/pnr_place CHECK_SDC=constraints/func.sdc``::

  check_place: FAIL macros: 8 macros, problems: {u_population.g_bank\[0\].u_bank.u_macro overlaps u_population.g_bank\[1\].u_bank.u_macro}
  check_place: FAIL legal: DPL-0033
  5 passed, 2 failed

On the good layout both checks passed (``23 passed, 0 failed`` and
``7 passed, 0 failed`` for each constraint file).

Size count
----------

A component line cut short before its semicolon merges with the next
statement. The count read the pair as one component under the first name,
so the declared and read counts still agreed, one cell was lost and the check
passed. The check now takes a statement of any other shape than a component
as unparsed and fails (commit 735545d)::

  sed '/^    - _19875_ /i\    - broken_line sg13g2_inv_1 + PLACED' build/pnr/3_place.def > $SCRATCH/unparsed.def
  sed '/^    - _19875_ /i\    garbage' build/pnr/3_place.def > $SCRATCH/garbage.def
  python3 flow/count_cells.py --def $SCRATCH/unparsed.def

  FAIL def: 29440 components read, 29441 declared, 1 statements unparsed, first '- broken_line sg13g2_inv_1 + PLACED - _19875_ sg13g2_nand2_1'
  FAIL def: 29440 components read, 29441 declared, 1 statements unparsed, first 'garbage - _19875_ sg13g2_nand2_1 + PLACED ( 389760'
  4 passed, 1 failed

Before the fix the stray word failed through the count alone
(``29440 components read, 29441 declared``).

A copy with every standard cell placed a second time under a new name, and
the declared count raised to match, passed::

  PASS cells: 58866 standard cells counted
  note: 58866 cells against the estimate of about 30000 (196.2%)
  5 passed, 0 failed

The count then reported against the estimate without a limit, so there was
nothing for it to fail. The plan now derives a limit of 5% around 30,000
cells (one step of ``OUT_DEPTH`` moves the count by about 3%), and the count
checks it. The same copy then failed, and signoff-3's placement passed::

  FAIL size: 58866 cells against the plan's 30000 (196.2%, 28500 to 31500 allowed)
  5 passed, 1 failed
  PASS size: 29433 cells against the plan's 30000 (98.1%, 28500 to 31500 allowed)
  6 passed, 0 failed

Reset X check
-------------

The netlist copies were made with a short script that sets one pin of named
instances (``$SCRATCH/set_pin.py``)::

  import re, sys
  text = open(sys.argv[1]).read()
  for name, pin, net in zip(*[iter(sys.argv[3:])] * 3):
      head = re.search(r"\n\s*\w+ \\" + re.escape(name) + r" +\(", text)
      end = text.index(";", head.end())
      body = re.sub(r"\." + pin + r"\([^)]*\)", lambda match: "." + pin + "(" + net + ")", text[head.end():end], count=1)
      text = text[:head.end()] + body + text[end:]
  open(sys.argv[2], "w").write(text)

The reset of the lowest occupancy bit of output queue 0 was tied off::

  python3 $SCRATCH/set_pin.py build/pnr/6_final.v $SCRATCH/unreset.v 'g_output[0].u_queue.occupancy[0]$_DFF_PP0_' RESET_B "1'b1"
  make xcheck XCHECK_NETLIST=$SCRATCH/unreset.v

  xcheck: core0_out_valid is x at 340.00 ns
  xcheck: FAIL core0_out_valid, unknown in 480 samples from 340.00 ns
  18 passed, 1 failed

The RTL run in the same target passed, and the routed netlist gave
``19 passed, 0 failed``. A first try that left ``u_reg_port.reg_ack`` unreset
passed. That flop loads a known value in the eight reset cycles, because the
clocks run during reset, so ``reg_ack`` was known at every sample and the
check was right to pass it.

Scan shift check
----------------

Chain 3 runs through ``g_walker[1].u_walker.g_slot[0].value[38]``,
``g_slot[1].value[45]`` and ``g_slot[2].value[36]`` (positions 600 to 602).
One copy ties the scan input of the middle flop low, and the other reorders
the three as 601, 600, 602::

  python3 $SCRATCH/set_pin.py build/pnr/6_final.v $SCRATCH/chain_cut.v \
    'g_walker[1].u_walker.g_slot[1].value[45]$_DFF_P_' SCD "1'b0"
  python3 $SCRATCH/set_pin.py build/pnr/6_final.v $SCRATCH/flops_swapped.v \
    'g_walker[1].u_walker.g_slot[1].value[45]$_DFF_P_' SCD '\g_walker[1].u_walker.g_slot[2].value[38] ' \
    'g_walker[1].u_walker.g_slot[0].value[38]$_DFF_P_' SCD '\g_walker[1].u_walker.g_slot[1].value[45] ' \
    'g_walker[1].u_walker.g_slot[2].value[36]$_DFF_P_' SCD '\g_walker[1].u_walker.g_slot[0].value[38] '
  make scan-check SCAN_NETLIST=$SCRATCH/chain_cut.v SCAN_LISTING=build/pnr/reports/scan_chains.csv

The cut chain failed::

  scan: FAIL chain 3, 1151 flops expected, pattern never arrived intact at scan_out[3]
  8 passed, 1 failed

The swapped flops passed with ``9 passed, 0 failed``, as did the good
netlist. A shift through a chain sees only its length, so no shift test can
tell two flops of one chain apart. The floorplan check, which traces every
chain through the layout, now also compares each chain with the listing in
``scan_chains.csv`` that the tester's patterns follow. A copy of the listing
with positions 10 and 11 of chain 3 exchanged failed, and the listing as
written passed on the placed and on the routed layout::

  awk -F, 'BEGIN {OFS = ","} NR > 1 && $1 == 3 && $3 == 10 {$3 = 11; print; next}
           NR > 1 && $1 == 3 && $3 == 11 {$3 = 10; print; next} {print}' \
    build/pnr/reports/scan_chains.csv > $SCRATCH/scan_chains_swapped.csv
  python3 flow/check_floorplan.py --def build/pnr/3_place.def --chains $SCRATCH/scan_chains_swapped.csv

  FAIL chain order: chain 3 differs from the listing at position 10
  23 passed, 1 failed
  PASS chain order: 8150 flops in the listed order
  24 passed, 0 failed

The floorplan check also reads a routed DEF now. It stopped on the routed
layout's patch rectangles, and it counted fill cells in the channel density.

Clock check
-----------

The clock check was given copies of the clock-tree database in which pins
were moved between nets in the router (``disconnect`` and ``connect`` on the
pin, then ``write_db``), and run with ``CLOCK_DB`` and ``PNR_DIR`` in the
scratch folder::

  port:  g_input[0].u_fifo.head_valid$_DFF_PP0_/CLK from clknet_leaf_122_clk_core to clk_core
  root:  g_input[0].u_fifo.head_valid$_DFF_PP0_/CLK from clknet_leaf_122_clk_core to clknet_0_clk_core
  leaf:  the 7 loads of clknet_leaf_36_clk_core moved to clknet_leaf_35_clk_core, which then drives 11

The results, with parasitics estimated from the placement::

  report_clock: clk_core FAIL, its port drives 2 pins with no tree
  report_clock: clk_core at the slow corner, 8062 registers, skew 1.411 ns (plan 0.20), insertion 1.953 ns (plan 1.50): FAIL
  report_clock: clk_core at the fast corner, 8062 registers, skew 0.643 ns (plan 0.20), insertion 0.960 ns (plan 1.50): FAIL
  report_clock: clk_core at the slow corner, 8062 registers, skew 1.254 ns (plan 0.20), insertion 2.898 ns (plan 1.50): FAIL
  report_clock: clk_core at the fast corner, 8062 registers, skew 1.005 ns (plan 0.20), insertion 1.779 ns (plan 1.50): FAIL

The good database fails on the slow-corner insertion delay alone, which is the
open item of signoff-3::

  report_clock: clk_core at the slow corner, 8062 registers, skew 0.139 ns (plan 0.20), insertion 1.783 ns (plan 1.50): FAIL
  report_clock: clk_core at the fast corner, 8062 registers, skew 0.084 ns (plan 0.20), insertion 0.859 ns (plan 1.50): PASS

The check does not judge fanout. The leaf of 11 loads failed through the skew
and insertion delay that it caused, and the fanout limit of 8 is held by the
sign-off command. The same edits on the routed database stop the extraction,
which refuses a layout whose wires no longer match its nets (two faults, an
open net and a wire touching another net), so the check exits 1 there before
it judges anything. The routed database itself gave the lines of signoff-3
(insertion 1.707 ns at the slow corner, FAIL, and every other item PASS).

Clock gate copies in the equivalence job
----------------------------------------

The equivalence job folds each clock gate copy of the routed netlist into
its original before the proof (``tools/merge_gate_copies.py``). A copy of the
ECO revision's routed netlist from signoff-4 with the enable of one copy moved
to another gate's enable net was refused, and the netlist as routed passed::

  python3 - <<'END'   # moves the GATE pin of g_input[0].u_fifo.g_entry[0].u_gate.u_cell_copy1 from _05360_ to _05363_
  ...
  END
  python3 tools/merge_gate_copies.py $SCRATCH/netlist_bad_gate.v $SCRATCH/out.v sg13g2_slgcp_1

  merge_gate_copies: FAIL g_input[0].u_fifo.g_entry[0].u_gate.u_cell_copy1/GATE is driven apart from g_input[0].u_fifo.g_entry[0].u_gate.u_cell/GATE
  merge_gate_copies: 1017 copies of sg13g2_slgcp_1 folded into their originals

Hand-off constraints read alone
-------------------------------

``make views-check`` reads each revision's hand-off constraint files alone
in OpenSTA (``flow/read_views.tcl``), with the view's netlist and SPEF and the
kit's Liberty files of the corner, and fails on a warning or error while
reading, or on negative slack. A copy of the ECO revision's views with one
line added to each of two files was refused, and the views as written
passed::

  echo 'set_input_delay 1.0 -clock [get_clocks {clk_core}] [get_ports {no_such_port}]' >> $COPY/spike_router_func_slow.sdc
  echo 'set_input_delay 45.0 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {core0_in_data[0]}]' >> $COPY/spike_router_shift_fast.sdc
  make views-check VIEW_CHECK_DIRS=$COPY

  Warning 366: spike_router_func_slow.sdc line 2370, port 'no_such_port' not found.
  views-check: FAIL, /tmp/badviews func slow printed warnings or errors
  read_views: /tmp/badviews shift fast, setup -5.071 ns, hold 0.094 ns: FAIL

Gate activity and clock power
-----------------------------

``flow/gate_activity.py`` refuses an activity file in which a gate copy
passes a share of the clock edges other than its gate's, or a gate has no
clock activity. A copy of the activity of power-1 with one copy's output
density raised was refused::

  gate_activity: FAIL, g_input[0].u_fifo.g_entry[0].u_gate.u_cell_copy1 passes 0.0043 of edges, its gate 0.0014
  gate_activity: FAIL, 1 gates without a consistent share, 175 read

The power estimate is not a check and judges nothing. Its
figure for release 1.0's routed tree (15.485 mW) was compared with the
sign-off power check's (15.508 mW) on the same layout and activity.

Spare cells
-----------

``make check_spares`` runs ``flow/check_spares.py`` on ``SPARES_DEF`` and
holds the spare clusters to the naming and tie-off conventions of the spare
stage. It was first shown on copies of the routed base layout of release
1.1, before the flow had a spare stage (142,653 components, 33,160 placed
logic cells). A short script in the scratch folder, not kept, added 64
clusters on a hexagonal lattice of 135 um radius over the placed cells, with
a tenth kind (``aoi``, ``sg13g2_a22oi_1``) that the clusters later dropped.
Each cluster holds one spare of every kind, three tielo cells and a
tiehi cell. Its flop is clocked from the nearest clk_core leaf without a
gate, takes the scan enable of the nearest flop and is put into the nearest
scan link. The spares overlap the cells below them, because the check does
not judge legality. The script also wrote the spare map beside each copy.

The copy as generated passed in about 3 s::

  make check_spares SPARES_DEF=$SCRATCH/good/6_final.def

  PASS count: 640 spares against 33160 placed logic cells, 1.93% (1% to 2% allowed), 256 spare ties and 109493 fill, decap and macros left out
  PASS mix: 64 clusters, each with every kind
  PASS tie-off: 640 spares tied off, 0 in use
  PASS tie fanout: 256 spare ties drive 1344 pins, at most 8 each
  PASS reach: 33160 cells within 150 um of every kind, farthest 137.0 um (andor)
  10 passed, 0 failed
  check_spares: PASS 10 items (3.4 s)

The broken copies were made from it and checked with the same command.
Removing a cluster also removes its ties and nets and joins its scan link
again, and the map loses its rows::

  python3 $SCRATCH/remove_spares.py $SCRATCH/good/6_final.def $SCRATCH/no_cluster/6_final.def '^spare_30_'
  sed 's/ ( spare_5_aoi_0 B2 )//' $SCRATCH/good/6_final.def > $SCRATCH/floating/6_final.def
  cd $SCRATCH && python3 - <<'END'   # spare_7_buf_0 takes one flop's reset from net1221
  text = open("good/6_final.def").read()
  flop = r"( g_output\[7\].u_queue.g_entry\[5\].value\[22\]$_DFF_P_ RESET_B )"
  text = text.replace(" ( spare_7_buf_0 A )", "", 1)
  text = text.replace(f"( rebuffer1221 X ) {flop}", "( rebuffer1221 X ) ( spare_7_buf_0 A )", 1)
  text = text.replace("( spare_7_buf_0 X )", f"( spare_7_buf_0 X ) {flop}", 1)
  open("bad_used/6_final.def", "w").write(text)
  END

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - cluster 30 removed
     - FAIL reach, every kind at 233 to 235 um, 594 to 641 cells beyond 150 um
   * - B2 of ``spare_5_aoi_0`` off its tie net
     - FAIL tie-off
   * - ``spare_7_buf_0`` connected, not listed
     - FAIL tie-off; with the spare in ``SPARES_USED`` 11 passed
   * - ``spare_12_mux_0`` removed
     - FAIL mix, FAIL reach (mux at 224.2 um)
   * - one input of cluster 3 moved onto its first tielo net
     - FAIL tie fanout
   * - x of ``spare_20_nand_0`` changed in the map
     - FAIL map
   * - lattice of 110 um radius, 86 clusters
     - FAIL count, 2.59%
   * - used list with a tied spare and an unknown name
     - FAIL used
   * - the layout of release 1.1 without spares
     - FAIL map, count, mix, reach

The lines of the three broken copies::

  inv          63     596     234.4  rebuffer7845
  FAIL reach: 10 kinds beyond 150 um: inv 234.4 um at rebuffer7845, nand 234.1 um at rebuffer3769, ...
  check_spares: FAIL reach (4.0 s)

  check_spares: spare_5_aoi_0 (aoi): B2 floating
  FAIL tie-off: 1 spare not tied off and not listed as used (1 with a floating input)

  check_spares: spare_7_buf_0 (buf): A on net1221, not driven by a tielo alone; X on spare_7_buf_0_out with 1 other pin
  FAIL tie-off: 1 spare not tied off and not listed as used (0 with a floating input)

With ``SPARES_USED`` naming ``spare_7_buf_0`` the same copy passed, and the
spare was reported apart::

  used: spare_7_buf_0 (sg13g2_buf_2), A on net1221, not driven by a tielo alone; X on spare_7_buf_0_out with 1 other pin
  PASS used: 1 spare listed in $SCRATCH/used.txt, 1 connected
  check_spares: PASS 11 items (3.2 s)

On the routed base layout of spares-2 (commit 9b7aa0a, the layout that
signoff-7 rebuilt), the check passed, and a copy with one input of
``spare_5_nand_0`` taken off its tie net failed::

  PASS reach: 33649 cells within 150 um of every kind, farthest 148.0 um (delay)
  check_spares: PASS 10 items (2.1 s)

  check_spares: spare_5_nand_0 (nand): B floating
  FAIL tie-off: 1 spare not tied off and not listed as used (1 with a floating input)
  check_spares: FAIL tie-off (3.5 s)

The same check on the layout of spares-1 failed reach, with 182 port buffers
up to 476 um from a spare (:doc:`spares`), before the clusters were aimed at
the pins.

Some points are not judged. Spare flops on a gated clock leaf pass with a
note, and buffers between a spare flop's Q and the next scan input are taken
as the chain's hold repair. A tie cell may serve spares of another cluster,
and only the spare ties are held to 8 loads. A cluster removed where its
neighbours still cover every cell is caught only when the spare map still
lists it, because cluster numbers may have gaps.

Mask layer comparison
---------------------

``make mask_diff`` runs ``flow/mask_diff.py`` on ``MASK_FROM`` and
``MASK_TO`` with four threads. It XORs the flattened top cells layer by
layer on tiles of 250 um, compares the texts of every cell, and writes
``MASK_OUT`` with the kit's layer name of every layer present in either file.
It exits 1 when a layer differs. The broken inputs were copies of a routed
base layout of 56.3 MB, written by KLayout with one change in the top cell::

  shape: path (1039200,660240;1059840,660240) w=200 of _00013_ on Metal3 moved up by 1 um
  text:  label reg_ack on Metal3.text renamed to reg_ack_x

  $PYTHON_EXE flow/mask_diff.py $SCRATCH/base.gds $SCRATCH/metal3_moved.gds --out $SCRATCH/metal3_moved.csv

  differs: 30/0 Metal3.drawing: 2 shapes, 8.055 um2
  mask_diff: 1 of 35 layers differ (246.0 s)

  differs: 30/25 Metal3.text: 0 shapes, 0.000 um2, texts differ
  mask_diff: 1 of 35 layers differ (204.6 s)

The layout against itself gave ``mask_diff: all 35 layers equal (183.2 s)``.
The real pair was that base layout and the ECO layout made from it (56.8 MB),
both built with the spare stage before it was committed::

  make mask_diff MASK_FROM=$SCRATCH/base.gds MASK_TO=$SCRATCH/eco.gds MASK_OUT=$SCRATCH/eco_pair.csv

  mask_diff: XOR done (224.8 s)
  mask_diff: 15 of 35 layers differ (224.9 s)
  make: *** [Makefile:147: mask_diff] Error 1

The run took 3 min 46 s, 14.6 min of processor time on four threads and
1.3 GB at most. The times above vary by about a third with the load of the
machine. The ECO changes cells, so the device layers differ with the metals.
TopMetal1, TopVia1, the pin layers above Metal1 and every label layer are
equal.

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - Layer
     - XOR area (um2)
   * - Activ.drawing
     - 1321.2
     - Via1.drawing
     - 47.6
   * - GatPoly.drawing
     - 1269.0
     - Metal2.drawing
     - 2359.8
   * - Cont.drawing
     - 131.5
     - Via2.drawing
     - 81.4
   * - pSD.drawing
     - 9.7
     - Metal3.drawing
     - 4175.8
   * - NWell.drawing
     - 9.7
     - Via3.drawing
     - 39.2
   * - Metal1.drawing
     - 1335.6
     - Metal4.drawing
     - 2499.8
   * - Metal1.pin
     - 161.8
     - Via4.drawing
     - 25.9
   * -
     -
     - Metal5.drawing
     - 3808.5

The compare does not judge which layers may change. After a metal change on
spare cells, the list must hold no layer below Metal1, and that is read from
the output. Texts are compared in the cell that holds them, so a label
carried by a moved cell is seen only through the cell's shapes. Layer 235/4
has no name in the kit's layer properties and is written without one.

Hold guard of the clock balance
-------------------------------

The hold guard at the end of ``make clock_balance`` was run on copies of the
current main's routed base layout (``5_route.odb``), each in a folder of
its own under ``build/``. ``BALANCE_HOLD_UNCERTAINTY`` replaces the
constraints' hold uncertainty of both clocks (0.05 ns), so that the balanced
layout misses hold. ``-o`` keeps make from building the copied layout again,
and four threads were used, with the flow of commit 7e387f9 (128e9d2 at
0.14 ns, a change of comment only)::

  make -o build/pnr_hold_015/5_route.odb PNR=build/pnr_hold_015 ROUTE_THREADS=4 BALANCE_HOLD_UNCERTAINTY=0.15 clock_balance

At 0.15 ns the guard ran its three rounds and added 275 delay cells. Two
spare flops' scan inputs stayed under zero, because spare cells never take a
cell, and the stage stopped without writing ``5_clock.odb``::

  clock_balance: balanced, hold WNS 0.178 ns (slow) and -0.050 ns (fast)
  clock_balance: hold guard round 1, 259 pins under zero, 257 delay cells added and moved 30.47 um at most, hold WNS 0.178 ns (slow) and -0.007 ns (fast)
  clock_balance: hold guard round 2, 19 pins under zero, 17 delay cells added and moved 36.05 um at most, hold WNS 0.178 ns (slow) and -0.007 ns (fast)
  clock_balance: hold guard round 3, 3 pins under zero, 1 delay cells added and moved 5.51 um at most, hold WNS 0.178 ns (slow) and -0.007 ns (fast)
  clock_balance: hold guard gave no cell to 2 pins for spare, first spare_3_flop_0/SCD
  clock_balance: hold miss -0.007 ns at spare_3_flop_0/SCD from g_output[6].u_queue.g_entry[6].value[22]$_DFF_P_/Q
  clock_balance: hold miss -0.002 ns at spare_21_flop_0/SCD from g_walker[1].u_walker.g_word[0].value[31]$_DFF_P_/Q
  Error: clock_balance.tcl, 541 clock_balance: 2 pins under zero hold slack, WNS 0.178 ns (slow) and -0.007 ns (fast), after 275 delay cells
  make: *** [tools/route.mk:44: build/pnr_hold_015/5_clock.odb] Error 1

At 0.20 ns more pins missed than the limit of 300 cells allows, and the
stage stopped before a first round::

  clock_balance: hold guard round 1, 3596 pins under zero, more than the limit of 300 cells allows
  clock_balance: hold miss -0.100 ns at g_input[0].u_fifo.g_entry[1].data[23]$_DFF_P_/D from core0_in_data[23]
  Error: clock_balance.tcl, 541 clock_balance: 3596 pins under zero hold slack, WNS 0.128 ns (slow) and -0.100 ns (fast), after 0 delay cells

At 0.14 ns the repair covered every miss in three rounds, with 149 cells on
149 pins, and ``5_clock.odb`` was written. Some of the repaired pins, from
``reports/5_clock_hold.csv``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Round
     - Slack before (ns)
     - Slack after (ns)
     - Cell
   * - ``g_input[0].u_fifo.g_entry[1].data[23]$_DFF_P_/D``
     - 1
     - -0.040
     - +0.194
     - ``sg13g2_dlygate4sd3_1``
   * - ``g_input[0].u_fifo.g_entry[1].data[32]$_DFF_P_/D``
     - 1
     - -0.014
     - +0.099
     - ``sg13g2_dlygate4sd2_1``
   * - ``g_input[1].u_fifo.g_entry[1].data[10]$_DFF_P_/D``
     - 2
     - -0.003
     - +0.112
     - ``sg13g2_dlygate4sd2_1``
   * - ``g_input[0].u_fifo.g_entry[0].data[14]$_DFF_P_/D``
     - 3
     - -0.006
     - +0.106
     - ``sg13g2_dlygate4sd2_1``

The stage's hold WNS at the fast corner went from -0.040 to +0.000 ns, and
the slow corner stayed at +0.188 ns.

Because a test that repairs its misses writes ``5_clock.odb``, the stage now
refuses the variable in the build's own folder, and a value that is not a
number, before it reads anything::

  Error: clock_balance.tcl, 12 clock_balance: BALANCE_HOLD_UNCERTAINTY needs a PNR_DIR of its own
  Error: clock_balance.tcl, 12 clock_balance: BALANCE_HOLD_UNCERTAINTY is not a number

With the constraints' own uncertainty the guard found no miss, and the layout equals the one written before the
guard existed (:doc:`clock_balance`, Hold guard).

Density table and no-fill shapes
--------------------------------

``flow/density_table.py`` and ``flow/fill_keepout.py`` write hand-off lists,
not pass or fail results, but each stops with an error where its input can't
give a figure. Both were run on a bad input once, a DEF without a die area
or nets (``/dev/null``)::

  density: FAIL, no die area read from /dev/null
  fill_keepout: FAIL, no nets in /dev/null

Both exited 1. On the base layout of signoff-7 the density table read the
same global densities as the kit's density rules (Activ 31.1%, Metal1 25.8%,
Metal2 15.3%) and found the same windows below the minimum (3, 14, 12, 13
and 15 on Metal1 to Metal5), and the no-fill shapes covered 5,850 merged
areas on Metal1 to Metal5 and TopMetal1.

Scan shift power
----------------

``make shift-power`` was run on the base layout of signoff-7, rebuilt at
commit 18887a3 in a build that was only read (``$REC`` below), with
``SHIFT_SCAN_EN=0``. This holds ``scan_en`` low through every load, so that
the chains capture instead of shifting::

  make shift-power SHIFT_NETLIST=$REC/pnr/6_final.v SHIFT_WORKLOAD=$REC/signoff/spike_router/activity/activity.tcl \
    SHIFT_SCAN_EN=0 SHIFT_OUT=build/shift_power/scan_en_low

  shift_power: 3 loads of 1162 shifts at 40 ns, test_mode = 1, scan_en = 0 while shifting
  shift_power: PASS scan flops, 8220 monitored, 8220 in the netlist
  shift_power: FAIL clock gates, 1 of 293 monitored gates passed every shift edge, 293 in the netlist
  shift_power: FAIL flop toggle rate, 0.000 of the flops change at each shift edge (0 toggles over 2324 shifts), 0.40 to 0.60 wanted
  1 passed, 2 failed
  shift-power: FAIL the shift simulation, see build/shift_power/scan_en_low/sim.log

The target stopped there with exit status 2, before the power analysis.
With no shift the flops keep their reset values, because every input is
held, and only the one gate whose enable is high passes the clock. The
same run with ``scan_en`` high passed its three items, with 0.484 of the
flops changing at each shift edge, and its six drops on the base, ECO and
metal layouts (:doc:`shift_power`). A workload file that does not exist
stopped the target before the simulation::

  shift-power: FAIL /nonexistent/activity.tcl is missing
  0 passed, 1 failed

Pin comparison
--------------

``make pin-compare`` runs ``flow/compare_pins.py`` on two abstract views,
``PIN_REFERENCE`` and ``PIN_CANDIDATE`` (by default the base revision's and
the fast grade's), and writes every difference to ``PIN_REPORT``. It compares
the outline, each signal pin's direction, use and shapes, the pin order along
each edge, the supply pins and the keep-out. The abstract shows the keep-out
in its OBS: on each of Metal1 to TopMetal1 the obstructions cover the whole
418.56 um square at the south-east corner, from x = 1673.28 um, in one
rectangle on Metal2 and Metal4 and in pieces merged with the obstructions
around it on the other layers. The check measures that cover layer by layer
and leaves the rest of the OBS alone. The released views were read in place
(``$REC`` below). The base view against the ECO and the metal views passed,
and so did the metal view against the ECO view::

  python3 flow/compare_pins.py $REC/views/spike_router.lef $REC/eco/views/spike_router.lef --out $SCRATCH/eco.csv

  compare_pins: keep-out PASS; 418.56 um square from (1673.28, 0) to (2091.84, 418.56), covered reference/candidate: Metal1 100%/100%, Metal2 100%/100%, Metal3 100%/100%, Metal4 100%/100%, Metal5 100%/100%, TopMetal1 100%/100%
  compare_pins: PASS, 5 groups equal (outline, signal pins, pin order, supply pins, keep-out); $REC/eco/views/spike_router.lef can replace $REC/views/spike_router.lef

The broken copies of the base view, each checked against the base view with
the same command::

  sed 's/^        RECT  38.78 1567.98 38.98 1568.7 ;/        RECT  39.74 1567.98 39.94 1568.7 ;/' $REC/views/spike_router.lef > $SCRATCH/pin_moved.lef
  sed '/^  PIN age_tick$/,/^  END age_tick$/s/^      LAYER Metal3 ;/      LAYER Metal4 ;/' $REC/views/spike_router.lef > $SCRATCH/pin_layer.lef
  sed '/^    LAYER Metal2 ;$/,/^    LAYER Metal3 ;$/{/^     RECT  1673.28 0 2091.84 419.58 ;$/d}' $REC/views/spike_router.lef > $SCRATCH/keepout_removed.lef
  sed '/^    LAYER Metal4 ;$/,/^    LAYER Metal5 ;$/s/^     RECT  1673.28 0 2091.84 419.58 ;$/     RECT  1673.28 0 2091.84 417.6 ;/' \
    $REC/views/spike_router.lef > $SCRATCH/keepout_shrunk.lef

Each failed on its own group alone, with exit status 1::

  signal pins: shape core0_in_data[0]: reference Metal4 RECT 38.78 1567.98 38.98 1568.7, candidate Metal4 RECT 39.74 1567.98 39.94 1568.7
  compare_pins: FAIL, 1 of 5 groups differ (signal pins), 1 difference, pins core0_in_data[0]

  signal pins: shape age_tick: reference Metal3 RECT 0 736.16 0.72 736.36, candidate Metal4 RECT 0 736.16 0.72 736.36
  compare_pins: FAIL, 1 of 5 groups differ (signal pins), 1 difference, pins age_tick

  keep-out: Metal2 cover: reference 175192.4736 um2 (100%), candidate 0 um2 (0%), 175192.4736 um2 less
  compare_pins: FAIL, 1 of 5 groups differ (keep-out), 1 difference

  keep-out: Metal4 cover: reference 175192.4736 um2 (100%), candidate 174790.656 um2 (99.770%), 401.8176 um2 less
  compare_pins: FAIL, 1 of 5 groups differ (keep-out), 1 difference

The moved pin kept its place in the north edge's order, so only its shape
failed. Two west pins with their rectangles exchanged (``age_tick`` and
``clk_core``) failed the signal pins and the pin order, and a copy without
the pin ``test_mode`` failed both as well. A statement the check does not
know inside a pin (``NEWTHING 1 ;`` in ``age_tick``), a lost semicolon, a
view without a macro and a missing file stopped the check with exit status
2::

  compare_pins: FAIL, 2 of 5 groups differ (signal pins, pin order), 3 differences, pins age_tick, clk_core
  compare_pins: FAIL, 2 of 5 groups differ (signal pins, pin order), 2 differences, pins test_mode
  compare_pins: FAIL, $SCRATCH/unparsed.lef could not be read: unparsed statement 'NEWTHING 1' in pin age_tick ($SCRATCH/unparsed.lef line 16)

Some points are not judged. The antenna figures of the pins follow each
layout's routing and are counted but not compared. The OBS outside the
keep-out is not compared, so a candidate that obstructs more of the die
passes. The keep-out's side is 418.56 um in the script (``--keepout-side``
gives another), not read from the flow's settings, and a polygon or via in
the OBS over the keep-out stops the check, because its cover is not measured.
The pin order is taken from the pins' rectangles alone.

Fast grade's constraints and feed points
----------------------------------------

``flow/fast_constraints.py`` writes ``constraints/fast/`` from the base
revision's constraint files, and ``make fast-constraints-check`` (in
``make ci``) compares the committed copy with a fresh one. Each edit must
match the number of times it names, and no 8.5 may stay in a command. A
copy of the base files with the period written as 8.50, and another with a
``set_max_delay 8.5`` added to ``shift.sdc``, both failed::

  python3 flow/fast_constraints.py --check --base $SCRATCH
  fast_constraints: FAIL func.sdc: 'create_clock -name clk_core -period 8.5 ' found 0 times, expected 1
  fast_constraints: FAIL shift.sdc:19: 8.5 ns left in 'set_max_delay 8.5 -from [get_ports x]'

``python3 flow/power_sources.py --check --def DEF`` holds another layout's
TopMetal1 straps to the committed feed points, comparing the points and not
the comment lines that name the DEF. The fast grade's own checks run it on
its final DEF. A copy of the fast-2 DEF with one VDD strap moved by 0.96 um
failed::

  power_sources: the feed points of $SCRATCH/strap_moved.def differ from signoff/spike_router_power.toml; run flow/power_sources.py for the base revision

Compact derivative's floorplan
------------------------------

``flow/check_floorplan.py`` reads the derivative's settings through
``FLOW_EXTRA`` and holds its layout to its own plan: the die area against
the locked 2,645,000 um2, utilization at 65% or more (and within a point
above), the keep-out at one fifth of the die width with its blockages, the
upright banks' orientations and places (pairs back to back after the west
strip, axon banks flush with the east edge, sparse banks under the pairs,
bank 1 against the keep-out), the pin rows clear, the west pins along the
middle zone, the chains and the layers. It has no channel limit or ECO
reserve to check there and says so. Two copies of the placed DEF of
compact-1 failed: population bank 0 turned to R0, and sparse bank 1 moved
4.8 um west, off the keep-out::

  FAIL macro orientation: u_population.g_bank[0].u_bank.u_macro is N
  FAIL macro pin rows: u_sparse.g_bank[0].u_bank.u_macro before u_population.g_bank[0].u_bank.u_macro; ...
  FAIL pin sides: reg_addr[2] off the west edge; ...
  20 passed, 3 failed
  FAIL macro rows: sparse bank 1 against the keep-out broken
  22 passed, 1 failed

The turned bank also moved the middle zone that the west pins are measured
against, so the pin sides failed with it.

Large-table derivative's floorplan
----------------------------------

For the large-table derivative, ``flow/check_floorplan.py`` reads
``flow/settings_large.tcl`` through ``FLOW_EXTRA`` and holds the layout to
the base revision's rows: the die area against the locked 4,750,000 um2,
utilization within a point of 52%, the keep-out of 501.60 um with its
blockages, every bank's orientation and row, the pin rows clear, the chains
and the layers. The derivative sets no channel density limit, and the check
fails if one is found. A copy of the placed DEF of large-8 with population
bank 0 turned from N to FS failed::

  FAIL macro orientation: u_population.g_bank[0].u_bank.u_macro is FS
  FAIL macro pin rows: u_axon.g_bank[0].u_sram.u_macro before u_population.g_bank[0].u_bank.u_macro; ...
  23 passed, 2 failed

``flow/check_spares.py`` now takes the spare kinds from the layout's
settings and fails when a kind it knows is laid with another cell. On the
base revision's final DEF of signoff-11 it passed as before, with one more
item (the kinds). On a copy of large-11's final DEF with the scan-out buffer
of chain 6 moved back beside its chain's last flop, the reach passed at
139.0 um, which shows that the failure of large-11 is that one cell.

``flow/cut_demand.py`` is an estimate, not a check. It stops with exit
status 2 when a floorplan in ``flow/demand_units.csv`` places no unit that a
net joins, or has no cut line. The unit of an unnamed cell is taken from the
named cells around it, so a net that the placer puts elsewhere is counted
where its units' regions are, not where it is routed.

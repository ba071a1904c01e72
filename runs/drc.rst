Full DRC rules, density and fill
================================

Until release 1.2 every configuration set ``extra_rules = false``, so the
kit's extra rule decks last ran on the first routed layout (signoff-1). Run
drc-1 ran them again on all three revisions, together with the kit's density
rules, before any change to the flow.

Run drc-1
---------

``signoff run signoff/NAME.toml --only drc --out ...`` on the base, ECO and
metal levels, with ``extra_rules = false`` removed and ``density = true``
added to each configuration, on the layouts of signoff-7 (the build of commit
5b58e92). The three runs went side by side, with other work on the machine.
Each ran the kit's main and extra decks and its density deck; the check's
deck line reads ``ran 862 KLayout rules, density``.

.. list-table::
   :header-rows: 1

   * - Level
     - Main and extra rules
     - Density rules
     - Run time of the check
   * - ``spike_router``
     - 0 markers
     - 66 markers on 14 rules
     - 2,276 s
   * - ``spike_router_eco``
     - 0 markers
     - 66 markers on 14 rules
     - 2,282 s
   * - ``spike_router_metal``
     - 0 markers
     - 66 markers on 14 rules
     - 2,292 s

The GDS also held to each database (``gds/wires`` and ``gds/cells`` passed).
The SRAMs are the kit's and were checked as black boxes, as in every run
before. No marker of the main or extra rules needed a fix, so the flow is
unchanged by this item. The configurations now leave ``extra_rules`` at its
default, so that every whole sign-off runs both decks, and ``patience`` rose
from 3 to 8 for the decks' run time.

The density markers were the same on the three revisions, to within 0.07
points:

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Base revision
     - Markers
   * - AFil.g, AFil.g2
     - Activ 35% over the die, 25% in any 800 um window
     - 31.1%, one window at 23.2%
     - 2
   * - M1.j, M1Fil.h
     - Metal1 35% over the die, 25% in any window
     - 25.8%, three windows below
     - 4
   * - M2.j, M2Fil.h
     - Metal2, as Metal1
     - 15.3%, 14 windows below
     - 15
   * - M3.j, M3Fil.h
     - Metal3, as Metal1
     - 18.1%, 12 windows below
     - 13
   * - M4.j, M4Fil.h
     - Metal4, as Metal1
     - 18.3%, 13 windows below
     - 14
   * - M5.j, M5Fil.h
     - Metal5, as Metal1
     - 9.3%, 15 windows below
     - 16
   * - TM1.c
     - TopMetal1 25% over the die
     - 7.4%
     - 1
   * - TM2.c
     - TopMetal2 25% over the die
     - 0% (the top level's layer)
     - 1

``flow/density_table.py`` measured every layer of the base revision's GDS
over the die and in the kit's windows (800 um, every 400 um, the last flush
with the far edges). It read the same global figures and found the same
windows below the minimum as the kit's deck, and GatPoly at 23.3% (limit 15%),
which the deck passes without a figure.

The block is delivered without fill, and the top level fills it
(doc/plan.rst, Metal fill). The density rules therefore stay out of the
levels' sign-off, where they would fail by design, and ``make density`` runs
them apart.

Run drc-2
---------

``make density DENSITY_LEVELS=spike_router_fast`` ran the kit's main, extra
and density decks on the fast grade's GDS of signoff-9 (commit 914d529),
in that build, after the four sign-offs. The deck line reads ``ran 862
KLayout rules, density``. The main and extra rules found no marker, as in
the fast grade's own sign-off, and the density rules found 68 markers on
the same 14 rules as on the three revisions in drc-1. The fast grade has
one window more below 25% on Metal3 (13) and on Metal4 (14), and its
global densities lie within 0.2 points of the base revision's (Metal2
15.5%, Metal3 18.3%, Metal4 18.2% and GatPoly 23.2%, against 15.3%, 18.1%,
18.3% and 23.3%; Activ, Metal1, Metal5 and TopMetal1 equal). ``density.csv`` in the
fast grade's views gives the same figures from ``flow/density_table.py``.

Run fill-1
----------

The extraction in the sign-off's setting (``flow/extract_signoff.tcl``)
leaves fill shapes out: the final DEF with 262,401 fill shapes from
``density_fill`` extracted to the same SPEF as without them. ``make fill-estimate`` (commit 8d1db9f, on the base revision's
final layout of signoff-7) therefore writes the fill of the flow platform's
rules as one grounded net, which the extraction reads, and runs the clock
report on those parasitics. Grounded fill is the upper bound; floating fill
adds less. TopMetal2 fill is left out.

.. list-table::
   :header-rows: 1

   * - Fill
     - Fill shapes
     - ``clk_core`` insertion, slow
     - Skew, slow
     - Setup WNS
     - Hold WNS, fast
   * - none
     - 0
     - 1.473 ns
     - 0.151 ns
     - +0.440 ns
     - +0.079 ns
   * - everywhere
     - 231,714
     - 1.529 ns
     - 0.188 ns
     - +0.402 ns
     - +0.077 ns
   * - 2 um clear of clock wires, on their layer and the next
     - 201,146
     - 1.478 ns
     - 0.155 ns
     - +0.423 ns
     - +0.079 ns

Slack here is the flow's own timing on the functional constraints, which
read +0.440 ns where sign-off reads +0.670 ns, so the differences count and
not the values. Fill everywhere adds 4.4% to the capacitance of all nets and
6.5% to the clock nets, which takes the insertion delay 29 ps over the
plan's 1.5 ns. Kept 2 um clear of the clock wires, fill adds 0.6% to the
clock nets and 5 ps of insertion. The top level's fill must keep that
distance (doc/integration.rst, Metal density and fill).

With ``FILL_KEEPOUTS=1`` (1 um) the insertion delay was 1.485 ns. Not run:
fill with the kit's own fill scripts, floating fill in the extraction, and
the ECO and metal revisions' layouts.

Release 1.2 sign-off (signoff-7)
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
5b58e92, with ``build/`` linked to an empty folder. It rebuilt the three
revisions from the sources, with the spare cells of :doc:`spares` and the
routed clock balance of :doc:`clock_balance`, made the metal revision of
:doc:`metal` on the ECO layout, ran the whole sign-off on each, and passed
every own check of the project: the clock and floorplan checks, the spare
check on each layout, the reset X and scan shift checks on each netlist, the
three equivalence proofs and ``make views-check``. The target took 55
minutes.

::

  SIGNOFF PASS spike_router: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS spike_router_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  views-check: every hand-off constraint file read cleanly and met
  signoff: every run and check passed

A first run on commit c271805 gave the same three ``SIGNOFF PASS`` lines and
the same figures, but failed one own check: the floorplan check of the metal
layout found no scan chain listing beside its DEF. The metal stage now copies
the ECO revision's listing, whose chains it keeps, and the run above is the
clean one.

Results
-------

Release 1.1's figures are those of signoff-6 (commit 5092e40). Skew and
insertion are at the slow corner: the skew is the sign-off's figure, the
insertion the latest register arrival of ``make check_clock_final``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 1.1
     - Base, 1.2
     - ECO, 1.1
     - ECO, 1.2
     - Metal, 1.2
   * - power on the workload (mW)
     - 13.75
     - 15.32
     - 13.80
     - 15.37
     - 15.37
   * - of it in the clock network (mW)
     - 4.73
     - 5.91
     - 4.75
     - 5.93
     - 5.93
   * - setup slack, ``func``, slow (ns)
     - +1.132
     - +0.670
     - +0.773
     - +0.660
     - +0.535
   * - hold slack, fast (ns)
     - +0.100
     - +0.102
     - +0.100
     - +0.102
     - +0.102
   * - skew (ns, plan at most 0.20, aim 0.18)
     - 0.176
     - 0.151
     - not recorded
     - 0.150
     - 0.150
   * - insertion delay (ns, plan at most 1.5)
     - 1.378
     - 1.473
     - 1.389
     - 1.477
     - 1.477
   * - clock slew at the registers, typical (ps)
     - 88
     - 93
     - 88
     - 94
     - 94
   * - placed logic cells, spares apart
     - 33,160
     - 33,649
     - 33,327
     - 33,827
     - 33,827
   * - spare cells, share, farthest cell (um)
     - none
     - 630, 1.87%, 148.0
     - none
     - 630, 1.86%, 148.0
     - 623 unused and 7 in use
   * - cells added, moved, removed, resized
     -
     -
     - 200, 0, 33, 0
     - 211, 0, 33, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     -
     -
     -
     - 515
     - 24
   * - static IR drop (``VSS``)
     - 0.108%
     - 0.105%
     - 0.108%
     - 0.105%
     - 0.105%

The base revision's worst setup path now ends at the sparse bank 1 macro,
from ``u_population.g_bank[1].captured[50]``. The ECO revision's worst path
is the same one (+0.660 ns); its walker disable flag, release 1.1's worst
ECO path at +0.773 ns, is no longer the worst. The metal revision's worst
path runs from ``g_input[4].u_fifo.head_valid`` through the new AND-OR gate
``spare_54_andor_0`` to ``u_axon.bank_enable[1]``.

::

  PASS  frozen       7 of 7 items passed
        base_layers, placement, clock_tree, ports, pins, pin_order, outline: 0 changes
  PASS  goals        5 of 5 items passed
        cells_changed 0 (at most 0), power_mw 15.373 (at most 16)
  PASS  rtl          6 of 6 items passed
        8156 of 8156 registers' next states proved equal to the RTL

Masks
-----

``make handoff-lists`` compared the ECO and metal revisions' GDS layer by
layer (``flow/mask_diff.py``). Nine layers differ: Metal1 to Metal5 and Via1
to Via4. Activ, GatPoly, Cont, the implants, NWell, TopVia1 and TopMetal1
are equal. The list is committed as ``doc/metal_masks.csv``, and the metal
revision's spare map as ``doc/spare_map.csv``, both generated from this
build.

``make pictures RUN=signoff-7`` drew the README's picture and
``signoff-7_congestion.png`` and ``signoff-7_density.png`` from this build.

Not run in this target: the ``--release`` runs, recorded in
:doc:`release`.

Layout constraints and the technology LEF
=========================================

Test-mode recovery path
-----------------------

The first placement at ``OUT_DEPTH`` 9 (place-depth9-explore) reported a
worst slack of -0.557 ns. The path started at ``test_mode``, which the layout
constraints left free with a 4.25 ns input delay, and ended at the recovery
check of an input FIFO flop, through the reset synchronizer's bypass and a
reset buffer tree of 25 stages::

  Startpoint: test_mode (input port clocked by clk_core)
  Endpoint: g_input[1].u_fifo.in_ready$_DFF_PP0_
            (recovery check against rising-edge clock clk_core)
                                    8.537   data arrival time
                                   -0.557   slack (VIOLATED)

``test_mode`` is static in both modes and only selects the reset source, so
the path has no meaning in either mode. ``constraints/flow.sdc`` now keeps
``test_mode`` at 0 and frees only ``scan_en``, with 1 ns outside, so that
layout repair still sees the shift paths. The next placement (place-depth9)
met setup with +0.213 ns.

Via rule of the power grid
--------------------------

The early sign-off run on the first placed DEF stopped before any check::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

The layout read the kit's technology LEF, whose TopVia1 rule is
``viaTop1Array``, while sign-off reads the flow platform's technology LEF,
whose rule is ``viagen56``. ``flow/settings.tcl`` now reads the platform's
file, and the early run on place-depth9 passed ``sdc``, ``constrained`` and
``exceptions`` (SIGNOFF PARTIAL).

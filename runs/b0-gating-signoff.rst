B0 gated, sign-off
==================

The B0 layout of commit 8e58e11 was built with ``make b0_layout`` on the
final gating patch, with the tree built for skew alone and the
routed-database ECO of the specification's section Timing repair on the
routed database (the tree evened out on the routed wires, the wires read
again at each extreme, setup and hold repair, then capacitance and slew).
``signoff run signoff/dlmap_b0.toml --record`` ended in SIGNOFF PASS with
29 checks passed, the power goal of 15.0 mW among them, and ``make
b0_checks`` and ``make b0_gating`` passed on the same layout. The layout is
that of release 1.2 (run release-1.2).

The ECO found the crossbar queues' gate enables 0.47 ns short once the tree
was evened out, since a tree built for skew alone puts those gates' clock
pins high in the tree while the stage registers that drive their enables
sit behind gates of their own. Setup repair buffered and sized them to
+0.089 ns, and hold repair added 312 buffers in func mode and 481 in shift mode. One driver of
the scan-mode reset bypass was left at 330.7 fF against a limit of 300 fF
in the layout before, and the capacitance repair resized it.

.. code-block:: text

   before func  slow setup   -0.389 hold    0.313
   tree   func  slow setup   -0.470 hold    0.268
   tree   shift fast setup   27.826 hold    0.001
   cells changed: 984, nets routed again: 1767
   after  func  slow setup    0.089 hold    0.321
   after  shift fast setup   27.826 hold    0.099
   clk_core slow: 10067 sinks (13 SRAM clock pins), 2906 tree nets
     insertion 2.459 ns at u_coded_buf1.read_q$_DFF_P_/CLK (limit 3.0)
     skew      0.527 ns (limit 0.6)
   gate enables slow: 450 clock gates, worst slack 0.099 ns, 0 negative
   flops 10425: gated 10284 (98.6%), ungated 141
   SIGNOFF PASS dlmap_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=46565 cell_area_um2=1.1407e+06 power_mw=9.7356 setup_slack_ns=0.099196 hold_slack_ns=0.098731

.. list-table::
   :header-rows: 1

   * - Part of the power (gating report)
     - Cells
     - mW
   * - gated flops
     - 10,284
     - 2.010
   * - ungated flops (105 spares, 26 synchronizer stages, the strobe
       capture, ``port_addr``)
     - 141
     - 0.752
   * - clock tree above the gates
     - 202
     - 3.765
   * - clock tree below the gates
     - 2,441
     - 0.473
   * - clock gates
     - 450
     - 0.903
   * - SRAMs
     - 13
     - 0.994
   * - other cells
     - 268,765
     - 0.838
   * - all
     -
     - 9.736

.. figure:: layout-b0.png
   :alt: routed B0 layout with the macro names, the macro rows closer together than in A0

   The routed B0 layout of this run, which is release 1.2's, drawn at 1,400
   pixels so that the macro names fit (``make b0_picture``).

The sign-off figures: setup +0.099 ns and hold +0.099 ns (TNS 0), core
clock insertion and skew 2.459 and 0.527 ns at the slow corner and 1.004
and 0.239 ns at the fast one, reset recovery +5.015 ns and removal
+0.308 ns at worst, static IR drop 0.08% (0.97 mV), 46,565 synthesized and
61,891 placed cells, 1,140,680 um2 of cells, utilization 68.9% placed (the
floorplan check, 1,082,654 um2 of cells and the macros in the core; this
record gave 69.4% before) and 71.3% after the ECO, spares 1.97% with the farthest cell 98.5 um from one.
Global routing ended with 4 gcell edges one track over their adjusted
capacity, all with free tracks, and the router left no violation. The
function checks gave 99.4% of lines and 98.2% of branches, and mutants 28
of 30 and 19 of 20. The lockstep and register comparisons with A1 found no
difference, the four-state runs, the scan shift through all 16 chains and
the two-step equivalence proof passed.

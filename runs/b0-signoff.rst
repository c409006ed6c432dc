B0 sign-off
===========

The B0 layout of commit 6b0e4de was built with ``make b0_layout`` and
signed off with ``signoff run signoff/dlmap_b0.toml --record``, which ended
in SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels and faults
had nothing to judge. The flow is that of run b0-eco with its ECO mended:
the ECO now lifts the functional disable of the scan input checks before it
times shift mode, and sets the cut resistances back from the technology
LEF before it extracts. The B0 own checks (``make b0_checks``, with the
clock and reset trees read on the final layout from commit 63fce24 on) all
passed on the same layout.

The mended ECO read the routed layout within 13 ps of what sign-off had
read on the trial (setup -0.088 ns against -0.075 ns, shift hold
+0.017 ns against +0.018 ns). Setup repair upsized the same two cells as in
run b0-eco. Hold repair now saw the scan chain heads and added 460 buffers
and resized 126 cells, and the router took the 1,043 nets of the 572 changed
cells again with no violation left.

.. code-block:: text

   cut resistances set from the technology LEF: 7
   before func  slow setup   -0.088 hold    0.306
   before shift fast setup   27.721 hold    0.017
   cells changed: 572, nets routed again: 1043
   after  func  slow setup    0.186 hold    0.306
   after  shift fast setup   27.723 hold    0.090
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS dlmap_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: die_area_um2=3.2133e+06 cell_area_um2=1.1269e+06 setup_slack_ns=0.20966 hold_slack_ns=0.093373 die_aspect=1.6164

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-trial
     - b0-eco
     - b0-signoff
   * - setup, slow, func (ns)
     - -0.075
     - +0.210
     - +0.210
   * - TNS (ns)
     - -0.125
     - 0.00
     - 0.00
   * - hold, worst (ns)
     - +0.018 (shift, fast)
     - +0.018 (shift, fast)
     - +0.093 (func and shift, fast)
   * - global-route overflow
     - 2 tracks on 2 edges, free tracks at both
     - the same before the ECO
     - the same before the ECO
   * - router violations
     - 0
     - 0
     - 0
   * - utilization, placed and final
     - 68.8%, 70.7%
     - 68.8%, 70.2%
     - 68.8%, 70.3%
   * - placed cells, cell area (um2)
     -
     - 60,959, 1,124,955
     - 61,225, 1,126,949
   * - die (um2)
     - 3,213,310
     - 3,213,310
     - 3,213,310

The worst setup path is still a crossbar stage register to a ``u_bank5``
queue, now into a column's clock gate enable, on an ``sg13g2_nand2_1``
that drives 139 fF over the middle band. The worst hold paths at the fast
corner are a register-port synchronizer in func mode and a lane's age
register into the crossbar in shift mode, both at +0.093 ns.

The own checks on this layout: utilization 68.8% placed against the planned
69%, 16 chains of 717 or 718, 282 and 81 flops, all returning their pattern
through the final netlist; 105 spare clusters, 21,337 um2 or 1.98% of the
placed cell area, the farthest cell 98.4 um from a spare; core clock
insertion 1.963 ns and skew 0.480 ns at the slow corner, 0.851 ns and
0.212 ns at the fast one; the core reset tree at depth 4, 0.796 to
1.690 ns of insertion and +4.958 ns of recovery at the slow corner, +0.495 ns
of removal at the fast one, and the zone reset at depth 4, 0.869 to
2.087 ns, +4.577 ns and +0.464 ns; the four-state runs; and the final
netlist proved equal to the A1 RTL.

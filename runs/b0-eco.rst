B0 with the first routed-database ECO
=====================================

The B0 layout of commit 2698eca was built from a clean B0 folder with
``make b0_layout`` and signed off with ``signoff run signoff/dlmap_b0.toml
--record``, which ended in SIGNOFF PASS: 29 checks passed, and frozen,
rebuilt, levels and faults had nothing to judge. The flow is that of the
trial (run b0-trial) with one stage added after detailed routing, the
timing ECO of the specification's section Timing repair on the routed
database. The B0 own checks (``make b0_checks``) all passed on the same
layout.

The ECO read the trial's miss within 15 ps of sign-off (-0.060 ns against
-0.075 ns), because it extracts with the kit's rules and scales the
capacitance by 1.12 and 0.88 as sign-off does. This run passed sign-off
and was superseded by run b0-signoff, whose ECO also sees the hold of the
scan inputs. Setup repair upsized two
cells, the ``sg13g2_nand2_1`` and the ``sg13g2_buf_1`` that drove the long
crossbar wires of the trial's worst path. Hold repair added 194 buffers
and resized 64 cells, and the router took the 462 nets of the 258 changed
cells again with no violation left.

.. code-block:: text

   before func  slow setup   -0.060 hold    0.308
   before shift fast setup   27.886 hold    0.024
   cells changed: 258, nets routed again: 462
   after  func  slow setup    0.208 hold    0.308
   after  shift fast setup   27.886 hold    0.091
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS dlmap_b0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: die_area_um2=3.2133e+06 cell_area_um2=1.125e+06 setup_slack_ns=0.20962 hold_slack_ns=0.018327 die_aspect=1.6164

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-trial
     - b0-eco
   * - setup, slow, func (ns)
     - -0.075
     - +0.210
   * - TNS (ns)
     - -0.125
     - 0.00
   * - hold, worst (ns)
     - +0.018 (shift, fast)
     - +0.018 (shift, fast)
   * - global-route overflow
     - 2 tracks on 2 edges, free tracks at both
     - the same before the ECO, no marker after it
   * - router violations
     - 0
     - 0
   * - utilization, placed and final
     - 68.8%, 70.7%
     - 68.8%, 70.2% (sign-off)
   * - cell area (um2)
     - 1,123,466
     - 1,124,955
   * - die (um2)
     - 3,213,310
     - 3,213,310

The worst hold path did not move. It is the head of scan chain 11 at a
spare flop (``spare_10_7_flop0`` to the SCD pin of a ``u_bank4`` queue
register) in shift mode at the fast corner, +0.018 ns at sign-off. The ECO
did not see it. Its session starts from the flow's functional constraints,
which disable every CLK to SCD check, and sourcing the shift constraints
over them left that disable in place, so no scan input was timed in its
shift mode. Read alone with the ECO's own parasitics, the path gave
+0.041 ns against sign-off's +0.018 ns, because the platform's estimate
values had replaced the technology LEF's via resistances (2 ohm in place of
20 for Via1 to Via4) before extraction. Both are mended in the ECO of run
b0-signoff, which lifts the disable before each shift-mode timing and sets
the cut resistances back from the LEF.

The flow's own shift-mode hold repair on the global routes (the global-route
hook) has the same blind spot, because it too sources the shift constraints
over the functional ones. A0 and A1 are kept as released, with +0.054 ns of
hold at sign-off on that kind of path, and B0's ECO now covers it after
routing.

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

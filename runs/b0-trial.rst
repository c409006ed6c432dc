B0 trial layout on the widest legal core
========================================

The first B0 layout took the outline of the plan (specification, section
Revision B0): a core of 4,706 sites by 367 rows, the single-port macros
20 um apart, the A0 flow settings, and no repair after detailed routing.
The flow files were those of commit d2bdec7 without its routed-database
ECO stage. Placement, the clock tree, global and detailed routing all
completed, and the sign-off command's layout groups (placement, macros,
grid, routing, antenna, slack, clocks, electrical) were run on the result.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 trial
   * - die
     - 2,279.04 x 1,409.94 um, 3,213,310 um2, 1.616:1
   * - utilization, placed and final
     - 68.8%, 70.7%
   * - global-route overflow
     - 2 tracks on 2 gcell edges, both with free tracks
   * - router violations
     - 0
   * - setup, slow corner, func (sign-off)
     - -0.075 ns, 4 of 11,138 endpoints, -0.125 ns in all
   * - hold, worst (sign-off)
     - +0.018 ns (shift, fast)
   * - cell area, wire length
     - 1,123,466 um2, 4,550,711 um

Every sign-off layout group passed but slack. The four failing endpoints
are crossbar queue registers of ``u_bank5`` and ``u_bank6``, which sit in
the middle band of the east bank column, 1,300 um east of the crossbar
stage that feeds them. The worst path crosses that distance on two weak
drivers.

.. code-block:: text

   u_xbar.g_stage[7].bank[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   at x 695 um
   _039668_/Y (sg13g2_nand2_1)     161.2 fF   slew 1.507   +1.417   4.809 v   at x 864 um
   _039670_/Y (sg13g2_inv_1)                                                   at x 1,415 um
   rebuffer20595/X (sg13g2_buf_1)  199.9 fF   slew 1.260   +0.980   8.536 ^   at x 1,369 um
   u_xbar.g_bank[5].u_queue.g_row[0].g_column[5].tone[15]$_DFF_P_/D           at x 2,156 um
   slack (VIOLATED)  -0.0752

The flow's own final report read this layout at +0.32 ns, because repair
works on estimated wires and sign-off reads extracted ones with the
capacitance scaled by 1.12 at the slow corner. Repair keeps 0.5 ns in hand
for this (flow settings), which was enough at A0's 62% and is not at 69%,
where these wires are longer. The fix that followed is a timing ECO on the
routed database: extract the routed wires as sign-off does, repair setup
and hold on them, and route the changed nets again (run b0-signoff).

The two gcell edges over their adjusted capacity are a Metal3 edge at x
936 to 943 um, y 700 um, on the gcell of a ``VDD`` strap in the crossbar
centre, whose via stack takes tracks on every layer, and a Metal2 edge at
x 1,390 um, y 1,066 um, beside the west halo of ``u_bank1`` below the
north channel mouth. The router had free tracks at both and ended with no
violation, so no setting was changed for them.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          269416        104848           38.92%             0 /  1 /  1
   Metal3          395473        146172           36.96%             1 /  0 /  1
   Metal4          565782        185583           32.80%             0 /  0 /  0
   Metal5          928539        185221           19.95%             0 /  0 /  0
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   violation type: Horizontal congestion  capacity:23 usage:24  bbox = (936.0, 698.4) - (943.2, 705.6)
   violation type: Vertical congestion    capacity:15 usage:16  bbox = (1389.6, 1065.6) - (1396.8, 1072.8)

The reset-tree hook stopped the first attempt of this run at placement:
the A1 synthesis selects the zone reset's bypass mux with an inverted
``scan_mode``, which the hook did not follow. The hook and the reset-tree
check now accept a select through an inverter, and the check fails when
``scan_mode`` low would not pick the synchronizer.

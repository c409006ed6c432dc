ECO 1, reset stages
===================

ECO 1 takes each reset into the domains that it does not clear on their own
clock edges (Riverside-DLMAP specification, sections Resets and Reset
stages). The change is a second part of the ECO script on B0's routed
database, ``eco/eco1_resets.tcl``, run after the zone limit's cells are
placed and their clock taps chosen, so those land on the same sites and
taps as in release 1.5. The final DEF keeps every placed cell of release
1.5's ECO 1 where it was and adds 10 cells and 9 fill cells.

.. code-block:: text

   reset: u_rst_zone takes net25809 as a level, cleared by net22454, third stage on clknet_leaf_95_clk_core, 2 loads of its second stage moved to the third
   reset: u_rst_ifft_zone takes net25897 as a level, cleared by net25686, third stage on clknet_leaf_17_clk_ifft, 2 loads of its second stage moved to the third
   reset: u_reg_if.u_reset_answer takes _036402_ as a level, cleared by u_reg_if.u_reset_answer.eco1_reset, third stage on clknet_leaf_2_clk_reg, 1 loads of its second stage moved to the third
   reset: 5 pins of the coded buffer state logic read the abort from the second stage
   reset: 4 readers of the synchronized acknowledge hold from the register side's second stage
   reset: 10 cells placed, 3 of them flops
   scan: chain 4 grows from 718 to 735 flops
   scan: chain 5 grows from 718 to 719 flops
   scan: chain 14 grows from 290 to 291 flops
   scan: chain 15 grows from 81 to 82 flops
   router violations: 0, wiring faults: 0, antenna violations: 0, routed: 1

Four versions of the script failed before this one, each on a cause read
from its log or database.

.. list-table::
   :header-rows: 1

   * - Version
     - Failure
     - Cause and fix
   * - 1
     - three opens on scan enable nets
     - the third stages took their scan enable from the second stages' nets,
       which were not routed again; those nets are now rerouted
   * - 2
     - the zone limit's ``o21ai`` cell had no pin access
     - with the reset cells placed first, the zone limit's buffers chose
       other nets and sites; the reset part now runs after the zone limit
       is placed and tapped, which then matches release 1.5 cell for cell
   * - 3, 4
     - ``u_rst_zone.stage_clear`` had no access to four pins, an OR gate to
       one
     - the Metal2 map that keeps a new cell's pins reachable was taken
       over a 150 DBU window: the clock tap loop reuses the name of the
       window's reach for its own distance in um. The window has its own
       name now, and in the dense lane band the reset cells take only
       sites with no held wire over their bodies on Metal1 or Metal2
   * - 5
     - fanout 9 on ``clkbuf_leaf_23_clk_ifft`` in the layout sign-off, and
       the ECO report found that leaf routed again with its pins unchanged
     - a third stage whose second stage's leaf has 8 loads takes the
       nearest leaf of the same clock with room, and only the leaf taken is
       rerouted

The frozen comparison first failed on five exceptions that matched no
change, the gates of the reset stages, because it counts only clock-tree
sinks among the new cells. The exceptions are the three third stages alone.
The zone limit routed 181 nets again against ECO 1's cap of 190, and the
reset stages add 10 new nets and rewire 25 of B0's, 216 in all, so the cap
is 230 with that reason.

Checks on the layout of commit bfd5060, before the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, release 1.5
     - ECO 1, reset stages
   * - cells added (logic, fill)
     - 115, 66
     - 125, 75
   * - start cells moved, resized
     - 0, 0
     - 0, 0
   * - nets routed again (goal)
     - 181 (at most 190)
     - 216 (at most 230)
   * - setup, worst over modes and corners
     - +0.099 ns
     - +0.099 ns
   * - hold, worst over modes and corners
     - +0.084 ns (shift, fast)
     - +0.056 ns (shift, fast, ``u_rst_ifft_zone.stage_clear`` to the scan
       input of ``u_read_side.subcarrier[8]``, across two IFFT leaves)
   * - ``clk_core`` insertion and skew, slow
     - 2.459 ns, 0.526 ns
     - 2.474 ns, 0.532 ns
   * - ``clk_core`` insertion and skew, fast
     - 1.004 ns, 0.239 ns
     - 1.007 ns, 0.239 ns
   * - power on the workload, typical
     - 9.75 mW
     - 9.77 mW
   * - static IR drop, worst rail
     - 0.081%
     - 0.081%
   * - equivalence of the final netlist with the changed RTL
     - equivalent
     - equivalent

The latest sink, ``u_encoder.cb_state[1][1]``, arrives 15 ps later than in
release 1.5: its clock net runs beside the abort nets that the ECO routes
again. The layout groups of sign-off (frozen, placement, macros, grid, routing,
antenna, slack, clocks, electrical) and every other group but the function
groups passed on this layout, with DRC and LVS clean. Scan shift returned
the pattern of all 16 chains. The reset tree check follows the zone, IFFT
and acknowledge clears through their OR gates. The release run gives the
whole sign-off (run release-1.6).

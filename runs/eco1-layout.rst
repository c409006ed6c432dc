ECO 1, layout ECO on B0's routed database
=========================================

``make eco1_layout`` runs ``eco/eco1.tcl`` on B0's routed database of
release 1.2 (``build/b0/final/dlmap.odb``, equal to the release's) in its
own build folder ``build/eco1``, then the stock final report and GDS merge
as flow variant ``eco1``. The netlist patch ``eco/eco1_patch.sv`` is
synthesized alone (``make eco1_patch``) and listed cell by cell by
``eco/eco1_patch.py``. The whole ECO takes about 30 s, the GDS merge
included. The figures below are from commit 16ac3dc, and the checks' figures
from the clean clone of commit ee076a8 that CI ran, whose ECO 1 DEF equals
this one line for line, as does the release run's (run release-1.3).

What the ECO touched
--------------------

``make eco1_report`` compares ECO 1's final DEF with B0's and writes the
lists to ``build/eco1/final/touched``.

.. code-block:: text

   cells added: 115 logic, 66 fill
   cells removed: 604 fill, 0 other
   start cells moved: 0, resized: 0 (0 to another footprint)
   nets: 115 new, 66 of B0 rewired, 0 of B0 routed again with their pins unchanged, 0 gone

.. list-table::
   :header-rows: 1

   * - Added
     - Cells
   * - scan flops ``sg13g2_sdfrbpq_1`` (``zone_limit[15:0]``, ``zone_late``)
     - 17
   * - clock gates ``sg13g2_slgcp_1`` and the limit's leaf buffers
       ``sg13g2_buf_4``
     - 2 and 2
   * - reset head buffer ``sg13g2_buf_4``, reset and ``scan_en`` group
       buffers ``sg13g2_buf_2``
     - 1 and 6
   * - decode, comparison and OR terms (20 masters)
     - 87
   * - all, 2,050 um2 of cells (B0 has 1,140,680 um2)
     - 115

The 66 nets of B0 that were rewired, and so routed again, are the 16 data
inputs of ``cfg_rdata[15:0]`` (each now feeds the patch, whose output takes
its place), the register outputs that the patch reads (``cfg_addr``,
``cfg_wdata[15:0]``, ``cfg_we``, the request level and ``request_seen``,
``zone_done``, ``zone_total_cycles[15:0]``, ``u_regs.status_wr``), the two
tapped clock nets, the reset leaf and the ``scan_en`` net, and the scan net
of the chain's anchor flop. No start cell was swapped for another master,
because timing needed no repair.

Placement and clock taps
------------------------

.. code-block:: text

   clock taps: u_regs flops arrive at 2.177 ns on average (slow corner)
     zone_limit gate taps clknet_leaf_51_clk_core, driven by clkbuf_leaf_51_clk_core
     zone_late gate taps clknet_leaf_66_clk_core, driven by clkbuf_leaf_66_clk_core
   scan: 17 flops after u_regs.zone_cycle_pair[25]$_DFF_PP0_, ahead of u_regs.zone_cycle_pair[15]$_DFF_PP0_
   scan: chain 4 grows from 718 to 735 flops
   placement: patch centre 550.4 231.3 um, u_regs centre 410.7 316.5 um, farthest cell 116.0 um from its target
   reset from rst_core_tree_1_91 through 4 buffers, scan enable from net20724 through 3
   clk_core sinks, slow corner: B0 0.770 to 2.328 ns, ECO 1 0.770 to 2.329 ns, new sinks 0.824 to 2.275 ns
   router violations: 0, wiring faults: 0, antenna violations: 0, routed: 1

The session's own arrivals are the router's, without the derates and RC
scaling of sign-off, and serve only to hold the new sinks inside B0's
window. Most of the patch sits between ``cfg_rdata`` and the
``zone_cycle_pair`` registers above the message buffer's SRAM, and a few
reset and scan buffers sit in the channel east of it.

.. figure:: layout-eco1.png
   :alt: the ECO 1 region, the 115 added cells highlighted between the register block and the SRAM

   ECO 1's cells beside ``u_regs``, lit among B0's cells above the message
   buffer's SRAM, with fill and wires left out (``make eco1_picture``).

Checks on the ECO 1 layout
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - B0 (release 1.2)
     - ECO 1
   * - core clock insertion and skew, slow corner
     - 2.459 ns, 0.527 ns
     - 2.459 ns, 0.526 ns (10,084 sinks, earliest 1.933 ns)
   * - core clock insertion and skew, fast corner
     - 1.004 ns, 0.239 ns
     - 1.004 ns, 0.239 ns
   * - core reset tree, slow corner
     - 1,186 loads, depth 4, insertion 1.406 ns, recovery +5.257 ns,
       removal +1.062 ns
     - 1,205 loads, depth 6, insertion 1.792 ns at the new flops, recovery
       +4.891 ns at ``zone_late``, removal +1.038 ns
   * - gate enables, slow corner
     - 450 gates, worst +0.099 ns
     - 452 gates, worst +0.099 ns
   * - scan shift through the final netlist
     - 16 chains, 719 longest
     - 16 chains, 735 longest, 13,334 bits
   * - floorplan check (plan: the start database's 70.7%)
     - pass
     - 70.8%, pass
   * - spare cells used
     - none
     - none
   * - final netlist against the ECO 1 synthesis, and that synthesis
       against the RTL
     - equivalent
     - equivalent, equivalent

Attempts
--------

Five versions of the ECO were run before this one, each on the same start
database, and each was stopped by a check.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Version
     - Result
     - Cause and change
   * - taps by arrival among all nets that feed a ``u_regs`` gate, cells at
       the mean of their pins
     - clock-tree check: skew 0.622 ns at the slow corner, latest sink
       ``zone_limit[12]`` at 2.573 ns
     - the limit's gate sat 100 to 150 um from its leaf buffers and the
       flops spread over 160 um, so its branch took 0.6 ns against 0.34 ns
       for a like branch of B0. The flops are now drawn to their clock
       net's centre, the clock cells placed at the centre of their placed
       loads, and the tap taken among nets that feed a gate within 150 um.
   * - the same, clock cells placed by their loads
     - skew 0.527 ns, but the frozen check counted 205 nets routed again,
       24 of them B0 nets whose pins did not change (two clock leaves
       under ``u_gate_read`` and three reset leaves among them)
     - the router moves other nets' wires to make way. dont_touch on every
       other net changed nothing.
   * - every other net held as special wiring while the router works
     - the router found no access to 19 of the patch's pins
     - held wires lay over those pins
   * - free runs cut wherever another net's Metal1 or Metal2 lay over them
     - the ECO's own window check failed: new sinks up to 2.669 ns against
       B0's 2.328 ns, cells up to 340 um from their targets
     - too few runs were left for the 16.8 um flops
   * - pins checked one by one for a free Metal2 track over them, the next
       track counted too
     - one pin without access, then another
     - a via pad on the next track, other nets' Metal1 beside the pin, and
       pins that lie between tracks were let through. The check now takes
       tracks within 0.1 um of a pin's edges and other nets' Metal1 within
       0.2 um.

The ECO's window check (new sinks inside B0's arrivals at the slow corner,
0.2 ns of slew at every load of a tapped net) was thus seen to fail on the
fourth version, and the ECO report's check of nets routed again would have
failed on the first and second, where the router moved 24 of B0's nets.
That report fails on bad input as well: a copy of ECO 1's DEF with
``u_regs.ctl_enable`` moved one site gives "1 start cells moved", and a fill
list short of 14 names gives "14 fill cells differ between the DEFs and
the ECO's list".

Not checked here: the kit's whole DRC deck, which is run on ECO 1 apart
(run drc-full), and the shift-mode hold of the new scan paths, which
sign-off times (run eco1-signoff).

Revision A1 by metal-only ECO
=============================

Revision A1 was built at commit 46d87e5 by ``make a1_layout`` from the routed
A0 database of run closure-a0. The script ``eco/a1.tcl`` finds each change
point and the nearest free spare cells by query, moves only pins between
nets, destroys the wires of the touched nets, and routes them again with
incremental global routing and the detailed router, both with the flow's
settings. It then compares every instance with A0 by master, place and
orientation, fill and tie cells included, and stops if any differs. The
final report and GDS merge of the stock flow run on the result as flow
variant ``a1``. The script takes about 10 s, and the stage with the final
report and the GDS merge about 30 s, on four threads.

.. list-table::
   :header-rows: 1

   * - Change point
     - Spare cells
     - Distance (um)
   * - lane 0 ``pilot_odd``
     - ``spare_4_2_xor1``
     - 132.3
   * - lane 1 ``pilot_odd``
     - ``spare_3_3_xor0``
     - 111.4
   * - lane 2 ``pilot_odd``
     - ``spare_5_2_xor1``
     - 81.8
   * - lane 3 ``pilot_odd``
     - ``spare_4_2_xor0``
     - 67.1
   * - lane 4 ``pilot_odd``
     - ``spare_5_2_xor0``
     - 53.9
   * - lane 5 ``pilot_odd``
     - ``spare_3_2_xor0``
     - 191.2
   * - lane 6 ``pilot_odd``
     - ``spare_3_2_xor1``
     - 29.2
   * - lane 7 ``pilot_odd``
     - ``spare_2_2_xor1``
     - 110.0
   * - overflow flag in ``STATUS`` bit 7
     - ``spare_2_1_flop0`` with ``spare_2_1_nand0`` to ``nand2`` and
       ``spare_2_1_inv0``
     - 15.8 from the read path

The lanes take the nearest free XOR in lane order, so lane 5, whose nearer
XORs went to lanes 2 to 4, reaches 191 um. The flag's flop already sat on a
``clk_core`` leaf, on the core reset tree and in scan chain 1. It keeps
those pins, takes over ``u_regs.status_rsvd`` and its readers, and the next
flop of its chain moves onto the same net, so the chain keeps its length and
order. The tie cell ``u_regs.u_status_rsvd``, which drove that net in A0,
now ties the input A0 of the free ``spare_2_1_mux0`` on a new tie net
``spare_2_1_low3``. Left without a connection it had counted as a removed
cell in sign-off's frozen check (``cells_removed: 1``) on the first A1
layout; with it, frozen and the goals pass.

.. code-block:: text

   nets changed: 42, wire before and after (um)
     g_lane[5].u_lane.first_symbol_odd            19.4    318.6
     g_lane[5].u_lane.symbol_parity              170.7    344.1
     u_msg_asm.msg_overflow                       13.2    447.5
     u_regs.status_rsvd                            4.2    182.3
     spare_2_1_low3                                0.0     33.0
   wire added: +2680.2 um on the changed nets, +2681.2 um over the block (4582628.1 um in A0)
   router violations: 0, wiring faults: 0, antenna violations: 0, routed: 1
   cells added, removed, moved or resized: 0
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43

The XOR of the two GDS files (``checks/gds_xor.py``) is empty on all 14
layers below Metal1, Activ, GatPoly, Cont, nSD, pSD, NWell, ThickGateOx and
SalBlock among them. Eight layers differ.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes that differ
   * - Metal2
     - 611
   * - Via1
     - 26
   * - Via2
     - 156
   * - Metal3
     - 473
   * - Via3
     - 66
   * - Metal4
     - 155
   * - Via4
     - 27
   * - Metal5
     - 50

Timing of the changed paths, from the script's own timing with extracted
wires at nominal RC, is far from binding: setup slack of 5.65 to 6.27 ns at
the slow corner on the lane XORs and 3.56 ns into the flag, and hold slack
of 0.20 to 0.33 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (closure-a0)
     - A1 (eco-a1)
   * - setup slack, slow corner, func (ns)
     - +0.408
     - +0.408
   * - hold slack, worst (ns)
     - +0.054 (shift, fast)
     - +0.054 (shift, fast)
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - wire length (um)
     - 4,560,933
     - 4,563,619
   * - power on the workload (mW)
     - 18.4
     - 18.4

The proof of A1 runs in two steps, because the direct proof of the final
netlist against the patched RTL found no relation between the registers in
its 600 s budget. The patched RTL is proved equal to its own synthesis, and
the final netlist to that synthesis, with the flag's spare flop given the
RTL register's name in a copy of the netlist. Each step takes seconds.
Sign-off's own equivalence and rtl checks compare A1's final netlist with
the synthesis of the patched RTL and with the RTL directly.

The whole sign-off of A1 (``signoff run signoff/dlmap_a1.toml --record``)
passed on this layout, frozen and the four goals on cells included.

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed      (10300 of 10300 registers' next states)
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals        12 of 12 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43
   SIGNOFF PASS dlmap_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup and hold paths of A1 are those of A0; the changed paths
are not among the worst. The own checks on A1 passed: the GDS XOR, the
spares (13 used, 107 flops, 215 inverters, 216 muxes, 321 NAND2, 216 NOR2
and 208 XOR2 left), the scan shift through all 16 chains of the final
netlist, the clock and reset trees (the same insertion and skew as A0 to
within 3 ps), the four-state runs, every testbench run and the two-step
equivalence proof. Not judged, as for A0: the DRC's extra rules and the IR
drop with the chip's TopMetal2 feed points.

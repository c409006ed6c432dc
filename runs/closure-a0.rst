Closure of revision A0 on the locked outline
============================================

The specification's limits now hold the frozen outline: a die area between
3,570,000 and 3,571,200 um2 and a width over height between 1.58 and 1.62.
The layout of commit 18fe1e6 was rebuilt from the RTL and the whole sign-off
command run on it with ``--record``. Three changes went into it against the
signed-off layout of c195cb6 (run signoff-a0).

* Reset trees. Each synchronized reset now reaches its flops through a
  balanced tree built at placement (run record reset-tree). The core reset
  had reached them through a chain of up to 38 repair buffers, and its
  recovery to a spare flop tied the worst setup path.
* Bank column gap. Global routing of c195cb6 ended with 50 tracks of
  overflow on 47 gcell edges, against the capacity left by the layer
  adjustments. The congestion report put 37 of them in the 30 um gap between
  the bank columns, vertically over y 324 to 547 um (die coordinates), where
  the crossbar's write buses to ``u_bank6`` and ``u_bank7`` go down from the
  middle band to the south channel. The rest, horizontal, sat in the
  crossbar centre (x 1,000 to 1,350 um, y 700 to 800 um) on the gcells of the
  TopMetal1 straps, whose via stacks down to the Metal1 rails take tracks on
  every layer. The gap is now 60 um wide and closed to placement beside both
  bank pairs.
* Upper-layer capacity. Metal4 and Metal5 hold no standard-cell pin, yet
  were derated by 15%. Without that derating, on the c195cb6 placement, the
  overflow fell from 27 to 3 edges in global routing alone, all in the gap.

.. code-block:: text

   excerpt of the c195cb6 congestion report (final global route)
   violation type: Vertical congestion    capacity:11 usage:14   bbox = (1944.0, 525.6) - (1951.2, 532.8)
   violation type: Vertical congestion    capacity:17 usage:18   bbox = (1958.4, 324.0) - (1965.6, 331.2)
   violation type: Horizontal congestion  capacity:20 usage:22   bbox = (1303.2, 770.4) - (1310.4, 777.6)
   violation type: Horizontal congestion  capacity:21 usage:22   bbox = (1087.2, 763.2) - (1094.4, 770.4)
   srcs: u_xbar.g_bank[6].u_queue.bank_wdata[..], u_xbar.g_bank[7].u_queue.bank_addr[..], clknet_*_clk_ifft ...

A wider gap alone, with the 15% derating kept, made the gap worse (83
tracks), because the router then sent more of the east banks' wires through
it and placement filled its open middle strip. With the gap closed to
placement and both changes together, global routing ends with no overflow
after the first routing and after every repair, and detailed routing has no
violation. The last layout before this one, with the reset trees alone,
still had 40 tracks of overflow.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          316813        107115           33.81%             0 /  0 /  0
   Metal3          463166        144523           31.20%             0 /  0 /  0
   Metal4          666479        188526           28.29%             0 /  0 /  0
   Metal5         1041880        183268           17.59%             0 /  0 /  0
   SIGNOFF PASS dlmap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        8 of 8 items passed
   figures: die_area_um2=3.5706e+06 setup_slack_ns=0.40831 hold_slack_ns=0.054249 die_aspect=1.5855

.. list-table::
   :header-rows: 1

   * - Figure
     - c195cb6 (signoff-a0)
     - 18fe1e6 (closure-a0)
   * - setup slack, slow corner, func (ns)
     - +0.274
     - +0.408
   * - hold slack, worst, shift at the fast corner (ns)
     - +0.054
     - +0.054
   * - hold slack, func at the fast corner (ns)
     - +0.090
     - +0.095
   * - worst recovery slack, core reset, slow corner (ns)
     - +0.274
     - +5.014
   * - global-route overflow (tracks on edges)
     - 50 on 47
     - 0
   * - router violations
     - 0
     - 0
   * - clock-tree check, slow: insertion, skew (ns)
     - 2.144, 0.539
     - 1.974, 0.459
   * - clock-tree check, fast: insertion, skew (ns)
     - 0.913, 0.245
     - 0.835, 0.183
   * - placed cells, cell area (um2)
     - 61,098, 1,124,211
     - 60,731, 1,123,200
   * - utilization, final
     - 63.1%
     - 63.1%
   * - wire length (um)
     - 4,527,679
     - 4,560,933
   * - power on the workload (mW)
     - 18.1
     - 18.4
   * - static IR drop, worst rail
     - 0.06%
     - 0.04%

.. figure:: layout.png
   :alt: routed A0 layout, macros on the north and south edges and the bank strip at the east

   The routed A0 layout of this run, which A1 keeps below Metal1, drawn from
   the final DEF at 640 pixels (``make picture``).

The worst setup path is the SRAM read of ``u_coded_buf1`` into its capture
register, which the plan expected to bind. The worst hold path is still the
head of a scan chain in shift mode at the fast corner, behind its
``scan_in`` delay cell. The clock-tree figures are the project's clock-tree
check on the same layout, with extracted capacitance scaled by 1.12 and
0.88. The reset-tree check gives the core reset a depth of 4, 0.844 to
1.561 ns of insertion at the slow corner and a removal slack of +0.449 ns at
the fast one.

Not judged by this run, as before: the DRC's extra rules, which the
configuration leaves out as a release does above 10,000 cells, and the IR
drop with the chip's TopMetal2 feed points. The own checks (floorplan and
scan targets, spares, change points, scan shift through the final netlist,
clock and reset trees, every testbench run, equivalence) passed on this
layout.

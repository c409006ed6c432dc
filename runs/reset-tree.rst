Reset distribution trees
========================

Each of the four reset synchronizers (``u_rst_core``, ``u_rst_zone``,
``u_rst_ifft_zone`` and ``u_rst_reg``) passes its ``stage_sync`` output
through a scan bypass mux. The mux output drives every flop that the reset
clears in its domain. In revision A0 that net was left to synthesis and
repair. The flow's buffer removal before the timing-driven placement
stripped the net, and placement repair and timing repair then rebuilt it
around the worst recovery endpoints. The core reset reached its 1,146 loads
through up to 38 buffers, with 6.49 ns from the synchronizer to the last
load at the slow corner. Its recovery check into ``spare_1_11_flop0``, at
the north-east of the lane band, tied the worst setup path of the A0
sign-off at +0.274 ns.

The placement hook ``flow/hooks/reset_tree.tcl`` now builds a tree for each
synchronized reset. It is sourced at the end of ``scan_stitch.tcl``, after
the first global placement. At that point the spare flops already take the
core reset, and no repair has run. For each synchronizer the hook finds the
``stage_sync`` flop and takes as bypass the load of its output whose select
is ``scan_mode``. It then follows the mux output through the existing
buffers and inverters to every load, keeping the polarity of each, and
removes those buffers and inverters. Loads of each polarity are cut into
groups of at most 8 by recursive bisection of the longer side. Each cut is
placed so that each half fills whole groups. Each group gets a buffer at its
centre, or an inverter where the old path inverted. The drivers are grouped
the same way, level by level, up to a single root that the mux drives, so
every load sits at the same depth. A driver is ``sg13g2_buf_4``, ``_8`` or
``_16``, the smallest whose output slew at the slow corner stays within
0.3 ns under the input pins of its group and a wire of the group's half
perimeter. The tree's cells and nets are held with dont_touch, because the
buffer removal before the second placement would otherwise take the tree out
again and repair would rebuild the nets.

The second global placement starts again from the core's centre, so the
tree keeps its shape through its groups, not through the places that the
hook gives its cells. The trees were read after every step from the first
placement to detailed routing, and each kept its depth, its cells and a
fanout of at most 8. All 112 spare flops end on leaves of the core tree. The
synchronizers were left to placement, as in A0. Placement puts the core mux
about 140 um east of ``u_rst_core.stage_sync``, toward the tree, and repair
adds one buffer between the two.

.. code-block:: text

   reset tree rst_core: 1146 loads (1128 reset pins, 4 inverted), depth 4, 166 cells, 167 old cells removed
   reset tree rst_zone: 754 loads (754 reset pins, 0 inverted), depth 4, 110 cells, 210 old cells removed
   reset tree rst_ifft_zone: 46 loads (46 reset pins, 0 inverted), depth 2, 7 cells, 7 old cells removed
   reset tree rst_reg: 36 loads (34 reset pins, 0 inverted), depth 2, 6 cells, 4 old cells removed

Figures
-------

The figures come from ``make reset_tree_check`` on the routed layout in
func mode, with extracted capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one. Before is the A0 layout, and after is the same commit
with the tree hook. Depth counts buffers and inverters from the mux to the
deepest load. Insertion runs from the synchronizer output to each load, on
the edge that releases the reset there, with derates. Slack is the worst
over the reset pins of the tree.

.. list-table:: ``rst_core``, from ``u_rst_core``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - depth
     - 38 (shallowest 1)
     - 4
   * - buffers and inverters
     - 305
     - 166
   * - insertion, slow, latest and earliest (ns)
     - 6.488 and 0.305
     - 1.694 and 0.936
   * - insertion, fast, latest and earliest (ns)
     - 2.512 and 0.122
     - 0.748 and 0.382
   * - recovery slack, slow and fast (ns)
     - +0.274 and +4.691
     - +4.960 and +6.378
   * - removal slack, slow and fast (ns)
     - +0.792 and +0.294
     - +1.341 and +0.516

.. list-table:: ``rst_zone``, from ``u_rst_zone``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - depth
     - 17 (shallowest 1)
     - 4
   * - buffers and inverters
     - 182
     - 110
   * - insertion, slow, latest and earliest (ns)
     - 3.793 and 0.445
     - 1.305 and 0.897
   * - insertion, fast, latest and earliest (ns)
     - 1.493 and 0.176
     - 0.557 and 0.364
   * - recovery slack, slow and fast (ns)
     - +2.942 and +5.674
     - +5.300 and +6.586
   * - removal slack, slow and fast (ns)
     - +0.784 and +0.298
     - +1.287 and +0.487

.. list-table:: ``rst_ifft_zone``, from ``u_rst_ifft_zone``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - depth
     - 2 (shallowest 1)
     - 2
   * - buffers and inverters
     - 10
     - 7
   * - insertion, slow, latest and earliest (ns)
     - 0.815 and 0.453
     - 0.761 and 0.637
   * - insertion, fast, latest and earliest (ns)
     - 0.324 and 0.180
     - 0.312 and 0.244
   * - recovery slack, slow and fast (ns)
     - +9.485 and +10.359
     - +9.528 and +10.338
   * - removal slack, slow and fast (ns)
     - +0.895 and +0.326
     - +1.065 and +0.400

.. list-table:: ``rst_reg``, from ``u_rst_reg``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - depth
     - 1
     - 2
   * - buffers and inverters
     - 5
     - 6
   * - insertion, slow, latest and earliest (ns)
     - 0.683 and 0.576
     - 0.613 and 0.529
   * - insertion, fast, latest and earliest (ns)
     - 0.271 and 0.229
     - 0.247 and 0.212
   * - recovery slack, slow and fast (ns)
     - +18.411 and +19.241
     - +18.547 and +19.285
   * - removal slack, slow and fast (ns)
     - +0.945 and +0.325
     - +0.922 and +0.329

The trees use 275 ``sg13g2_buf_4``, 13 ``sg13g2_buf_8`` and one
``sg13g2_inv_4``, against 502 cells on the four nets in A0. The worst slew
on a tree net is 0.37 ns at the slow corner.

The rest of the layout was judged by sign-off's slack and electrical groups
on both routed layouts. Both passed, and every setup and hold figure of
either mode at each corner is at least as good as in A0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup slack, slow corner, func (ns)
     - +0.274
     - +0.341
   * - hold slack, fast corner, func (ns)
     - +0.090
     - +0.099
   * - hold slack, fast corner, shift (ns)
     - +0.054
     - +0.083
   * - global-route overflow (tracks)
     - 50
     - 40
   * - router violations
     - 0
     - 0
   * - routed wire length (um)
     - 4,527,679
     - 4,542,268

The worst setup path is now the SRAM read of ``u_coded_buf1`` into
``rdata[10]``. The final netlist proves equal to the RTL in the project's
equivalence job, and all 16 scan chains shift their pattern through it. The
flow from the floorplan to the routed layout took 75 s on four threads.

.. code-block:: text

   rst_core slow: 1146 loads (1128 reset pins), 166 buffers and inverters, depth 4 (shallowest 4)
     insertion 1.694 ns latest, 0.936 ns earliest, from u_rst_core.stage_sync$_DFF_PN0_/Q
     recovery  +4.960 ns at spare_9_11_flop0/RESET_B (0 pins unchecked)
     removal   +1.341 ns at u_msg_asm.msg_ctx1[40]$_DFF_PP0_/RESET_B (0 pins unchecked)
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   figures: period_ns=7.692 setup_slack_ns=0.34127 hold_slack_ns=0.083207

The check fails when a figure can't be read: a synchronizer, mux or reset
pin that is not found, a tree net without wires, or an arrival or slack that
is not a number. On a copy of the routed layout with the wires of the leaf
net ``rst_core_tree_1_1`` removed, it stopped with ``reset tree:
rst_core_tree_1_1 has no wires``, and make exited with status 2.

Notes
-----

Two earlier versions of the sizing failed. The first sized each driver for a
star of wires from its place to each load. At the spread of the first
placement that chose 32 ``sg13g2_buf_16``, whose routed slews were 0.04 to
0.13 ns. The placement that followed lost 2.5 ps of setup, 3 ps of hold in
shift mode and 15 ps of hold in func mode against A0, on paths that the
resets do not reach. The second sized for the half perimeter at 0.26 ns of
slew and improved the worst setup and hold, but the timing repair after the
clock tree kept one of its logic rebuilds. The equivalence job then ran out
of its 600 s budget twice without an answer, although that netlist proved
equal to the A0 netlist register by register, with the scan controls held
at 0. The present sizing, at 0.3 ns, gives a layout
in which no repair step kept a rebuild. Any change that moves the placement
can bring such a rebuild back, so the equivalence result should be read on
each new layout.

The trees are balanced in depth, not in delay. The core tree releases its
loads over 0.76 ns at the slow corner, which no check limits. The reset tree
check holds its figures to no limit, because sign-off judges recovery and
removal. The whole sign-off was not run on this layout; it was run on the
next one (closure-a0).

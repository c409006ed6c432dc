B0 gating, clock tree attempts
==============================

The first gated B0 layouts were built on the first version of the gating
patch (254 ungated flops, 379 clock gates), each from a clean B0 folder with
``make b0_layout`` or ``make BUILD=build/b0_NAME ... CTS_ARGS=...`` on the
same synthesized netlist, and checked with the project's clock-tree check
and sign-off's power check (``make b0_gating``). Every attempt kept the
outline, placement density, hooks and routed-database ECO of release 1.1.

The first layout (b0-gating-1) kept release 1.1's tree options, with which
the tree builder spends skew on timing. Its power was 9.80 mW against the
limit of 15.0 mW, but its core skew at the slow corner was 0.644 ns against
the limit of 0.6 ns. The latest sinks were the crossbar queues' head and
entry registers behind their gates, the earliest the SRAM clock pins and
the small groups that were still ungated, on the shallow branches. The
check counts the 5% derates in full, which alone add about 10% of the
insertion delay to the skew, so every 0.1 ns of insertion costs 0.01 ns of
skew margin.

The attempts then varied the buffer list and whether the builder looks at
the data paths. Each narrower list of buffer sizes gave a later or a less
balanced tree: with ``sg13g2_buf_8`` at most (b0-gating-2) the insertion
grew to 2.753 ns, and with sizes given for each level (root
``sg13g2_buf_16``, tree ``sg13g2_buf_8``, leaves ``sg13g2_buf_4``) the
builder's own skew estimate stayed at 265 ps. With every size and
``-no_timing`` the builder reached 168 ps before routing and 0.511 ns after
routing and extraction, the only attempt with margin. B0 takes that tree.
It draws about 0.4 mW more than the timing-driven tree, which the power
limit allows, and the ECO stage recovers the setup slack that the tree no
longer gives.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree options beyond release 1.1's
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Setup before and after ECO (ns)
     - Power (mW)
     - Tree above the gates (mW)
   * - b0-gating-1
     - none
     - 2.419
     - 0.644, fails
     - +0.107, +0.107
     - 9.80
     - 3.55
   * - b0-gating-2
     - ``-buf_list`` 2, 4, 8, ``-root_buf`` 8
     - 2.753
     - 0.617, fails
     - -0.141, +0.156
     - 9.49
     - 3.27
   * - v3
     - ``-no_timing``
     - 2.429
     - 0.511
     - -0.272, +0.112
     - 10.23
     - 4.00
   * - v4
     - ``-no_timing``, ``-buf_list`` 4, 8, 16, ``-root_buf`` 16
     - 2.242
     - 0.631, fails
     - -0.320, +0.127
     - not run
     - not run
   * - v5
     - ``-no_timing``, ``-buf_list`` 2, 4, 8, ``-root_buf`` 16
     - 2.784
     - 0.597
     - -0.230, +0.109
     - not run
     - not run
   * - v6
     - ``-no_timing``, ``-buf_list`` 4, 8, ``-root_buf`` 8
     - 2.688
     - 0.630, fails
     - -0.122, +0.132
     - not run
     - not run
   * - v7
     - ``-no_timing``, ``-buf_list`` 2, 4, 8, 16, ``-root_buf`` 16
     - 2.371
     - 0.592
     - -0.050, +0.132
     - 10.22
     - 3.85
   * - v8
     - ``-no_timing``, root 16, tree 8, leaves 4
     - 2.307
     - 0.622, fails
     - +0.119, +0.138
     - 10.11
     - 3.71

Sizes are those of ``sg13g2_buf_N``. All attempts met hold after the ECO
(+0.087 ns or more, shift mode at the fast corner) and left the router with
no violation. The power runs of v4 to v6 were not made, since their trees
failed or had no margin. In b0-gating-1 the tree above the gates drew
3.55 mW in 199 cells (55 ``sg13g2_buf_8``, 18 ``sg13g2_buf_16`` and 45
``sg13g2_buf_4`` on the core clock), against 5.54 mW in 380 cells in
release 1.1, since it drives 379 gates and 267 other sinks in place of 273
gates and 1,834.

.. code-block:: text

   b0-gating-1  clk_core slow: 10060 sinks (13 SRAM clock pins), 2863 tree nets
                  insertion 2.419 ns at u_xbar.g_bank[5].u_queue.g_row[1].g_column[5].addr[1]$_DFF_P_/CLK (limit 3.0)
                  earliest  1.775 ns at u_msg_buf0.u_sram/A_CLK
                  skew      0.644 ns (limit 0.6)
                FAIL: skew over the limit
   v3           clk_core slow: 10060 sinks (13 SRAM clock pins), 2884 tree nets
                  insertion 2.429 ns at u_xbar.g_bank[4].u_queue.g_row[0].g_column[1].addr[3]$_DFF_P_/CLK (limit 3.0)
                  earliest  1.919 ns at u_ctc_buf.u_sram/A_CLK
                  skew      0.511 ns (limit 0.6)
   v3 builder   [INFO CTS-0901]  Latency 2024.7 - 2192.8 ps, skew 168.1 ps, largest slew at a register 197.2 ps

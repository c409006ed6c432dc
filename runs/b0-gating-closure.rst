B0 gating, closure of the final patch
=====================================

Two layouts decided the last changes to B0's flow. Both were built with
``make b0_layout`` from a clean B0 folder on the second version of the
gating patch, with the tree built for skew alone (run b0-gating-tree).

The first (b0-gating-3) passed the whole sign-off run, ``signoff run
signoff/dlmap_b0.toml --record``: SIGNOFF PASS with 29 checks passed, power
9.97 mW, setup +0.268 ns and hold +0.095 ns. Its gating report counts
10,284 of 10,425 flops gated (98.6%). But the project's clock-tree check
read a core skew of 0.593 ns at the slow corner against the limit of
0.6 ns, with a spare flop on a far leaf as the latest sink, and the direct
equivalence proof of its final netlist against the RTL ran out of its
600 s budget with no relation found. The routed-database ECO therefore got
a step that evens out the clock tree on the routed wires, judged by skew
alone, and B0's proof was split in two steps (RTL against synthesis, then
the final netlist against synthesis), each of which proved equivalent in
about a minute. The register comparison with A1 on the same RTL found the
coded reader's ``read_addr`` and ``carry_word`` loading during reset, where
A1 holds them: they have no reset but shared a gate that reset holds open.
They got a gate of their own on ``plan_step``, A1's stated load.

The second (b0-gating-4) carried all three changes. Its ECO ended with a
setup miss of 0.405 ns, on the enable of a crossbar queue gate. The tree
step extracts the wires itself with nominal capacitance, so the setup
repair that followed found one endpoint to repair, where the wires read
again at the slow extreme show the crossbar enables 0.47 ns short. The ECO
now extracts again at each extreme after the tree step, and prints the
slack there, before it repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-gating-3
     - b0-gating-4
   * - setup before the ECO (ns)
     - +0.248
     - -0.389
   * - setup after the ECO (ns)
     - +0.235 (sign-off +0.268)
     - -0.405, fails
   * - TNS after the ECO (ns)
     - 0.00
     - not measured
   * - hold after the ECO (ns)
     - +0.092 (sign-off +0.095)
     - +0.064
   * - core clock insertion, slow and fast (ns)
     - 2.495, 1.020
     - not measured
   * - core clock skew, slow and fast (ns)
     - 0.593, 0.242
     - not measured
   * - gated flops
     - 10,284 of 10,425 (98.6%)
     - not measured
   * - power (mW)
     - 9.97
     - not measured
   * - power split (mW): gated flops, ungated flops, tree above and below
       the gates, gates, SRAMs, other cells
     - 2.02, 0.74, 3.98, 0.48, 0.91, 0.99, 0.85
     - not measured

The sign-off run of b0-gating-4 and its own checks were stopped once its
ECO report showed the miss.

.. code-block:: text

   b0-gating-3  clk_core slow: 10067 sinks (13 SRAM clock pins), 2981 tree nets
                  insertion 2.495 ns at spare_9_9_flop0/CLK (limit 3.0)
                  earliest  1.901 ns at u_coded_buf1.u_sram/A_CLK
                  skew      0.593 ns (limit 0.6)
   b0-gating-4  clock tree evened out on routed wires, aim 0.35 ns
                cells changed: 1886, nets routed again: 3093
                after  func  slow setup   -0.405 hold    0.321

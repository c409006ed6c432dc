Release 1.4
===========

Release 1.4 holds revisions A0, A1 and B0 and B0's ECO 1 of commit
b4d3a3c, with the two current density checks. From a clean clone of that
commit with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt all four, ran every own check on each with the gating reports of B0
and ECO 1 and the ECO 1 report, ran the sign-off command with ``--release``
on all four configurations, then both current density checks on each
sign-off folder and both bad-input runs. It exited 0 after 5,247 s on four
threads. No pending row exists for any configuration.

.. code-block:: text

   SIGNOFF PASS dlmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0_eco1: 31 passed; not applicable: rebuilt, levels, faults
   flops 10425: gated 10284 (98.6%), ungated 141     (B0 gating report)
   flops 10442: gated 10301 (98.6%), ungated 141     (ECO 1 gating report)
   current density grid: PASS, current density nets: PASS   (each of a0, a1, b0, eco1)

The final DEF of all four equals release 1.3's, line for line, and the
project's GDS XOR against release 1.3's GDS passes on every layer of each,
though the GDS files differ in their bytes. Every sign-off figure therefore
equals release 1.3's (run release-1.3, section Targets and results): setup
+0.408, +0.408, +0.099 and +0.099 ns, hold +0.054, +0.054, +0.099 and
+0.084 ns, power 18.4, 18.4, 9.74 and 9.75 mW for A0, A1, B0 and ECO 1.

.. code-block:: text

   a0 DEF equal     GDS XOR PASS: the base layers are equal
   a1 DEF equal     GDS XOR PASS: the base layers are equal
   b0 DEF equal     GDS XOR PASS: the base layers are equal
   eco1 DEF equal   GDS XOR PASS: the base layers are equal

Current density
---------------

Both checks read the average limits of the technology LEF (Riverside-DLMAP
specification, section Current density). The grid check judged the 734,534
segments of the IR analysis' grid model and 51,843 via arrays of A0 and A1,
702,103 and 46,036 of B0 and 703,085 and 46,036 of ECO 1, every array of
the final DEF with a current, the net check 59,887 nets of A0, 59,899 of A1,
61,079 of B0 and 61,194 of ECO 1, each in about 20 s. Reports are in
``build/current_density``.

Worst current over its limit, by layer, supply grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - A0
     - A1
     - B0
     - ECO 1
   * - Metal1
     - 0.127
     - 0.127
     - 0.127
     - 0.127
   * - Via1 to Via4
     - 0.013
     - 0.013
     - 0.016
     - 0.016
   * - Metal4
     - 0.022
     - 0.022
     - 0.0094
     - 0.0095
   * - Metal5
     - 0.015
     - 0.015
     - 0.008
     - 0.008
   * - TopVia1
     - 0.019
     - 0.019
     - 0.012
     - 0.012
   * - TopMetal1
     - 0.014
     - 0.014
     - 0.006
     - 0.006

.. code-block:: text

   ECO 1 (eco1_grid.txt)
   layer             limit  segments   worst     current   capacity  net  place  element
   Metal1         1 mA/um     625879  0.1270   0.0330 mA   0.260 mA  VSS  (2142.79, 601.08)  width 0.260 um
   Via1         0.4 mA/cut      7464  0.0161   0.0322 mA   2.000 mA  VSS  (1535.68, 790.02)  5 cuts (via1_2_2200_440_1_5_410_410)
   Metal4         2 mA/um       7216  0.0095   0.0532 mA   5.620 mA  VDD  (405.52, 104.28)  width 2.810 um
   TopVia1      1.4 mA/cut      8836  0.0115   0.0322 mA   2.800 mA  VSS  (1535.68, 790.02)  2 cuts (via5_6_2200_440_1_2_840_840)
   TopMetal1     15 mA/um      10123  0.0059   0.1963 mA  33.000 mA  VDD  (636.68, 1391.12)  width 2.200 um
   current density grid: PASS

Signal and clock nets, worst over their narrowest wire or via with the
router's 5 nm patches left out, and against the narrowest element with
them (the bound that sends a net to the segment judgement):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, A1
     - B0, ECO 1
   * - worst net, every layer from Via1 to Metal5
     - 0.143, ``clknet_2_0_0_clk_core``
     - 0.118, ``clknet_3_1__f_clk_core``
   * - worst bound with patches
     - 0.968, ``clknet_leaf_229_clk_core``
     - 0.894, ``clknet_leaf_3__000596_``
   * - nets judged by segment, over
     - 8, none
     - 18, none
   * - clock tree nets, worst
     - 2,715, 0.968 (0.024 without patches)
     - 3,096 and 3,100, 0.894 (0.022)
   * - SRAM input nets, worst
     - 2,194, 0.073
     - 2,204, 0.196
   * - reset tree nets, worst
     - 306, 3e-5
     - 320 and 324, 3e-5
   * - ``scan_en`` tree nets
     - 1,993, no toggle on the workload
     - 2,067 and 2,070, the same
   * - every net rising once a core cycle (not judged)
     - 0.143
     - 0.232, ``net14660``

The nets nearest their limit on ECO 1, wires and vias alone:

.. code-block:: text

    ratio   metal current mA  rise MHz  element          layer     place (um)             net
    0.118   0.118    0.04732   130.005  wire 0.200 um    Metal5    (1711.68, 750.12)      clknet_3_1__f_clk_core
    0.111   0.111    0.04446   130.005  wire 0.200 um    Metal5    (2063.52, 1091.79)     clknet_leaf_111_clk_core
    0.107   0.107    0.04275   130.005  wire 0.200 um    Metal5    (1688.16, 1101.45)     clknet_2_0__f__000501_
    0.107   0.107    0.04272   130.005  wire 0.200 um    Metal5    (361.68, 980.70)       clknet_3_0__f_clk_core
    0.099   0.099    0.03953   130.005  wire 0.200 um    Metal5    (1830.24, 773.43)      clknet_leaf_57_clk_core

The worst net of each revision reads the same ratio on every layer, because
a clock trunk's 0.047 mA (0.057 mA on A0) meets 0.4 mA on a single cut and
on a 0.2 um wire alike. Metal1 carries no signal routing.

Bad inputs
----------

``make current_density_probe`` ran both checks on bad copies of ECO 1's
inputs, and each failed as it must, so the make target passed:

.. code-block:: text

   raised VSS.current.csv:302408 Metal1,2142.7000,600.6400,Metal1,2142.8750,601.5150,3.3030e-04
   over the limit: VSS Metal1 at (2142.79, 601.08): 0.3303 mA against 0.2600 mA (width 0.260 um)
   current density grid: FAIL: 1 segments over their limit
   raised set "::so::activity(clk_core)" {2.6001e+09 0.499998}
   current density nets: FAIL (4 nets over their limit, worst clknet_3_1__f_clk_core at 1.183)

CI
--

CI's script passed on a clean clone of commit a1d8210, whose flow and
checks are those of b4d3a3c, alone on the machine in 1,789 s, and on one of
ed471aa in 2,019 s, against 1,737 s for release 1.3. The ECO 1 lane, the longest,
now runs sign-off's IR check with its power check (about 200 s more), both
current density checks on ECO 1 and both bad-input runs. In that run the net
check read the typical corner's SPEF alone, which the power and IR run
extracts, and gave 0.106 where the release gives 0.118. Commit b4d3a3c makes
it read the three corners' SPEF by name from ECO 1's layout-group run, and
the run on a1d8210 then gave the release's figures (0.118, probe 1.183).

Not judged by the release: RMS and peak current, dynamic supply drop,
crosstalk, and the density rules that need the chip's fill
(Riverside-DLMAP integration, section Not analysed), and the surviving
mutants (Riverside-DLMAP verification, section Open items).

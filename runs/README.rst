Runs
====

Each row is one run of the flow on the full design, from a clean build of
the commit given. Slack is at the slow corner in func mode, with placement
parasitics before the clock tree and extracted ones after routing. Overflow
is global-route overflow, and DRC is the router's violation count. Area is
the standard-cell area with macros, from the placed or routed database.

The pictures ``layout.png`` (A0) and ``layout-b0.png`` (B0) are drawn by
``flow/picture.tcl`` from each revision's final DEF, 640 and 1,400 pixels
wide (``DLMAP_IMAGE_WIDTH``). B0's is drawn from the release 1.2 layout by
``make b0_picture``, wide enough for the full macro names. ``layout-eco1.png``
shows the region of ECO 1 with its added cells lit, drawn by
``flow/picture_region.tcl`` (``make eco1_picture``). ``layout.png`` is shown
in record closure-a0, ``layout-b0.png`` in b0-gating-signoff and b0-vs-a0,
and ``layout-eco1.png`` in eco1-layout. ``layout-whole.png``, ECO 1's final
layout of run eco1-queue, is shown at the top of the README.

Each run that decided something has a record here, and ``signoff.csv``
holds the recorded figures of all four revisions, against which sign-off's
record check compares.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-lanes8
     - dedd6c2
     - synthesis
     - -0.59 (estimate)
     - -8.94
     -
     -
     -
     - 2,041,624
     - ``synth-lanes8.rst``
   * - place-trial
     - dedd6c2
     - placement
     - +0.28
     - 0.00
     - -0.56 (before the tree)
     -
     -
     - 42.7% of the core
     - ``place-trial.rst``
   * - place-gated
     - edca04c
     - placement
     - +0.30
     - 0.00
     - (before the tree)
     -
     -
     - 2,156,567 (41%)
     - ``place-gated.rst``
   * - route-trial
     - 5468ea7
     - GDS
     - +0.288 (sign-off)
     - 0.00
     - +0.037 (shift, fast)
     - 50 on 48 edges
     - 0
     - 2,200,000 (42%)
     - ``route-trial.rst``
   * - route-frozen
     - 880ba50
     - GDS, whole sign-off
     - +0.299 (sign-off)
     - 0.00
     - -0.0003 (shift, fast)
     - 56 on 56 edges
     - 0
     - 2,198,200 (63%)
     - ``route-frozen.rst``
   * - route-closed
     - 7026fce
     - GDS
     - +0.274 (sign-off)
     - 0.00
     - +0.054
     - 50 on 47 edges
     - 0
     - 2,200,432 (63%)
     - ``route-frozen.rst``
   * - signoff-a0
     - c195cb6
     - GDS, whole sign-off PASS
     - +0.274 (sign-off)
     - 0.00
     - +0.054
     - 50 on 47 edges
     - 0
     - 2,200,432 (63%)
     - ``signoff-a0.rst``
   * - reset-tree
     - 2c28f9c
     - GDS
     - +0.341 (sign-off)
     - 0.00
     - +0.083 (shift, fast)
     - 40
     - 0
     - not recorded
     - ``reset-tree.rst``
   * - closure-a0
     - 18fe1e6
     - GDS, whole sign-off PASS
     - +0.408 (sign-off)
     - 0.00
     - +0.054 (shift, fast)
     - 0
     - 0
     - 2,199,421 (63%)
     - ``closure-a0.rst``
   * - eco-a1
     - 46d87e5
     - A1 by ECO, whole sign-off PASS
     - +0.408 (sign-off)
     - 0.00
     - +0.054 (shift, fast)
     - 0
     - 0
     - 2,199,418 (63%)
     - ``eco-a1.rst``
   * - release-1.0
     - 68cfbfe
     - clean clone, A0 and A1, release sign-off PASS
     - +0.408 (sign-off, both)
     - 0.00
     - +0.054 (shift, fast)
     - 0
     - 0
     - 2,199,421 (63%)
     - ``release-1.0.rst``
   * - b0-trial
     - d2bdec7 (no ECO)
     - B0 GDS, sign-off layout groups
     - -0.075 (sign-off)
     - -0.125
     - +0.018 (shift, fast)
     - 2 on 2 edges
     - 0
     - 2,199,687 (70.7%)
     - ``b0-trial.rst``
   * - b0-eco
     - 2698eca
     - B0 GDS with the first routed-database ECO, whole sign-off PASS
     - +0.210 (sign-off)
     - 0.00
     - +0.018 (shift, fast)
     - 2 on 2 edges, before the ECO
     - 0
     - 2,201,176 (70.2%)
     - ``b0-eco.rst``
   * - b0-signoff
     - 6b0e4de
     - B0 GDS with the mended ECO, whole sign-off PASS
     - +0.210 (sign-off)
     - 0.00
     - +0.093 (func and shift, fast)
     - 2 on 2 edges, before the ECO
     - 0
     - 2,203,170 (70.3%)
     - ``b0-signoff.rst``, ``b0-vs-a0.rst``
   * - release-1.1
     - e25d7b0
     - clean clone, A0, A1 and B0, release sign-off PASS
     - +0.408 (A0, A1), +0.210 (B0)
     - 0.00
     - +0.054 (A0, A1), +0.093 (B0)
     - 0 (A0), 2 on 2 edges (B0)
     - 0
     - 2,199,418 (63%), 2,203,170 (70%)
     - ``release-1.1.rst``
   * - b0-gating-baseline
     - e25d7b0 (release 1.1)
     - gating report of B0 and A0 as released, 82.5% of flops gated
     - +0.210 (B0)
     - 0.00
     - +0.093 (B0)
     -
     -
     - 2,203,170 (70.3%), power 18.28 mW
     - ``b0-gating-baseline.rst``
   * - b0-gating-function
     - e9922c7, 1d00538
     - B0 RTL: testbench, coverage, mutants, lockstep (first patch failed
       mutants 25 of 30, then 27 of 30; final patch 28 of 30)
     -
     -
     -
     -
     -
     -
     - ``b0-gating-function.rst``
   * - b0-gating-1, -2, v3 to v8
     - e9922c7 and local tree options
     - B0 GDS on the first patch (97.6% gated), clock tree attempts: skew
       0.511 to 0.644 ns, power 9.49 to 10.23 mW
     - +0.107 to +0.156 after the ECO
     - 0.00
     - +0.087 or more
     - 2 to 5 edges
     - 0
     - not recorded
     - ``b0-gating-tree.rst``
   * - b0-gating-3, -4
     - 1d00538 and local ECO steps
     - B0 GDS on the final patch: sign-off PASS with 0.593 ns of skew and an
       inconclusive direct proof, then a 0.405 ns setup miss
     - +0.268, -0.405
     - 0.00, not measured
     - +0.095, +0.064
     - 4 edges
     - 0
     - 2,209,400 (b0-gating-3)
     - ``b0-gating-closure.rst``
   * - b0-gating-signoff
     - 8e58e11
     - B0 GDS, whole sign-off PASS with the power goal, 98.6% gated
     - +0.099 (sign-off)
     - 0.00
     - +0.099 (func and shift, fast)
     - 4 edges, all with free tracks
     - 0
     - 2,216,901 (71.3%), power 9.74 mW
     - ``b0-gating-signoff.rst``
   * - release-1.2
     - b8d9a18
     - clean clone, A0, A1 and B0, release sign-off PASS, B0 gated
     - +0.408 (A0, A1), +0.099 (B0)
     - 0.00
     - +0.054 (A0, A1), +0.099 (B0)
     - 0 (A0), 4 edges (B0)
     - 0
     - 2,199,418 (63%), 2,216,901 (71%)
     - ``release-1.2.rst``
   * - decap-fill
     - 036c492
     - B0's routed database filled with decap cells first, kit's deck
     -
     -
     -
     -
     - 0 markers (590 rules, Metal1 table)
     -
     - ``decap-fill.rst``
   * - eco1-function
     - 28bda48
     - ECO 1 RTL: every testbench run, lockstep with B0, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``eco1-function.rst``
   * - eco1-layout
     - 16ac3dc
     - ECO 1 on B0's routed database: 115 cells in fill, 181 nets routed
     - +0.099 (sign-off)
     - 0.00
     - +0.084 (shift, fast)
     -
     - 0
     - 2,218,950 (71%)
     - ``eco1-layout.rst``
   * - eco1-signoff
     - 16ac3dc
     - ECO 1 GDS, whole sign-off PASS with --record, 9.75 mW
     - +0.099
     - 0.00
     - +0.084 (shift, fast)
     -
     - 0
     - 2,218,950 (71%)
     - ``eco1-signoff.rst``
   * - release-1.3
     - cfb97c0
     - clean clone, A0, A1, B0 and ECO 1, release sign-off PASS
     - +0.408 (A0, A1), +0.099 (B0, ECO 1)
     - 0.00
     - +0.054 (A0, A1), +0.099 (B0), +0.084 (ECO 1)
     - 0 (A0), 4 edges (B0)
     - 0
     - 2,199,418 (63%), 2,216,901 and 2,218,950 (71%)
     - ``release-1.3.rst``
   * - release-1.4
     - b4d3a3c
     - clean clone, A0, A1, B0 and ECO 1, release sign-off PASS and both
       current density checks (grid 0.127, nets 0.143 of the limit at worst)
     - +0.408 (A0, A1), +0.099 (B0, ECO 1)
     - 0.00
     - +0.054 (A0, A1), +0.099 (B0), +0.084 (ECO 1)
     - 0 (A0), 4 edges (B0)
     - 0
     - final DEF equal to release 1.3
     - ``release-1.4.rst``
   * - power-corners
     - 84d2eae
     - power and ir checks at the slow, typical and fast corners on release
       1.4's layouts: 15.02, 18.41 and 22.50 mW (A0), 8.13, 9.74 and 11.84
       mW (B0), grid current density at the fast corner 0.142 (A0) and
       0.145 (B0)
     -
     -
     -
     -
     -
     -
     - ``power-corners.rst``
   * - handoff-views
     - cda9af7
     - make handoff on release 1.4's layouts: antenna figures on all 203
       signal pins of each LEF view, shift-mode timing views held within 3.5
       ps of flat timing, ECO 1's two reset runs (one listed miss)
     -
     -
     -
     -
     -
     -
     - ``handoff-views.rst``
   * - release-1.5
     - 7b4eefb
     - clean clone, A0, A1, B0 and ECO 1, release sign-off PASS, both
       current density checks, make handoff with the antenna, timing view
       and power views of all four
     - +0.408 (A0, A1), +0.099 (B0, ECO 1)
     - 0.00
     - +0.054 (A0, A1), +0.099 (B0), +0.084 (ECO 1)
     - 0 (A0), 4 edges (B0)
     - 0
     - final DEF equal to release 1.4
     - ``release-1.5.rst``
   * - reset-crossings
     - 2f3b138
     - the reset-domain crossing check on the final netlists of all four
       revisions and the reset runs on their RTL: A0, A1 and B0 with four
       hazards as errata (nine listed misses), ECO 1 with none; the
       register port's commit point corrected
     -
     -
     -
     -
     -
     -
     - ``reset-crossings.rst``
   * - eco1-resets
     - bfd5060
     - ECO 1's reset stages on B0's routed database: 10 cells, 216 nets
       routed again, equivalence with the changed RTL, whole sign-off PASS
     - +0.099
     - 0.00
     - +0.056
     -
     - 0
     - 2,219,202
     - ``eco1-resets.rst``
   * - release-1.6
     - 5bc1568
     - clean clone, A0, A1, B0 and ECO 1 with its reset stages, release
       sign-off PASS, the reset-domain crossing check and the reset runs on
       all four, both current density checks, make handoff
     - +0.408 (A0, A1), +0.099 (B0, ECO 1)
     - 0.00
     - +0.054 (A0, A1), +0.099 (B0), +0.056 (ECO 1)
     - 0 (A0), 4 edges (B0)
     - 0
     - final DEF of A0, A1 and B0 equal to release 1.5
     - ``release-1.6.rst``
   * - eco1-mends
     - de0416b
     - ECO 1's mends of the descriptor link and the cluster renumbering on
       B0's routed database: 167 cells, 319 nets routed again, equivalence
       with the changed RTL, whole sign-off PASS, every own check of ECO 1,
       CI on 636eb87
     - +0.099
     - 0.00
     - +0.057
     -
     - 0
     - 2,219,815
     - ``eco1-mends.rst``
   * - eco1-queue
     - f7e1d34
     - ECO 1's mend of the frame queue on B0's routed database: 242 cells,
       414 nets routed again, equivalence with the changed RTL, whole
       sign-off PASS, every own check of ECO 1
     - +0.099
     - 0.00
     - +0.057
     -
     - 0
     - 2,221,786
     - ``eco1-queue.rst``

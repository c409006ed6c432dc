Whole DRC deck on the released layouts
======================================

The release sign-off runs the kit's DRC deck without its extra rules, as a
release does above 10,000 cells. ``make drc_full`` runs the whole deck on
the release layouts of A0 and A1: it writes a copy of each sign-off
configuration under ``build/drc_full`` without ``extra_rules = false`` and
with a patience of 16, and runs ``signoff run COPY --only drc`` on both side
by side, each on 7 cores and in its own folder. The layouts were built
again from an empty build folder at commit bafb9b0, whose flow is that of
release 1.0, and A0's final DEF is identical to that of the release 1.0 run.

Both runs passed with no marker. Each ran 862 KLayout rules in nine parts,
of which the extra rules took the longest, on one core each.

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Markers, A0
     - Markers, A1
   * - front end
     - 41
     - 0
     - 0
   * - back end
     - 540
     - 0
     - 0
   * - wells
     - 9
     - 0
     - 0
   * - extra: front-end layers, devices, pads and seal ring (``NW``,
       ``pSD``, ``CntB``, ``Seal`` and kin)
     - 179
     - 0
     - 0
   * - extra: latch-up (``LU.a``, ``LU.c``, ``LU.c1``, ``LU.d``, ``LU.d1``)
     - 5
     - 0
     - 0
   * - extra: metal and via rules, fill shapes and slots (``M1`` to
       ``M5``, ``V1`` to ``V4``, ``M1Fil`` to ``TM2Fil``, ``Slt``)
     - 88
     - 0
     - 0

.. code-block:: text

   signoff 1.6d: dlmap (block, ihp-sg13g2); logs in build/drc_full/dlmap
   PASS  drc          3 of 3 items passed, 4074 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   signoff 1.6d: dlmap_a1 (block, ihp-sg13g2); logs in build/drc_full/dlmap_a1
   PASS  drc          3 of 3 items passed, 4150 s

The A0 run took 68 minutes and the A1 run 69, side by side. Nothing failed,
so no rule needed a fix in the flow, neither revision was laid out again,
and there is no release 1.0.1. The SRAM macros are the kit's and are checked
at their pins and against the block's metal only.

The first call of the target stopped at once for A1, whose configuration
names the A1 design file that ``make a1_source`` writes, and its shell had
no ``wait -n``. The A1 run was started again by hand with the target's own
command, and the target now builds the A1 sources first and waits for each
run by its process id.

B0 of release 1.2
-----------------

``make drc_full DRC_FULL_CONFIGS=dlmap_b0 DRC_FULL_CORES=6`` ran the whole
deck on B0's gated layout of commit 8e58e11, alone on 6 cores. That layout
is the one of release 1.2: its final DEF is identical to the release run's
(commit b8d9a18), and the project's GDS XOR of the two is empty on all 38
layers. The run passed with no marker in 3,102 s (52 minutes). It ran the
same 862 rules in the same nine parts as on A0 and A1, and no part found a
marker, so no rule rests on anything outside the block and nothing had to
be fixed.

.. code-block:: text

   signoff 1.6d: dlmap_b0 (block, ihp-sg13g2); logs in build/drc_full/dlmap_b0
   PASS  drc          3 of 3 items passed, 3102 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   ran 862 KLayout rules: front 41, back 540, wells 9, extra 179 + 1 + 1 + 1 + 2 + 88, markers 0

Two earlier starts of the same run were stopped by hand, on layouts of the
gating work that were laid out again before the run could end (runs
b0-gating-closure and b0-gating-signoff), so neither gave a result.

ECO 1 of B0
-----------

``make drc_full DRC_FULL_CONFIGS=dlmap_b0_eco1`` ran the whole deck on ECO
1's layout of commit 16ac3dc on 5 cores, beside a sign-off run and the
clean-clone CI run. That layout's final DEF equals the one that CI and the
release run built (run release-1.3). The run passed with no marker in 3,676
s (61 minutes): the same 862 rules in the same nine parts as on B0, and the
GDS held every shape of the database.

.. code-block:: text

   signoff 1.6d: dlmap_b0_eco1 (block, ihp-sg13g2); logs in build/drc_full/dlmap_b0_eco1
   PASS  drc          3 of 3 items passed, 3676 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires 0 shapes of the database are missing from the GDS
   gds/cells 0 cells differ between the GDS and the database
   deck ran 862 KLayout rules

Density
-------

The deck's density rules need fill, which no sign-off run of the block
includes ("density was not checked"). They were run once on the A0 layout,
from a copy of the A0 configuration with ``density = true`` and the extra
rules left out (14 minutes), to know where the block stands before the
chip's fill. The main rules passed again, and twelve density rules failed,
each on the whole die or on 800 um windows.

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 832 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The others are ``M2.j`` to ``M5.j``, ``M3Fil.h`` to ``M5Fil.h`` and
``TM1.c``. Every one is a minimum density, which only fill shapes can meet:
the block draws no Activ or metal fill, and TopMetal2 is left entirely to
the chip. They are not faults of the block's drawing and do not count in its
sign-off, but the chip's fill must bring every window of the block's area
to these minimums, and the chip's DRC must include the density rules.

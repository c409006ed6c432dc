Whole DRC deck on the release 1.0 layouts
=========================================

The release sign-off runs the kit's DRC deck without its extra rules, as a
release does above 10,000 cells. ``make drc_full`` runs the whole deck on
the release layouts of A0 and A1: it writes a copy of each sign-off
configuration under ``build/drc_full`` without ``extra_rules = false`` and
with a patience of 16, and runs ``signoff run COPY --only drc`` on both side
by side, each on 7 cores and in its own folder. The layouts were built
again from an empty build folder at commit c10582a, whose flow is that of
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

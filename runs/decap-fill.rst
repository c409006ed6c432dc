Decap cells as fill on B0
=========================

The flow fills the rows with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone
(``FILL_CELLS`` in ``flow/config.mk``), on the grounds that the kit's decap
cells break the Metal1 spacing rule beside some cells. No earlier run of the
block showed that, and the sign-off command's notes on the IHP decks
(``signoff help decks``) give the same warning in general terms only. This
run filled B0's routed database of release 1.2 again with decap cells
first, as the flow's fill step would with ``FILL_CELLS = sg13g2_decap_8
sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1``, and ran the kit's DRC deck on
the result.

No rule was broken. The decap cells give no Metal1 marker beside any cell
of this block, so the reason given in ``flow/config.mk`` does not hold for
it.

Method
------

The trial runs outside CI from the make include ``decap_trial.mk``::

   make -f Makefile -f decap_trial.mk decap_trial DECAP_TRIAL=build/decap_trial

It takes these steps, each in the trial's own folder:

1. The layout tool runs ``flow/decap_trial.tcl`` on
   ``build/b0/final/dlmap.odb``. The script removes the fill cells, fills
   the rows again with the four masters in that order, checks the
   placement and writes a DEF. It stops if the count of any master other
   than fill and decap cells changes. Outside the fill cells, the trial's
   DEF was identical to the released one line for line.
2. KLayout streams the DEF as the flow's GDS merge does, with the flow's
   ``util/def2stream.py`` and a technology file written by
   ``util/generate_klayout_tech.py`` into the DEF's folder. The released DEF
   is streamed in the same way, and ``checks/gds_xor.py`` compares it with
   the released GDS. All 38 layers were equal, so the streaming matches the
   flow's.
3. ``signoff run dlmap_decap.toml --only drc -j 6 --out signoff`` runs the
   kit's deck. The configuration is a copy of ``signoff/dlmap_b0.toml``
   whose ``def`` and ``gds`` name the trial's files. It keeps
   ``extra_rules = false``, as a release does, and sign-off first confirms
   that every cell and wire of the DEF is in the GDS.
4. ``flow/decap_markers.py`` reads every marker report and names the cells
   under each marker. A marker between a decap cell and its neighbour in the
   row counts against that pair of masters, with their orientations.

Two more checks were run by hand in the same folder. The kit's own runner
took the Metal1 table on the trial GDS, in deep mode. The metal part of the
extra rules, which the whole-deck run of B0 split out of the deck as
``build/drc_full/dlmap_b0/drc/extra5.drc``, ran from a copy
(``metal.drc``) on the GDS that sign-off checked::

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=dlmap.gds \
     --topcell=dlmap --table=metal1 --run_dir=kit_metal1
   klayout -b -r metal.drc -rd input=signoff/drc/checked.gds -rd report=metal.lyrdb \
     -rd top_cell=dlmap -rd topcell=dlmap -rd thr=1 -rd threads=1 -rd run_mode=flat \
     -rd log=/dev/null -rd no_recommended=false

As a check of the method, an ``sg13g2_decap_4`` was drawn 0.1 um into an
``sg13g2_and2_1``, which leaves 0.135 um of Metal1 space. ``run_drc.py
--table=metal1`` found two ``M1.b`` markers there in flat mode, and
``decap_markers.py`` put both against the decap cell with the AND gate on
its left.

Fill
----

.. list-table::
   :header-rows: 1

   * - Master
     - As routed
     - Trial
   * - ``sg13g2_decap_8``
     - 0
     - 49,932
   * - ``sg13g2_decap_4``
     - 0
     - 9,749
   * - ``sg13g2_fill_2``
     - 205,680
     - 12,122
   * - ``sg13g2_fill_1``
     - 14,712
     - 13,308
   * - all
     - 220,392
     - 85,111

The decap cells take 91% of the fill's width. They were placed in the row
orientations N and FS only. Of the 78,156 places where a decap cell abuts
another cell, 40,579 are beside another decap cell, 12,666 beside a fill
cell and 24,911 beside a logic cell of 50 of the 53 logic masters in B0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Rules
     - Markers
     - Time
   * - sign-off DRC: front end, back end and wells
     - 590
     - 0
     - 572 s
   * - kit's ``run_drc.py``, Metal1 table (``M1.a``, ``M1.b``, ``M1.e``,
       ``M1.f``, ``M1.g``, ``M1.i``)
     - 6
     - 0
     - 195 s
   * - extra metal rules (``M1.c``, ``M1.c1``, ``M1.d``, the same for
       Metal2 to Metal5, metal fill and slots)
     - 88
     - 0
     - 446 s

.. code-block:: text

   fill of the trial
     sg13g2_decap_4      9749
     sg13g2_decap_8     49932
     sg13g2_fill_1      13308
     sg13g2_fill_2      12122
   GDS XOR PASS: the base layers are equal
   PASS  drc          3 of 3 items passed, 572 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   KLayout DRC run for tables 'metal1' completed in 191.84 seconds
   --- KLayout DRC Check Passed: No DRC violations detected in the layout. ---
   Rule M1.c: 0 error(s)
   Rule M1.c1: 0 error(s)
   Rule M1.d: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   3 reports, 590 rules, 0 markers

The result follows from the cells' drawing. In the kit's layouts the Metal1
of ``sg13g2_decap_4`` stays 0.13 um inside both cell edges, and that of
``sg13g2_decap_8`` 0.175 um inside its left edge and 0.155 um inside its
right. Between the supply rails, no master of the kit's library draws
Metal1 closer than 0.105 um to a side edge (``sg13g2_and2_1``, and
``sg13g2_and2_2`` on its left), so the narrowest gap between the Metal1 of
two abutting cells is 0.235 um (``sg13g2_decap_4`` beside
``sg13g2_and2_1``), above the 0.18 um of ``M1.b``. Wires and vias are
left as routed and are checked by the deck.

The whole make target took 10 min 19 s on 6 threads, most of it the
sign-off DRC. Refilling and writing the DEF took about a second, each
stream about 10 s and the XOR 28 s. A second run of the target in an empty
folder wrote the same DEF byte for byte and passed again (10 min 39 s, the
DRC 595 s).

Not checked
-----------

The extra rules other than the metal part were not run on the trial. These
are the front-end, device, pad and seal-ring rules and the latch-up rules,
and the whole deck with them takes about 50 minutes on this die. Density
was not checked, and the SRAM macros were checked at their pins and
against the block's metal only, as in every sign-off run. The trial's
layout was not checked for LVS, timing, power or IR drop. Mirrored decap
cells (FN and S) were not tried, because the fill step does not place them,
and neither were A0 and A1.

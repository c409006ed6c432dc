Build and checks
================

The block is built and checked with make from the repository root. Every
target writes under ``build/`` (the make variable ``BUILD``): A0 at its top,
and A1, B0 and ECO 1 in ``build/a1``, ``build/b0`` and ``build/eco1``. A
layout stage runs again only when the content of one of its inputs changes.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make synth``
     - ``build/synth/dlmap.v``
   * - ``make place``, ``cts``, ``route``, ``gds``
     - the database and DEF of each stage under ``build/``, and
       ``build/final/dlmap.gds``
   * - ``make a1``
     - revision A1: ``build/a1/src`` (the patched sources), its synthesis,
       ``build/a1/final/dlmap.gds`` by the ECO, and its own checks
   * - ``make b0``
     - revision B0 in ``build/b0``: ``build/b0/src`` (the A1 sources with
       the gating patch ``b0/rtl.patch``) synthesized and laid out on the B0
       outline to ``build/b0/final/dlmap.gds``, and its own checks
   * - ``make b0_functional``, ``b0_gating``
     - sign-off's function checks on B0's RTL; its power check on the final
       netlist and the gating report
   * - ``make b0_picture``
     - ``build/b0/final/dlmap.png``, 1,400 pixels wide
   * - ``make eco1``
     - ECO 1 in ``build/eco1``: ``build/eco1/src`` (the B0 sources with the
       patches ``eco/eco1_*.patch``), the netlist patch, the ECO on B0's
       routed database to ``build/eco1/final/dlmap.gds``, and its own checks
   * - ``make eco1_report``, ``eco1_picture``
     - what the ECO touched, under ``build/eco1/final/touched``; the ECO
       region with the added cells lit, ``build/eco1/final/region.png``
   * - ``make eco1_functional``, ``eco1_gating``, ``eco1_layout_signoff``
     - sign-off's function checks on ECO 1's RTL; its power check and the
       gating report; its frozen and layout groups
   * - ``make handoff``
     - ``build/handoff/a0``, ``a1``, ``b0`` and ``eco1``: GDS, netlist, LEF,
       the SDC of each mode, the SPEF of each corner, the Liberty view of
       each corner in each mode, and the power table
   * - ``make timing_view_check``
     - chosen arcs of every Liberty view against flat timing of its layout
       at the same corner and mode, reports under
       ``build/handoff/work/timing_view``
   * - ``make power_corners``
     - the power and IR checks of each revision at the slow, typical and
       fast corners under ``build/power_corners``, the table of each as
       ``build/handoff/<revision>/dlmap_power.csv``, and the supply grid's
       current density at the corner of highest power
   * - ``make abstract_antenna_check``
     - the antenna figures of the four LEF views against their final
       layouts, logs under ``build/handoff/work/antenna``
   * - ``make antenna_top``
     - A0's LEF view in a small top with a long Metal3 run into
       ``desc_data[0]``, under the chip's antenna check with and without the
       pin's gate area
   * - ``make reset_crossings_check``
     - the reset-domain crossing check on the four final netlists, or on one
       with ``reset_crossings_REV``, reports under
       ``build/checks/reset_crossings``
   * - ``make reset_runs``
     - the reset runs on the RTL of the four revisions, or of one with
       ``reset_runs_REV``, logs under ``build/reset_runs/REV/benches``;
       ``reset_runs_eco1_final`` plays ECO 1's sweeps on its final netlist
   * - ``make drc_full``
     - the kit's whole DRC deck, extra rules included, on A0, A1, B0 and
       ECO 1 side by side, or on one with ``DRC_FULL_CONFIGS`` (over an
       hour, outside CI)
   * - ``make current_density``
     - both current density checks on the four folders of a whole sign-off
       run, reports under ``build/current_density``
   * - ``make current_density_probe``
     - both checks on bad copies of ECO 1's inputs, each of which must fail
   * - ``make eco1_whole_picture``
     - ``build/eco1/final/whole.png``, the README's picture, 640 pixels wide
   * - ``make test``
     - the functional checks alone
   * - ``make ci``
     - the test command, see Continuous integration below
   * - ``make signoff``
     - all four, every own check, and every sign-off check on each
       (``SIGNOFF_FLAGS=--release`` for a release)
   * - ``make release_function``, ``a1_release_function``
     - coverage and mutants of the design's testbench alone, as a release
       counts them

Continuous integration
----------------------

``make ci`` is the test command, and CI's script calls it. It first writes
the A1, B0 and ECO 1 sources, then runs three makes side by side, each
serial within its own build folder.

.. list-table::
   :header-rows: 1

   * - Lane
     - Runs
   * - quick tests
     - the model's tests, the tests of the project's checks, sign-off's
       function checks (lock, design, testbench, coverage, mutants) on the
       RTL of A0, B0 and ECO 1, the crossbar unit test, a four-state run,
       every testbench run in the simulator and the reset runs on the RTL
       of all four revisions
   * - A0 and A1
     - A0 from the RTL to GDS with the project's own checks on it (floorplan
       and scan targets, spare cells, the A1 change points, a scan shift
       through every chain of the final netlist, clock and reset trees),
       sign-off's early check on the placed design, its placement, routing,
       antenna, slack, clock and electrical checks on the routed one, and the
       equivalence proof of the final netlist and the reset-domain crossing
       check; then A1 by its ECO on the A0
       layout with the GDS XOR, the same own checks and the same sign-off
       groups, with frozen
   * - B0 and ECO 1
     - B0 from its gated sources through its routed-database ECO to GDS,
       with its own checks (floorplan and scan targets, spare cells, scan
       shift, clock and reset trees, gate enables, the four-state runs, the
       two-step equivalence proof, every testbench run, the lockstep and
       register comparisons with A1) beside sign-off's early check, the same
       sign-off layout groups and its power check with the gating report;
       then ECO 1 on B0's routed database, with its own checks (floorplan and
       scan targets against the start database, spare cells, scan shift,
       clock and reset trees, gate enables, the four-state runs, the two-step
       equivalence proof, every testbench run, the lockstep comparison with
       B0), the ECO report,
       sign-off's frozen and layout groups, its power and IR checks with
       the gating report, both current density checks with their bad-input
       runs, and on B0 and ECO 1 the reset-domain crossing check

CI took 3,810 s on a clean clone of commit d3c9507, alone on the machine
for its first 47 minutes and beside the start of a release build for the
rest (run release-1.6). The three lanes ended after about 56 minutes, B0 and
ECO 1 last, and the view checks took the other 11. ECO 1's directed reset
runs on the final netlist, the slowest part of its lane (970 s for
``eco1_zone_abandon`` in a run of the same layout), are since left to ``make
signoff``. Earlier figures: 1,789 s alone for release 1.4 (run release-1.4)
and 929 s for release 1.2 without ECO 1 (run release-1.3).

Sign-off and releases
---------------------

``make signoff`` rebuilds all four revisions, runs every own check on each
and the whole sign-off command on each, with the gating reports of B0 and
ECO 1, the reset-domain crossing check and the reset runs of all four with
ECO 1's reset sweeps and directed reset runs on its final netlist (about 11
and 16 minutes, kept out of CI), then
both current density checks on each and their bad-input runs, and fails if
any fails. A release runs it as ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone with an empty build folder, and
only a run that ends in SIGNOFF PASS for every configuration is signed off
(run release-1.4).

Folders
-------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tb/``, ``tests/``
     - testbenches, generated vector sets, unit and scan tests
   * - ``model/``
     - the bit-exact reference model and the vector generator
   * - ``constraints/``
     - the constraints of both modes
   * - ``flow/``
     - floorplan generator, grid, flow settings and hooks, B0's settings and
       its routed-database ECO
   * - ``checks/``
     - the project's own checks
   * - ``signoff/``
     - the sign-off configurations of A0, A1, B0 and ECO 1 and the
       specification's limits
   * - ``eco/``
     - the revision A1 patches, the ECO script and their make includes, and
       ECO 1's patches, netlist patch, ECO script and report
   * - ``b0/``
     - the revision B0 gating patch
   * - ``doc/``
     - specification, interface, microarchitecture, verification, design
       review and integration notes, and this document
   * - ``runs/``
     - the table of runs, a record of each run that decided something, and
       ``signoff.csv`` with the recorded figures of all four
   * - ``tools/``
     - everything that names a tool

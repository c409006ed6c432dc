Release 1.3
===========

Release 1.3 holds revisions A0, A1 and B0 and B0's ECO 1 of commit
cfb97c0. From a clean clone of that commit with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt A0 from the RTL to GDS, A1
by its patch and ECO, B0 from its gated sources on its own outline with its
routed-database ECO, and ECO 1 by its patches and its ECO on B0's routed
database, ran every own check on each with the gating reports of B0 and
ECO 1 and the ECO 1 report, and ran the sign-off command with ``--release``
on all four configurations. It exited 0 after 5,329 s on four threads, with the whole-deck DRC
run of ECO 1 ending beside its first minutes.
No pending row exists for any configuration.

.. code-block:: text

   SIGNOFF PASS dlmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       22 of 22 items passed            (each, against runs/signoff.csv)
   PASS  goals        13 of 13 items passed            (ECO 1: power_mw, cells_added, cells_moved, nets_rerouted among them)
   GDS XOR PASS: the base layers are equal           (A1 against A0)
   flops 10425: gated 10284 (98.6%), ungated 141     (B0 gating report)
   flops 10442: gated 10301 (98.6%), ungated 141     (ECO 1 gating report)
   cells added: 115 logic, 66 fill; start cells moved: 0, resized: 0; nets: 115 new, 66 of B0 rewired,
     0 of B0 routed again with their pins unchanged   (ECO 1 report)

A0, A1 and B0 are the layouts of release 1.2. Their final DEF from this run
equals release 1.2's (the files differ in no line), and the project's GDS
XOR against release 1.2's GDS is empty on all 38 layers of each (14 base
layers and 24 metal and via layers), though the GDS files differ in their
bytes. The settings change of this release, which hands the tree builder's
own two options from ``tools/`` to the clock tree settings, thus builds
every layout as before. ECO 1's final DEF equals that of run eco1-layout and
of the whole-deck DRC run.

.. code-block:: text

   a0 DEF equal    24 metal and via layers, 0 differ    GDS XOR PASS: the base layers are equal
   a1 DEF equal    24 metal and via layers, 0 differ    GDS XOR PASS: the base layers are equal
   b0 DEF equal    24 metal and via layers, 0 differ    GDS XOR PASS: the base layers are equal

B0 and ECO 1
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - ECO 1
   * - setup slack, worst (ns)
     - +0.099
     - +0.099
   * - hold slack, worst (ns)
     - +0.099 (func and shift, fast)
     - +0.084 (shift, fast), +0.099 (func, fast)
   * - core clock insertion, slow and fast (ns)
     - 2.459, 1.004
     - 2.459, 1.004
   * - core clock skew, slow and fast (ns)
     - 0.527, 0.239
     - 0.526, 0.239
   * - power on the workload, typical corner (mW)
     - 9.736
     - 9.750 (limit 15.0)
   * - gated flops, ungated flops (mW)
     - 2.010, 0.752
     - 2.010, 0.752
   * - tree above the gates, below the gates, gates (mW)
     - 3.77, 0.47, 0.90
     - 3.776, 0.473, 0.907
   * - flops gated, clock gates
     - 10,284 of 10,425, 450
     - 10,301 of 10,442, 452
   * - cell area (um2), wire length (um)
     - 1,140,679, 4,636,120
     - 1,142,729, 4,648,682
   * - static IR drop, worst rail
     - 0.08%
     - 0.08%
   * - coverage, design's testbench alone
     - 99.3%, 98.1%
     - 99.2%, 97.9%
   * - mutants, design's testbench alone
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - whole DRC deck
     - 862 rules, no marker
     - 862 rules, no marker

``make handoff`` on the release clone wrote the views of all four to
``build/handoff`` in 378 s (exit 0): the GDS, netlist, LEF, the SDC of each
mode, and the Liberty view and SPEF of the slow, typical and fast corners.
ECO 1's LEF has B0's size and the same 205 pins, and differs from B0's only
in its obstructions over the core.

CI's script passed on a clean clone of commit 9c5e914, whose flow and
checks are those of cfb97c0, in 1,737 s alone on the machine, against 929 s
for release 1.2 without ECO 1. It now runs the ECO 1 layout after B0's and a
third make beside B0's checks and sign-off groups, with ECO 1's own checks,
the ECO report, sign-off's frozen and layout groups and its power check with
the gating report, while ECO 1's function checks run in the quick-test lane.
Two earlier clean-clone runs passed as well: ee076a8 in 2,047 s beside the
whole-deck DRC run of ECO 1 on five cores, and e2096cd in 1,922 s alone,
with ECO 1's function checks still at the end of its layout lane.

.. list-table::
   :header-rows: 1

   * - Commit
     - CI time
     - Beside it
   * - 26871fa (release 1.2)
     - 929 s
     - nothing
   * - ee076a8
     - 2,047 s
     - the whole-deck DRC run of ECO 1
   * - e2096cd
     - 1,922 s
     - nothing
   * - 9c5e914
     - 1,737 s
     - nothing

Not judged by the release: the kit's density rules, which need the chip's
fill (run drc-full gives them on A0), and the surviving mutants, which no
run that keeps to the specification can catch (Riverside-DLMAP
verification, sections Coverage and mutants, Revision B0 and ECO 1 of B0).

Release 1.0
===========

Release 1.0 holds revisions A0 and A1 of commit 68cfbfe. From a clean clone
of that commit with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt A0 from the RTL to GDS and A1 by its patch
and ECO, ran every own check on both, and ran the sign-off command with
``--release`` on both configurations. It exited 0 after 2,094 s on four
threads. No pending row exists for either configuration.

A first release run of commit 57fd4ca passed in the same way (2,431 s,
beside a CI run). Commit 68cfbfe then gave the IR check the two ends of each
TopMetal1 strap as its only feed points, in place of the whole strap, and
the release was run again on it. Every other figure is the same in both
runs.

.. code-block:: text

   SIGNOFF PASS dlmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_a1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  ir           2 of 2 items passed            (both: VDD 0.169%, 2.03 mV; VSS 0.156%, 1.87 mV)
   PASS  record       22 of 22 items passed          (both, against runs/signoff.csv)
   PASS  frozen       11 of 11 items passed          (A1 against the A0 layout)
   PASS  goals        12 of 12 items passed          (A1, cells added, removed, moved, resized 0)
   GDS XOR PASS: the base layers are equal
   23 of 23 runs passed                               (every A1 testbench run in the simulator)

At a release the directed testbench and A1's extra testbenches count
neither for coverage nor for mutants, so the figures below are those of the
design's own testbench. The release leaves out the DRC deck's extra rules
above 10,000 cells, and the DRC ran its other 590 rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
   * - setup slack, slow corner, func (ns)
     - +0.408
     - +0.408
   * - hold slack, worst, shift at the fast corner (ns)
     - +0.054
     - +0.054
   * - hold slack, func at the fast corner (ns)
     - +0.095
     - +0.095
   * - clock-tree check, slow: insertion, skew (ns)
     - 1.974, 0.459
     - 1.974, 0.456
   * - die, area and aspect
     - 3,570,610 um2, 1.586
     - the same
   * - cell area, utilization
     - 1,123,200 um2, 63.1%
     - the same cells
   * - synthesized cells
     - 47,000
     - 46,980 (patched RTL)
   * - global-route overflow, router violations
     - 0, 0
     - 0 (ECO nets), 0
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0 (43 nets rerouted)
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 99.2%, 98.7%
   * - mutants, all and control logic
     - 86.7%, 95.0%
     - 86.7%, 95.0%
   * - power on the workload, typical corner (mW)
     - 18.4
     - 18.4
   * - static IR drop, worst rail, straps fed at their ends
     - 0.17% (2.03 mV)
     - 0.17% (2.03 mV)

The A0 figures equal those of run closure-a0, built in the project's own
build folder, to the last digit that the sign-off prints, except the IR
drop, which the feed points changed. CI's script passed on a clean clone of
57fd4ca in 1,704 s and of ac9a47f in 1,644 s.

Not judged by the release, as in each run before: the DRC's extra rules
and the five surviving mutants, which no run that keeps to the specification can catch
(Riverside-DLMAP verification, section Coverage and mutants).

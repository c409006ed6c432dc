Release 1.1
===========

Release 1.1 holds revisions A0, A1 and B0 of commit e25d7b0. From a clean
clone of that commit with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt A0 from the RTL to GDS, A1 by its patch
and ECO, and B0 from the A1 sources on its own outline with its
routed-database ECO, ran every own check on each, and ran the sign-off
command with ``--release`` on all three configurations. It exited 0 after
3,098 s on four threads, beside a CI run. No pending row exists for any
configuration.

.. code-block:: text

   SIGNOFF PASS dlmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed          (each, against runs/signoff.csv)
   PASS  goals        7 of 7 items passed            (B0: die area and aspect among them)
   PASS  frozen       11 of 11 items passed          (A1 against the A0 layout)
   GDS XOR PASS: the base layers are equal           (A1 against A0)
   18 of 18 runs passed, 23 of 23 runs passed        (every A0 and A1 testbench run in the simulator)

A0 and A1 are the layouts of release 1.0. Their final DEF from this run
equals that of the release 1.0 layouts built at commit bafb9b0 (the DEF
files differ in no line), and the project's GDS XOR of both revisions
against those builds is empty on every one of the 38 layers that they
hold, metal and via layers included. The B0 changes to the floorplan
script, the reset-tree hook, the make files and the flow settings leave A0
and A1 as they were.

At a release the directed testbench and A1's extra testbenches count
neither for coverage nor for mutants, so the figures below are those of the
design's own testbench (A1's for B0). The release leaves out the DRC deck's
extra rules above 10,000 cells. The whole deck ran on A0 and A1 in run
drc-full with no marker, and not on B0.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
     - B0
   * - setup slack, slow corner, func (ns)
     - +0.408
     - +0.408
     - +0.210
   * - hold slack, worst (ns)
     - +0.054 (shift, fast)
     - +0.054 (shift, fast)
     - +0.093 (func and shift, fast)
   * - die, area and aspect
     - 3,570,610 um2, 1.586
     - the same
     - 3,213,310 um2, 1.616
   * - cell area, utilization
     - 1,123,197 um2, 63.1%
     - the same cells
     - 1,126,949 um2, 70.3%
   * - placed cells, synthesized cells
     - 60,731, 47,000
     - 60,731, 46,980
     - 61,225, 46,980
   * - router violations
     - 0
     - 0
     - 0
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 99.2%, 98.7%
     - 99.2%, 98.7%
   * - mutants, all and control logic
     - 86.7%, 95.0%
     - 86.7%, 95.0%
     - 86.7%, 95.0%
   * - power on the workload, typical corner (mW)
     - 18.4
     - 18.4
     - 18.3
   * - static IR drop, worst rail, straps fed at their ends
     - 0.17% (2.03 mV)
     - 0.17% (2.03 mV)
     - 0.16% (1.91 mV)

The B0 figures equal those of run b0-signoff to the last digit that the
sign-off prints. CI's script passed on a clean clone of commit 63fce24,
whose flow and checks are those of e25d7b0, in 2,148 s beside this run,
and on a clean clone of dd888d9, which adds documents only, in 2,072 s on
an otherwise idle machine. B0's flow, own checks, early check and layout
sign-off groups add about 8 minutes to CI, which now takes about 35.

Not judged by the release: the DRC's extra rules on B0, the kit's density
rules (run drc-full gives them on A0 before fill), and the five surviving
mutants, which no run that keeps to the specification can catch
(Riverside-DLMAP verification, section Coverage and mutants).

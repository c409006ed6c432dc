Release 1.2
===========

Release 1.2 holds revisions A0, A1 and B0 of commit b8d9a18. From a clean
clone of that commit with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt A0 from the RTL to GDS, A1 by its patch
and ECO, and B0 from its gated sources on its own outline with its
routed-database ECO, ran every own check on each and the gating report on
B0, and ran the sign-off command with ``--release`` on all three
configurations. It exited 0 after 3,445 s on four threads, beside the
whole-deck DRC run of B0. No pending row exists for any configuration.

.. code-block:: text

   SIGNOFF PASS dlmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       (each, against runs/signoff.csv)
   PASS  goals        8 of 8 items passed            (B0: die area, aspect and power_mw at most 15.0 among them)
   GDS XOR PASS: the base layers are equal           (A1 against A0)
   flops 10425: gated 10284 (98.6%), ungated 141     (B0 gating report)

A0 and A1 are the layouts of release 1.0. Their final DEF from this run
equals that of the release 1.0 layouts built at commit bafb9b0 (the DEF
files differ in no line), and the project's GDS XOR of both revisions
against those builds is empty on all 38 layers that they hold (14 base
layers, 24 metal and via layers). B0's final DEF equals that of run
b0-gating-signoff and of the whole-deck DRC run, and their GDS XOR is empty
on all 38 layers. B0's sign-off figures equal those of run
b0-gating-signoff to the last digit that the sign-off prints, and its
coverage by the design's own testbench alone is 99.3% of lines and 98.1% of
branches.

B0 before and after
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B0, release 1.1
     - B0, release 1.2
   * - power on the workload, typical corner (mW)
     - 18.28
     - 9.74 (limit 15.0)
   * - flops gated
     - 8,584 of 10,405 (82.5%)
     - 10,284 of 10,425 (98.6%)
   * - clock gates
     - 273
     - 450
   * - power of ungated flops, gated flops (mW)
     - 8.85, 1.24
     - 0.75, 2.01
   * - power of the tree above the gates, below the gates, gates (mW)
     - 5.54, 0.26, 0.54
     - 3.77, 0.47, 0.90
   * - power of the SRAMs, other cells (mW)
     - 0.99, 0.86
     - 0.99, 0.84
   * - setup slack, slow corner (ns); TNS
     - +0.210; 0
     - +0.099; 0
   * - hold slack, worst (ns)
     - +0.093
     - +0.099
   * - core clock insertion, slow and fast (ns)
     - 1.963, 0.851
     - 2.459, 1.004
   * - core clock skew, slow and fast (ns)
     - 0.480, 0.212
     - 0.527, 0.239
   * - synthesized and placed cells
     - 46,980, 61,225
     - 46,565, 61,891
   * - cell area (um2), utilization placed and final
     - 1,126,949, 68.8% and 70.3%
     - 1,140,680, 68.9% and 71.3%
   * - static IR drop
     - 0.16% (1.91 mV)
     - 0.08% (0.97 mV)
   * - global routing, router
     - 2 edges one track over, 0 violations
     - 4 edges one track over, 0 violations
   * - coverage, design's testbench alone
     - 99.2%, 98.7%
     - 99.3%, 98.1%
   * - mutants, design's testbench alone
     - 86.7%, 95.0%
     - 93.3%, 95.0%
   * - whole DRC deck
     - not run
     - 862 rules, no marker

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
     - B0
   * - setup slack, slow corner, func (ns)
     - +0.408
     - +0.408
     - +0.099
   * - hold slack, worst (ns)
     - +0.054 (shift, fast)
     - +0.054 (shift, fast)
     - +0.099 (func and shift, fast)
   * - die, area and aspect
     - 3,570,610 um2, 1.586
     - the same
     - 3,213,310 um2, 1.616
   * - power on the workload, typical corner (mW)
     - 18.41
     - 18.42
     - 9.74
   * - static IR drop, worst rail
     - 0.17% (2.03 mV)
     - 0.17% (2.03 mV)
     - 0.08% (0.97 mV)
   * - coverage and mutants, design's testbench alone
     - 99.2%, 98.7%; 86.7%, 95.0%
     - 99.2%, 98.7%; 86.7%, 95.0%
     - 99.3%, 98.1%; 93.3%, 95.0%

``make handoff`` on the release clone wrote B0's views to
``build/handoff/b0`` in 260 s for all three revisions (exit 0): the GDS, netlist, LEF, the SDC of
each mode, and the Liberty view and SPEF of the slow, typical and fast
corners.

CI's script passed on a clean clone of commit 26871fa, whose flow and
checks are those of b8d9a18, in 929 s on an otherwise idle machine, against
2,072 s for release 1.1 at dd888d9. It now runs four makes side by side
after the sources are made: the quick tests with B0's function checks, the
A0 checks, A1 on the A0 layout, and B0, whose own checks run beside its
sign-off groups once its layout is built. It keeps every check that it ran
before and adds B0's function checks, gate enable check, lockstep and
register comparisons and power check with the gating report.

Not judged by the release: the kit's density rules, which need the chip's
fill (run drc-full gives them on A0), and the surviving mutants, which no
run that keeps to the specification can catch (Riverside-DLMAP
verification, sections Coverage and mutants and Revision B0).

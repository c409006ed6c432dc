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

Targets and results
-------------------

The sign-off command ran 30 checks for A0 and for B0, where frozen,
rebuilt, levels and faults had nothing to judge, 31 for A1, whose frozen
check is judged against the A0 layout, and 31 for ECO 1, whose frozen check
is judged against B0's routed layout. The table gives every target of the
block with its source. Slack is the worst over func and shift mode. For A0
and A1 the figures equal those of release 1.0 and of runs closure-a0 and
eco-a1, for B0 those of run b0-gating-signoff, and for ECO 1 those of runs
eco1-layout and eco1-signoff. The design has one flat level, so there is no
flat timing across a hierarchy to add.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - A0
     - A1
     - B0
     - ECO 1
     - Source
   * - core clock setup, slow corner, 5% OCV
     - 7.692 ns, 0.23 ns uncertainty
     - +0.408 ns
     - +0.408 ns
     - +0.099 ns
     - +0.099 ns
     - sign-off slack
   * - hold, slow, typical and fast corners
     - 0.05 ns uncertainty
     - +0.054 ns (shift, fast), +0.095 ns (func, fast)
     - +0.054 ns (shift, fast), +0.095 ns (func, fast)
     - +0.099 ns (shift and func, fast)
     - +0.084 ns (shift, fast), +0.099 ns (func, fast)
     - sign-off slack
   * - IFFT and register clocks
     - 11.16 ns and 20.0 ns
     - met
     - met
     - met
     - met
     - sign-off slack
   * - core clock insertion delay
     - at most 3.0 ns
     - 1.974 ns latest at the slow corner, 0.835 ns at the fast corner
     - 1.974 ns, 0.835 ns
     - 2.459 ns, 1.004 ns
     - 2.459 ns, 1.004 ns, with the 17 new sinks
     - ``checks/clock_tree.tcl``
   * - core clock skew over every sink, SRAM clock pins included
     - at most 0.6 ns
     - 0.459 ns (slow), 0.183 ns (fast)
     - 0.456 ns (slow), 0.182 ns (fast)
     - 0.527 ns (slow), 0.239 ns (fast)
     - 0.526 ns (slow), 0.239 ns (fast)
     - ``checks/clock_tree.tcl``
   * - reset recovery and removal, worst
     - met
     - +5.014 ns recovery (slow), +0.335 ns removal (fast)
     - +5.009 ns, +0.335 ns
     - +5.015 ns, +0.308 ns
     - +4.891 ns (``zone_late``), +0.308 ns
     - ``checks/reset_tree.tcl``, sign-off slack
   * - throughput, ``zone_cycles`` x ``lanes``
     - at most 3,360
     - 420 x 8 = 3,360
     - 420 x 8 = 3,360
     - 420 x 8 = 3,360
     - 420 x 8 = 3,360
     - testbench, workload run
   * - handoff, coded-buffer read to bank write
     - at most 10 cycles
     - 8 in every run
     - 8 in every run
     - 8 in every run
     - 8 in every run
     - testbench
   * - zone time with bank backpressure
     - recorded
     - 447 cycles (workload)
     - 448 cycles (workload)
     - 448 cycles (workload)
     - 448 cycles (workload)
     - testbench
   * - lanes
     - 4 to 8
     - 8
     - 8
     - 8
     - 8
     - testbench
   * - cells
     - about 100,000 planned, at most 200,000 (B0: 94,000)
     - 47,000 synthesized, 60,731 placed with scan, spares and repair
     - 46,980 synthesized (patched RTL), 60,731 placed
     - 46,565 synthesized (gated RTL), 61,891 placed
     - 46,405 synthesized (changed RTL), B0's placed cells and 115 added
     - sign-off size and placement
   * - utilization
     - 62% with spares at the start (B0: its own 69%)
     - 63.1% final
     - 63.1% final
     - 68.9% placed, 71.3% final
     - B0's and 2,050 um2 of added cells (70.8% by the floorplan check, B0
       70.7%)
     - sign-off placement, ``checks/floorplan_check.py``
   * - outline
     - A0 and A1: die 3,570,000 to 3,571,200 um2; B0: at most 3,213,500 um2;
       1.58 to 1.62
     - die 2,379.36 x 1,500.66 um (3,570,610 um2, 1.586)
     - the same
     - die 2,279.04 x 1,409.94 um (3,213,310 um2, 1.616)
     - B0's
     - sign-off goals
   * - static IR drop
     - at most 3% a rail
     - 0.17%, each strap fed only at its two ends
     - 0.17%
     - 0.08%
     - 0.08%
     - sign-off ir
   * - spare cells
     - about 2% of cell area, every cell within 150 um
     - 2.03% of placed cell area, farthest cell 102.2 um, none used
     - 13 used, 1,283 left (tie cells aside)
     - 1.97%, farthest cell 98.5 um, none used
     - 1.87% of final cell area, farthest cell 98.5 um, none used
     - ``checks/spares.py``
   * - scan
     - full scan, chains in one domain
     - 16 chains, all shift their pattern through the final netlist
     - the same
     - the same
     - the same, one chain 17 flops longer (735)
     - ``checks/scan_shift.py``
   * - global routing, router, DRC, LVS, antennas
     - clean, no waiver
     - no overflow, 0 violations, DRC and LVS pass
     - the same
     - 4 edges one track over the adjusted capacity with free tracks,
       0 violations, DRC and LVS pass
     - 0 router violations in the ECO, DRC and LVS pass
     - flow log, sign-off routing, drc, lvs, antenna
   * - DRC, whole deck with the extra rules
     - no marker
     - 862 rules, no marker
     - 862 rules, no marker
     - 862 rules, no marker
     - 862 rules, no marker
     - ``make drc_full``, run drc-full
   * - metal-only change (A1), ECO on a routed database (ECO 1)
     - A1: no cell added, removed, moved or resized, GDS XOR through Cont
       empty; ECO 1: no start cell moved, removed or resized
     -
     - 0 cells changed, 43 nets rerouted; XOR empty below Metal1
     -
     - ECO in free sites: 115 cells added, 0 start cells moved, removed or
       resized, 181 nets routed (115 new, 66 rewired)
     - sign-off frozen and goals, ``checks/gds_xor.py``
   * - coverage
     - 90% of lines and branches
     - 99.2% and 98.7%
     - 99.2% and 98.7% (99.3% and 98.8% with the A1 runs)
     - 99.3% and 98.1% (99.4% and 98.2% with the A1 runs)
     - 99.2% and 97.9% (99.4% and 98.2% with the extra runs)
     - sign-off coverage, the design's testbench alone at a release
   * - mutants
     - 85% of 30, 70% of 20 in control logic
     - 86.7% and 95.0%
     - 86.7% and 95.0%
     - 93.3% and 95.0%
     - 93.3% and 95.0%
     - sign-off mutants
   * - equivalence of the final netlist to the RTL
     - proved
     - proved in 17 s (settled mode)
     - proved in two steps through the synthesis
     - proved in two steps through the synthesis of the gated RTL
     - proved in two steps through the synthesis of the changed RTL
     - ``make equivalence``, ``make a1_equivalence``, ``make b0_equivalence``
   * - power, workload at 130 MHz, typical corner
     - recorded; B0: at most 15.0 mW
     - 18.4 mW
     - 18.4 mW
     - 9.74 mW
     - 9.75 mW
     - sign-off power, goal
   * - clock gating
     - throughout (B0)
     - 82.5% of flops gated, as released
     - 82.5%, as released
     - 98.6% of 10,425 flops behind 450 gates, 141 ungated with their
       reasons
     - 98.6% of 10,442 flops behind 452 gates, every new flop gated, 141
       ungated as in B0
     - ``checks/gating_report.py``
   * - gate enables, setup against the gate's clock
     - met
     - met (sign-off slack)
     - met
     - +0.099 ns worst of 450
     - +0.099 ns worst of 452
     - ``checks/gate_enables.tcl``
   * - outputs and registers equal to A1 (B0) or B0 (ECO 1) in every cycle
     - B0
     -
     -
     - 23 runs, no port or register differs
     - to B0: 23 runs, no port differs but the read data of ``ID`` and 0x16
     - ``checks/lockstep.py``, ``checks/register_trace.py``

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

B0 against A0
=============

B0 lays out A1's function again on 90% of A0's die. The A0 figures are
those of the release 1.0 run (commit 68cfbfe, identical to run
closure-a0), and the B0 figures those of run b0-signoff (commit 6b0e4de).
Both are the sign-off command's, except the clock and reset tree, spare and
scan figures, which are the project's own checks on the same layouts.

.. image:: layout-b0.png
   :alt: routed B0 layout, drawn at the scale of the A0 picture in layout.png

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - Change
   * - die (um)
     - 2,379.36 x 1,500.66
     - 2,279.04 x 1,409.94
     -
   * - die area (um2)
     - 3,570,610
     - 3,213,310
     - -10.0%
   * - die aspect
     - 1.586
     - 1.616
     -
   * - core (sites x rows)
     - 4,915 x 391
     - 4,706 x 367
     -
   * - utilization, placed and final
     - 61.9%, 63.1%
     - 68.8%, 70.3%
     - +7.2 points
   * - placed cells, cell area (um2)
     - 60,731, 1,123,197
     - 61,225, 1,126,949
     - +0.3%
   * - synthesized cells
     - 47,000
     - 46,980 (A1 RTL)
     -
   * - setup, slow, func (ns)
     - +0.408
     - +0.210
     - -0.198
   * - hold, worst (ns)
     - +0.054 (shift, fast)
     - +0.093 (func and shift, fast)
     - +0.039
   * - hold, func, fast (ns)
     - +0.095
     - +0.093
     -
   * - global-route overflow
     - 0
     - 2 tracks on 2 edges, free tracks at both
     -
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     -
   * - wire length (um), vias
     - 4,560,933, 517,924
     - 4,553,952, 517,170
     - -0.2%
   * - core clock insertion, skew, slow (ns)
     - 1.974, 0.459
     - 1.963, 0.480
     -
   * - core clock insertion, skew, fast (ns)
     - 0.835, 0.183
     - 0.851, 0.212
     -
   * - core reset recovery, slow, and removal, fast (ns)
     - +5.014, +0.449
     - +4.958, +0.495
     -
   * - power on the workload (mW)
     - 18.4
     - 18.3
     -
   * - static IR drop, worst rail
     - 0.17% (2.03 mV)
     - 0.16% (1.91 mV)
     -
   * - spare clusters, share, farthest cell
     - 108, 2.03%, 102.2 um
     - 105, 1.98%, 98.4 um
     -
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 99.3%, 98.8%
     - A1 testbench runs
   * - mutants, all and control
     - 86.7%, 95.0%
     - 86.7%, 95.0%
     -

The cell area barely moves: the routed-database ECO adds 3,483 um2 of hold
buffers and upsized cells over the trial, while the shorter die saves a
little wire. The
setup slack falls by 0.2 ns because the crossbar's wires to the east bank
column grow relative to the die, and the ECO restores only what sign-off
needs plus 0.1 ns. The global-route overflow of B0 sits on two edges against
the adjusted capacity, where the router still had free tracks.

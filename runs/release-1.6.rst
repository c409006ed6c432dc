Release 1.6
===========

Release 1.6 holds revisions A0, A1 and B0 as released and B0's ECO 1 with
its reset stages, from commit 5bc1568. Every reset-domain crossing of the
four final netlists is listed and checked, the hazards are fixed in ECO 1
and stand as errata of A0, A1 and B0, and the register port's commit point
is corrected. From a clean clone of that commit with an empty build folder,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt all four, ran every own
check on each, the reset-domain crossing check, the reset runs on the RTL of
all four and ECO 1's sweeps on its final netlist, the sign-off command with
``--release`` on all four configurations, and both current density checks
with their bad-input runs. It exited 0 after 7,853 s.
``make -j3 handoff`` then wrote and checked every view of all four and
exited 0 after 2,426 s.

.. code-block:: text

   SIGNOFF PASS dlmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0_eco1: 31 passed; not applicable: rebuilt, levels, faults
   18 of 21 runs passed, 3 listed misses                    (make reset_runs, each of a0, a1, b0)
   18 of 18 runs passed, 0 listed misses                    (make reset_runs, eco1)
   3 of 3 runs passed, 0 listed misses                      (make reset_runs_eco1_final)
   32 of 32 runs passed, 0 listed misses                    (make eco1_benches)
   2 of 2 runs passed, 0 listed misses                      (make eco1_benches_final)
   23 of 23 runs passed, 6081000 checks, 0 mismatches, 4228 excused, 378867 excused after rst_core_n
                                                            (make eco1_lockstep)
   current density grid: PASS, current density nets: PASS   (each of a0, a1, b0, eco1)

``signoff/pending`` holds nine rows, the project's own, for the errata runs
``hazard_zone_end``, ``hazard_reg_ack`` and ``hazard_tone`` on A0, A1 and
B0. Sign-off reads no row of its own checks, and the runs are not among
sign-off's runs, so every configuration passes with nothing open. The reset
runs play them as listed misses and fail if one passes.

Crossings
---------

.. code-block:: text

   a0: 92701 crossings, rst_core_n 48345, rst_ifft_n 44353, rst_reg_n 3; synchronizer 1, held 92606, hazard 94; 9 s
   a1: 92701 crossings, rst_core_n 48345, rst_ifft_n 44353, rst_reg_n 3; synchronizer 1, held 92606, hazard 94; 9 s
   b0: 92187 crossings, rst_core_n 48068, rst_ifft_n 44116, rst_reg_n 3; synchronizer 1, held 92085, hazard 101; 9 s
   eco1: 48046 crossings, rst_core_n 47931, rst_ifft_n 112, rst_reg_n 3; synchronizer 9, held 48037, hazard 0; 8 s

Counts by entry and class are in Riverside-DLMAP verification, section
Reset-domain crossings. A0, A1 and B0 keep four hazards each (94, 94 and 101
crossings), which the integration notes list as errata, and ECO 1 has none,
with nine crossings left into the first stages of synchronizers.

Runs
----

Every reset run passed on the RTL of all four, 18 on each, with the three
errata runs as listed misses on A0, A1 and B0, and ECO 1's three sweeps
passed on its final netlist. ``eco1_limit_reset`` passed on ECO 1's RTL and
final netlist, judged at the corrected commit point, and its row has left
``signoff/pending``. Its failure against the earlier statement stays in run
handoff-views.

ECO 1
-----

ECO 1's final DEF equals the layout of run eco1-resets line for line, and
its sign-off figures equal that run's. Its record check passed against the
figures that run wrote to ``runs/signoff.csv``. Against release 1.5 it adds
10 cells and routes 35 more nets. The worst hold falls from +0.084 to
+0.056 ns, on a scan path in shift mode at the fast corner from the IFFT
domain's third reset stage to the next flop of its chain, on another leaf.
The latest ``clk_core`` sink arrives 15 ps later, as its clock net runs
beside the encoder's abort nets that the ECO routes again, and the supply
grid's worst current density is 0.126 of its limit against 0.127.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, release 1.5
     - ECO 1, release 1.6
   * - cells added (logic, fill)
     - 115, 66
     - 125, 75
   * - start cells moved, resized
     - 0, 0
     - 0, 0
   * - nets routed again
     - 181
     - 216
   * - setup, worst over modes and corners
     - +0.099 ns
     - +0.099 ns
   * - hold, worst over modes and corners
     - +0.084 ns
     - +0.056 ns
   * - ``clk_core`` insertion and skew, slow
     - 2.459 ns, 0.526 ns
     - 2.474 ns, 0.532 ns
   * - power on the workload, typical
     - 9.75 mW
     - 9.77 mW
   * - power by corner (slow, typical, fast)
     - 8.14, 9.75, 11.85 mW
     - 8.16, 9.77, 11.88 mW
   * - scan chains
     - chain 4 718 to 735
     - chain 4 718 to 735, chains 5, 14 and 15 one longer

A0, A1 and B0
-------------

The final DEF of A0, A1 and B0 equals release 1.5's, line for line, and
the project's GDS XOR against release 1.5's GDS passes on each, as it does
for ECO 1 against the layout of run eco1-resets. Their sign-off figures
equal release 1.5's, so the figures of run release-1.3, section Targets and
results, stand for them.

.. code-block:: text

   a0 DEF equal     GDS XOR PASS: the base layers are equal
   a1 DEF equal     GDS XOR PASS: the base layers are equal
   b0 DEF equal     GDS XOR PASS: the base layers are equal
   eco1 DEF equal   GDS XOR PASS: the base layers are equal   (against run eco1-resets)

Hand-off
--------

``make -j3 handoff`` on the same build writes GDS, netlist, LEF, SDC, SPEF,
the timing views of both modes and the power table of every revision, then
checks the antenna figures of the four LEF views, the small top's antenna
run and all 24 timing views.

.. code-block:: text

   a0: abstract antenna check: PASS on 203 signal pins     (and a1, b0, eco1)
   antenna nets violated: 1 (with the gate area), 0 (without)     (antenna_top)
   worst difference 3.5 ps, tolerance 5.0 ps                       (24 timing views)
   eco1: slow 8.155, typical 9.769, fast 11.875 mW; grid at the fast corner 0.144 of its limit

ECO 1's power rises by 0.02 mW at each corner against release 1.5 (8.14,
9.75 and 11.85 mW), and its grid current density at the fast corner is
0.144 of the limit against 0.145. The views of A0, A1 and B0 come from
layouts equal to release 1.5's.

CI
--

CI took 3,810 s on a clean clone of commit d3c9507, which has the code of
this release but for the forced runs of every held entry and ECO 1's
directed netlist runs, which CI then still played. It ran alone on the
machine for its first 47 minutes and beside the start of this release for
the rest. The three lanes ended after about 56 minutes, B0 and ECO 1 last,
and the view checks took the other 11. That is twice the aim of 30 minutes,
so ECO 1's directed reset runs on the final netlist, the slowest part of
its lane (970 s for ``eco1_zone_abandon`` in an earlier run of the same
layout) and one that ``make signoff`` also plays, were moved out of CI in
commit 5bc1568. CI was not measured again.

Not run
-------

The forced runs on a netlist, which reach into the RTL's hierarchy; forced
values in the lanes but lane 0, the crossbar queues and the second message
buffer; ``zone_fields`` forced under ``rst_ifft_n``; descriptor traffic in
the reset runs; any simulation of the window of an erratum itself, which
zero-delay simulation cannot show; and CI after commit 5bc1568.

Release 1.5
===========

Release 1.5 holds revisions A0, A1 and B0 and B0's ECO 1 of commit
7b4eefb, with the hand-off views that chip integration reads: antenna
figures on the LEF views, shift-mode timing views, the power of each corner,
and ECO 1's two reset runs. From a clean clone of that commit with an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt all four, ran
every own check on each, the sign-off command with ``--release`` on all four
configurations and both current density checks with their bad-input runs.
It exited 0 after 6,042 s on four threads. ``make -j3 handoff`` then wrote
and checked every view of all four and exited 0 after 2,667 s, while CI ran beside it for most of that time.

.. code-block:: text

   SIGNOFF PASS dlmap: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dlmap_b0_eco1: 31 passed; not applicable: rebuilt, levels, faults
   31 of 32 runs passed, 1 listed misses                    (make eco1_benches)
   1 of 2 runs passed, 1 listed misses                      (make eco1_benches_final)
   current density grid: PASS, current density nets: PASS   (each of a0, a1, b0, eco1)

``signoff/pending`` holds one row, the project's own, for ECO 1's run
``eco1_limit_reset``. Sign-off reads no row of its own checks, and the run
is not among sign-off's runs, so every configuration passes with nothing
open. The run is a listed miss, played by ``make eco1_benches`` on the RTL
and ``make eco1_benches_final`` on the final netlist, which fail if it
passes.

The final DEF of all four equals release 1.4's, line for line, and the
project's GDS XOR against release 1.4's GDS passes on every layer of each.
Every sign-off figure of the four reports equals release 1.4's, but for the
RTL simulation time, and so do both current density reports, but for their
run time. The figures of release 1.4 and of run release-1.3, section Targets
and results, therefore stand: setup +0.408, +0.408, +0.099 and +0.099 ns,
hold +0.054, +0.054, +0.099 and +0.084 ns, power 18.4, 18.4, 9.74 and 9.75
mW for A0, A1, B0 and ECO 1, grid current density 0.127 and nets 0.143
(A0, A1) and 0.118 (B0, ECO 1) of the limit.

.. code-block:: text

   a0 DEF equal     GDS XOR PASS: the base layers are equal
   a1 DEF equal     GDS XOR PASS: the base layers are equal
   b0 DEF equal     GDS XOR PASS: the base layers are equal
   eco1 DEF equal   GDS XOR PASS: the base layers are equal

New views
---------

Each revision's folder under ``build/handoff`` holds 15 files: GDS,
netlist, LEF view, the SDC of both modes, the SPEF of each corner, the
functional and shift-mode timing view of each corner, and the power table.
Every LEF view, timing view and SDC equals the one of run handoff-views,
byte for byte, and each SPEF differs from it in its date line alone.

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of the four LEF views carries the antenna figures of its
net inside the block, worked from the final database (Riverside-DLMAP
integration, section Antenna figures). The project's check works each
figure again from the DEF and the LEFs, and the small top shows the chip's
antenna check using them. The figures worked by hand for pins of each kind,
and the bad inputs of both checks, are in run handoff-views, whose views
equal these.

.. code-block:: text

   a0: abstract antenna check: PASS on 203 signal pins       (a1, b0, eco1 the same)
   build/handoff/work/antenna_top/with_gate.log:antenna nets violated: 1
   build/handoff/work/antenna_top/without_gate.log:antenna nets violated: 0

Shift-mode timing views
~~~~~~~~~~~~~~~~~~~~~~~

Each revision has ``dlmap_shift_<corner>.lib`` at the slow, typical and
fast corners beside the functional views. All 24 views were held against
flat timing of their layout at the same corner and mode, on a descriptor,
tone and register input and output in functional mode and on ``scan_in``
and ``scan_out`` 0, 14 and 15 in shift mode.

.. code-block:: text

   timing view dlmap_shift_slow_1p08V_125C.lib: PASS      (each of the 24 views)
   worst difference 3.5 ps, tolerance 5.0 ps               (B0 and ECO 1, shift, slow)

Every report equals run handoff-views', so its table of differences stands:
at most 3.5 ps against the layout tool's timer that wrote the views, and up
to 7.5 ps in shift mode and 32.6 ps on the hold of ``tone_ready`` in
functional mode against sign-off's timer.

Power by corner
~~~~~~~~~~~~~~~

``make handoff`` ran sign-off's power and IR checks at each corner of each
revision and wrote ``build/handoff/<revision>/dlmap_power.csv``. Each table equals run power-corners' in every figure. The fast
corner draws the most on every revision, and the grid check on that
corner's IR currents passed on each.
The integration notes, section Power by corner, give the tables.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slow (mW)
     - Typical (mW)
     - Fast (mW)
     - Rail current, fast (mA)
     - Grid current density, fast
   * - A0
     - 15.02
     - 18.41
     - 22.50
     - 17.05
     - 0.142
   * - A1
     - 15.03
     - 18.42
     - 22.51
     - 17.05
     - 0.142
   * - B0
     - 8.13
     - 9.74
     - 11.84
     - 8.97
     - 0.145
   * - ECO 1
     - 8.14
     - 9.75
     - 11.85
     - 8.98
     - 0.145

ECO 1's reset runs
~~~~~~~~~~~~~~~~~~

``eco1_zone_abandon`` passed on ECO 1's RTL and on its final netlist (476 s
from a random two-state start). ``eco1_limit_reset`` failed on both in the
same way as in run handoff-views and stays a listed miss:

.. code-block:: text

   listed miss: dlmap_directed_tb +test=eco1_limit_reset: ERROR 34370.000 ns bench: phase 0: 2 trials against the
   specification, the write lands once the pin falls after core edge 1 from the registration, where the core takes it at edge 3

CI
--

CI passed on a clean clone of commit 7bf23be, whose code is that of
7b4eefb, in 3,041 s with an empty HOME. It ran beside the release's ``make
handoff``, so the time is longer than CI alone would take. Beyond release
1.4's lanes it now plays ECO 1's reset runs on the final netlist (about 8
minutes in ECO 1's lane) and, once all four layouts are built, the antenna
check of the four LEF views, the small top and the check of all 24 timing
views.

Power at every corner
=====================

Sign-off judges power and static drop at the typical corner. For the chip's
supply budget the same two checks ran at each of the three corners on the
final layouts of release 1.4, whose DEF equals release 1.3's, with the
corner set by the configurations' ``power_corner`` entry (``make
power_corners`` at commit 84d2eae).
Each run took 5 to 7 minutes on two threads, and the twelve ran three at a
time in 25 minutes 43 s.

.. code-block:: text

   signoff run signoff/dlmap.toml --only power,ir -D power_corner=fast_1p32V_m40C -j 2 --out build/power_corners/a0/fast_1p32V_m40C
   PASS  power        5 of 5 items passed, 182 s
   PASS  ir           2 of 2 items passed, 394 s
   figures: power_mw=22.502

Every run passed both checks. The typical corner's figures equal those of
the whole sign-off runs of release 1.4 (18.410, 18.415, 9.736 and 9.750 mW),
so the corner entry changes nothing else.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slow (mW)
     - Typical (mW)
     - Fast (mW)
     - Leakage slow, typical, fast (mW)
     - SRAMs, fast (mW)
   * - A0
     - 15.02
     - 18.41
     - 22.50
     - 0.073, 0.016, 0.036
     - 1.31
   * - A1
     - 15.03
     - 18.42
     - 22.51
     - 0.073, 0.016, 0.037
     - 1.31
   * - B0
     - 8.13
     - 9.74
     - 11.84
     - 0.075, 0.016, 0.037
     - 1.31
   * - ECO 1
     - 8.14
     - 9.75
     - 11.85
     - 0.075, 0.016, 0.037
     - 1.31

The fast corner draws the most on every revision, 22% over the typical
corner on A0 and A1 and 21.6% on B0 and ECO 1, about what the 10% higher
supply gives to a switched charge (1.1 squared). Leakage is highest at the slow corner's
125 C, yet stays under 0.5% of the total. The SRAM figures come from the
macros' Liberty power tables, whose leakage is 2.2 uW for the 13 at the
typical corner.

Supply grid at the fast corner
------------------------------

The grid check ran on the fast corner's IR currents, with the SRAM LEFs for
their supply pins.

.. code-block:: text

   layer             limit  segments   worst     current   capacity  net  place  element
   Metal1         1 mA/um     650306  0.1417   0.0368 mA   0.260 mA  VSS  (467.64, 827.97)  width 0.260 um
   Metal4         2 mA/um       7216  0.0249   0.1400 mA   5.620 mA  VDD  (405.52, 104.28)  width 2.810 um
   TopVia1      1.4 mA/cut     10023  0.0211   0.1180 mA   5.600 mA  VDD  (183.08, 1488.18)  4 cuts (via5_6_2200_2200_2_2_840_840)
   current density grid: PASS                                          (A0)
   Metal1         1 mA/um     624897  0.1453   0.0378 mA   0.260 mA  VSS  (2142.79, 601.08)  width 0.260 um
   current density grid: PASS                                          (B0)

.. list-table::
   :header-rows: 1

   * - Revision
     - Typical, worst
     - Rail current, fast over typical
     - Scaled to fast
     - Fast, worst
   * - A0, A1
     - 0.1268
     - 1.111
     - 0.141
     - 0.1417, 0.1418
   * - B0, ECO 1
     - 0.1270
     - 1.105
     - 0.140
     - 0.1453

The fast corner's own analysis reads up to 0.005 over the scaled figure,
so the currents of single cells do not all grow as the total does (the clock
tree's share stays at 35% on A0 and falls from 53% to 52% on B0). The scaled
figure is therefore a basis only, and the fast corner's own run is the
measurement.

The first run of the table left the SRAM LEFs out of the grid check, and
the check failed as it must: "VDD segment on Metal4 (15.745, 1308.18) to
(15.745, 1317.392) lies on no wire of the database", an SRAM supply pin. The
table script fails on a run at another corner than its label ("the power run
is not at corner fast_1p32V_m40C: 18.41 mW on the run test=workload, mode
func, corner typ_1p20V_25C"), on a failed check, on a run without SRAMs and
on a missing folder (``tests/checks/test_power_table.py``).

Not analysed: the activity at each corner is the typical run's, since the
workload is simulated without delays, so a slower or faster corner's
glitches are not counted at any corner.

ECO 1, sign-off
===============

``signoff run signoff/dlmap_b0_eco1.toml --record`` on ECO 1's layout of
commit 16ac3dc (the ECO of run eco1-layout) ended in SIGNOFF PASS in 832 s,
with 30 checks passed and the figures written to ``runs/signoff.csv``. An
earlier whole run on the same layout had passed every check but record,
which then had no row to compare with.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
           placement: 0 changes, pins: 0, pin_order: 0, outline: 0, clock_tree: 0
           note: clock_tree: frozen.except allows 21 changes
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        total 9.75 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  ir           drop/VSS 0.0805 % (at most 3), 0.966 mV
   PASS  slack        39 of 39 items passed
   PASS  goals        cells_added 115 (at most 250), cells_moved 0, cells_removed 0, cells_resized 0,
                      nets_rerouted 181 (at most 190), power_mw 9.7504 (at most 15)
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dlmap_b0_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (release 1.2)
     - ECO 1
   * - setup, worst over modes and corners
     - +0.099 ns
     - +0.099 ns, the same crossbar queue gate enable
   * - hold, worst over modes and corners
     - +0.099 ns (func and shift, fast, ``reg_addr[7]``)
     - +0.084 ns (shift, fast, ``zone_fields[1]`` to the overflow flag's
       scan input); func +0.099 ns
   * - power on the workload, typical corner
     - 9.736 mW
     - 9.750 mW
   * - static IR drop, worst rail
     - 0.08%
     - 0.08%
   * - cell area
     - 1,140,679 um2
     - 1,142,729 um2
   * - wire length
     - 4,636,120 um
     - 4,648,682 um
   * - cells added, moved, removed, resized
     - none
     - 115, 0, 0, 0
   * - nets routed again
     - none
     - 181 (115 new, 66 rewired)
   * - zone cycles, lanes, handoff, zone total
     - 420, 8, 8, 448
     - 420, 8, 8, 448

The frozen comparison keeps placement, pins, pin order, outline and the
clock tree against B0's routed DEF of release 1.2, and excepts the 21 cells
that the tree gains. Removed fill and the drivers of the tapped nets are not
reported by the check and so are not excepted (design review row E5). The
new hold minimum is on a scan path of B0 whose capture flop hangs below
``u_gate_status``, whose clock net ``clknet_leaf_66_clk_core`` now also feeds
the flag's gate, so its clock arrives a little later.

The gating report on ECO 1's final netlist and the power table is given in
run release-1.3.

Against B0 in release 1.3
-------------------------

The release run of commit cfb97c0 built B0 and ECO 1 again from a clean
clone (run release-1.3). Its figures for both are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - ECO 1
   * - registers
     - ``ID`` 0xD1600800, 0x16 unmapped, ``STATUS`` bit 6 reads 0
     - ``ID`` 0xD1600801, ``ZONE_LIMIT`` at 0x16, ``STATUS.zone_late``
   * - flops, clock gates
     - 10,425, 450
     - 10,442, 452
   * - cells added to B0's routed database
     - none
     - 115 (2,050 um2), in the fill beside ``u_regs``
   * - start cells moved, removed, resized
     - none
     - 0, 0 (604 fill cells removed, 66 put back on left sites), 0
   * - nets routed again
     - none
     - 181: 115 new, 66 of B0 rewired, none other
   * - setup, hold
     - +0.099 ns, +0.099 ns
     - +0.099 ns, +0.084 ns
   * - core clock insertion and skew, slow and fast
     - 2.459 and 0.527 ns, 1.004 and 0.239 ns
     - 2.459 and 0.526 ns, 1.004 and 0.239 ns
   * - power on the workload
     - 9.74 mW
     - 9.75 mW
   * - scan chains
     - 16, the longest 719
     - 16, chain 4 from 718 to 735
   * - testbench runs, lockstep
     - 23 runs
     - 30 runs, 23 in lockstep with B0

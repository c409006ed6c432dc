ECO 1, function checks before layout
====================================

The ECO 1 RTL (B0's sources with the patch ``eco/eco1_rtl.patch``) was run
through every testbench run at commit 28bda48 and the lockstep comparison
with B0 at commit a24c9d9, before the final ECO layout. Sign-off's coverage and mutants on
the same RTL came with the first whole sign-off run of ECO 1, after that
layout was built, and again in run eco1-signoff; the RTL did not change
between them. The model and testbench changes are the patches
``eco/eco1_model.patch`` and ``eco/eco1_bench.patch``, written from the
specification and not from the RTL patch.

Before the patches, four runs of the locked testbench failed on the ECO 1
RTL: ``regaccess`` on its reads of ``ID`` and of 0x16, which the A1 cases
take as unmapped, and ``reset_core``, ``reset_reg`` and ``reset_all`` on the
``ID`` check that follows each reset. The model patch gives ``ID`` its new
low byte and maps 0x16, and the case generator ``gen_cases_eco1.py`` writes
every earlier run again. The testbench patch takes the cases from ECO 1's
tree and expects 0x01 in ``ID`` bits 7:0 (design review row E4).

New runs
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``eco1_limits`` (case-driven)
     - ``ID`` reads 0xD1600801 and ``ZONE_LIMIT`` resets to 0. The
       workload's 448-cycle zone runs with the limit at 0, 447, 448 and
       0xFFFF, with ``STATUS`` and ``ZONE_TOTAL_CYCLES`` read after each;
       bit 6 sets only at 447. Writes of 0 and of 0xFFFFFFBF leave the flag,
       0x40 clears it. 0xFFFFFFFF reads back 0xFFFF. The flag stays set
       through a zone within the limit and through a limit of 0.
   * - ``eco1_resets`` (case-driven)
     - With the limit at 447 and the flag set, ``rst_reg_n`` alone and
       ``rst_ifft_n`` alone leave the limit, the flag and the total, and
       ``rst_core_n`` clears all three.
   * - ``eco1_registers`` (directed)
     - ``ID``, the read-back of 0x16 with bits 31:16 at 0, 0x17 reading 0,
       and a write of 1 to a clear bit 6.
   * - ``eco1_zone_limit`` (directed)
     - A zone's total is measured first (456 cycles for the empty frame),
       then limits of 455, 456, 457, 1, 0xFFFF and 0, with the clear after
       each.
   * - ``eco1_flag_sweep`` (directed)
     - A write of 0x40 to ``STATUS`` or a read of it at every core cycle
       around the setting cycle, at five register clock phases. 100 trials,
       5 reads and 4 writes in the setting cycle itself.
   * - ``eco1_limit_sweep`` (directed)
     - A write to ``ZONE_LIMIT`` swept across the zone-end cycle for the
       pairs 455 to 457, 457 to 455 and 455 to 0 (design review row E3).
       50 trials a pair, 4, 5 and 4 in the zone-end cycle.
   * - ``eco1_resets`` (directed)
     - Each reset alone while tones stream and a frame waits, with the
       limit at 0xFFFF and the flag set, and a read of ``ZONE_LIMIT`` or
       ``STATUS`` in the first register cycle after the release.

The zone-end cycle cannot be seen at the ports. The directed runs find it
from reads of ``ZONE_TOTAL_CYCLES``, since a read in the load cycle returns
the old value, and never from the flag itself.

Results
-------

.. code-block:: text

   make eco1_benches     30 of 30 runs passed (12 of the locked testbench, 12 directed, 6 case-driven extra)
   make eco1_lockstep    23 of 23 runs passed, 6081518 checks, 0 mismatches, 4228 excused
   signoff --only design,bench,coverage,mutants (in run eco1-signoff)
     PASS  bench        17 of 17 items passed
     PASS  coverage     lines 99.378 % (1758 of 1769), branches 98.198 % (763 of 777)
     PASS  mutants      all: 93.333 %, 28 of 30 caught; control: 95 %, 19 of 20 caught

The lockstep comparison plays every run of both testbenches but ECO 1's
own new ones with the B0 RTL beside the ECO 1 RTL and compares all eight
output ports after each edge of each clock. The only differences it
excuses are the read data of ``ID`` and 0x16, from each such read's
acknowledge to the next one (``--excuse-read 00 --excuse-read 16``). Run
without the excuse, ``regaccess`` fails on its first read of ``ID``. The
four-state runs from reset (``make eco1_xcheck``: ``reset_all``,
``workload``, ``eco1_limits``) pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - B0 (release 1.2)
     - ECO 1
   * - zone cycles, lanes, handoff cycles, zone total
     - 420, 8, 8, 448
     - 420, 8, 8, 448
   * - lines, branches
     - 99.4%, 98.2%
     - 99.4%, 98.2%
   * - mutants, all and control logic
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - testbench runs passed
     - 23 of 23
     - 30 of 30

No line or branch of ``regs`` is left uncovered. The survivors are B0's (7
and 8 over all modules, 94 in control logic), and the draw's one mutant in
``regs`` is caught, so the change brings no new survivor.

Faults planted in the RTL
-------------------------

Each fault was made alone in a scratch copy of ``regs.sv`` and run against
the new runs. Every one fails at least one run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
   * - the clear wins over the set
     - ``eco1_flag_sweep``
   * - comparison with the loaded ``ZONE_TOTAL_CYCLES`` a cycle later
     - ``eco1_flag_sweep``, ``eco1_limit_sweep``
   * - ``>=`` in place of ``>``
     - ``eco1_limits``, ``eco1_zone_limit``
   * - a limit of 0 counts as a limit
     - ``eco1_limits``, ``eco1_resets``, ``eco1_zone_limit``,
       ``eco1_flag_sweep``, ``eco1_limit_sweep``
   * - the core reset leaves ``ZONE_LIMIT``
     - ``eco1_resets`` (directed)
   * - ``rst_ifft_n`` clears the flag, ``rst_reg_n`` clears the limit
     - ``eco1_resets`` (directed)
   * - the limit's gate misses the write, or opens a cycle late
     - all five directed runs, or ``eco1_limit_sweep``
   * - the flag not sticky, the clear on bit 7
     - ``eco1_limits``
   * - ``ID`` bits 7:0 at 0, as in B0
     - ``regaccess``, ``eco1_limits``, ``eco1_resets`` and every directed
       ``eco1`` run

Not covered: a zone abandoned by ``rst_ifft_n`` cannot set the flag, since
``ZONE_TOTAL_CYCLES`` is not loaded then, and no run checks it. A write to
``ZONE_LIMIT`` that ``rst_reg_n`` cuts after the core has taken it is not
run either. The model's ``test_generated_cases_are_current`` compares the
A0 generator's output with the tree's cases and fails in the A1, B0 and
ECO 1 trees alike, whose cases come from their own generators; the A0 tree,
where it belongs, passes it.

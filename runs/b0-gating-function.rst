B0 gating, function checks before layout
========================================

The B0 RTL (A1 sources with the gating patch ``b0/rtl.patch``) was run
through sign-off's function checks before any layout, with ``make
b0_functional`` (``signoff run signoff/dlmap_b0.toml --only
design,bench,coverage,mutants``), and through every testbench run and the
lockstep comparison with A1 (``make b0_benches b0_lockstep``).

The first run of the patch failed the mutants check with 25 of 30 caught
against a bar of 85%. Two of its five survivors, a bit of the coded store's
``partial_next`` and a bit of the circulation function in ``coding_pkg``,
had been proved equivalent and replaced in A1's run, but here the check's
prover stopped at once: "Cannot find the model for subcircuit $mem_v2". The
patch clocks four unpacked arrays from gated clocks (the read side's
``tag`` and ``skid``, with a clock for each element, the store's
``partial`` and the message assembler's ``tag_bytes``), and the check's RTL
reader keeps such arrays as memories. After the four arrays were declared
packed, which changes no logic, the prover ran and the second run passed.

.. code-block:: text

   first run   FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
               note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
   second run  PASS  design       14 of 14 items passed
               PASS  bench        17 of 17 items passed, 37 s
               PASS  coverage     3 of 3 items passed
               PASS  mutants      all: 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
                                  control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)
   figures: bench_zone_cycles=420 bench_zone_total_cycles=448 bench_lanes=8 bench_handoff_cycles=8
   lockstep: 23 of 23 runs passed, 6081518 checks, 0 mismatches

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (release 1.1)
     - B0 with gating
   * - zone cycles, lanes, handoff cycles, zone total
     - 420, 8, 8, 448
     - 420, 8, 8, 448
   * - lines, branches
     - 99.2%, 98.7%
     - 99.4%, 98.7%
   * - mutants, all
     - 26 of 30
     - 27 of 30
   * - mutants, control logic
     - 19 of 20
     - 20 of 20
   * - testbench runs passed
     - 23 of 23
     - 23 of 23

The three survivors are A1's mutants 8 and 10 (here 8 and 9), and mutant 33,
``state_next == READ`` stuck at 1 in the enable of the message assembler's
``read_word`` gate. Its only effect is that ``read_word`` clears to zero in
the idle cycles in which it would hold, and ``read_word`` is read only in
``READ``, so no port shows it (section Revision B0 of the verification
document). The check passes with it, so it has no pending row. The figures
bind at a release too, since the notes give 90.0% for all mutants by the
design's own testbench alone.

Final patch
-----------

The second version of the patch (exact enables everywhere, the remaining
small groups gated, the coded reader's address registers on their own gate)
was run through the same checks before its layout, and again in the whole
sign-off run b0-gating-signoff, with the same results:

.. code-block:: text

   PASS  mutants      all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
                      control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
   lines 99.374 %, branches 98.187 %
   lockstep: 23 of 23 runs passed, 6081518 checks, 0 mismatches
   register comparison: 1095 registers, 10522 bits, in 23 runs, 1523313757 samples; 0 registers differ

The survivors are A1's mutants 8 and 10 (here 7 and 8) and mutant 94 in
control logic, a lost reset of the read order's ``column``, which every
``start`` clears before it is read (verification document, section
Revision B0). Mutant 33 of the first version is not drawn.

ECO 1, descriptor link and cluster renumbering
==============================================

Two faults of the function were found in every revision after release 1.6,
each shown by an input worked through the ports. Descriptor words that
move with no frame open were taken into the next strobe's frame whenever
the assembler was still finishing the previous one, because ``msg_asm``
judged a word against the queued frames when it took the word out of the
descriptor FIFO. And every lane subtracted ``13*DL_PermBase mod 60`` from
the renumbered cluster, an offset that IEEE Std 802.16e-2005 section
8.4.6.1.2.1 applies only outside the first DL zone, so with ``DL_PermBase``
not 0 no data tone, the FCH's included, sat where the standard puts it.
ECO 1 mends both (Riverside-DLMAP specification, sections ECO 1 of B0 and
Descriptor link and lanes). A0, A1 and B0 stay as released, with both faults
among their errata (Riverside-DLMAP integration notes, section Errata of the
released revisions).

RTL and model
-------------

``eco/eco1_rtl.patch`` (commit 9bc9069) counts the frames that await
descriptors on the link in ``u_desc_in.open_frames`` and stores a word that
moved with none open as a kind-00 word without ``desc_last``. The lanes
take the physical cluster straight from the inverse renumbering. Synthesis
of the changed RTL gives 45,877 cells and 10,296 registers: B0's 10,320 with
the zone limit's 17 and the 3 reset stages, less the 48 ``zone_rotation``
registers, plus the 4 count registers. ECO 1's model drops the offset as
well, and its generator writes every case again.

The testbench gains four directed runs and the model one case-driven run
(Riverside-DLMAP verification, section ECO 1). Each fails on ECO 1's RTL of
the commit before 9bc9069 and passes on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``eco1_ignored_strobe``
     - 50 tones differ, ``desc_unknown`` set
     - pass
   * - ``eco1_stray_words``
     - 189 tones differ, ``desc_unknown`` set
     - pass
   * - ``eco1_early_word``
     - 437 tones differ
     - pass
   * - ``eco1_permbase``
     - 1,350, 975 and 1,035 tones off the standard at ``DL_PermBase`` 30, 1
       and 17
     - pass
   * - the 19 case-driven runs, ``eco1_renumbering`` among them
     - each fails on its tone stream (``workload``: zone 1 tone 93 got
       c33d, expected 1717), since each has a zone with ``DL_PermBase`` not
       0
     - pass

``eco1_permbase`` works out each data tone's subcarrier in the testbench from
the PUSC permutation with the first DL zone's renumbering, and the model's
new test holds its cluster function against the standard's sequence written
out in the test. With the offset put back into the testbench's reading, the
run passes on the old RTL and fails on the mended one, so the mend removes
exactly that offset. The workload's zone figures stay 420, 8, 8 and 448:
its last zone, with ``DL_PermBase`` 29, takes 448 cycles in B0 and in ECO
1, while other zones move by up to 29 cycles (the contention run's from 476
to 456). The descriptor runs find the fault only where a word waits in the
FIFO: for the 11-IE frame a stray word failed on the old RTL with the next
strobe up to about 64 core cycles after the frame's last word and passed
from 70, so points past that pass either way.

The crossbar figures of the specification were measured on ECO 1's RTL of
commit c6e5e94, in a copy of its tree with ``QUEUE_DEPTH`` at ``2*LANES``
beside the tree as built: the workload's last zone reads
``ZONE_TOTAL_CYCLES`` 448 at ``3*LANES`` and 952 at ``2*LANES``, and a zone
with ``DL_PermBase`` 0 456 and 1,006. A crossbar unit run with all lanes on
one bank counts 8, 16 and then 23 before the first stalled cycle, with 22
entries in the queue at most, and at a depth of 16 with the threshold of a
one-group reserve its depth assertion fails.

Layout ECO
----------

A third part of the ECO script, ``eco/eco1_descriptors.tcl`` and
``eco/eco1_clusters.tcl``, runs on B0's routed database after the reset
stages, so the zone limit and the reset stages keep their sites and taps.

.. code-block:: text

   descriptors: open frame count on clknet_leaf_61_clk_core, reset from u_desc_in.eco1_reset, after u_desc_in.skid_valid$_DFF_PP0_ in its chain; 12 fifo entry pins take the masked kind and desc_last
   descriptors: 26 cells placed, 4 of them flops
   clusters: 101 pins of the lanes' renumbering read 0 from 16 tie cells
   scan: chain 0 grows from 718 to 722 flops
   cells added: 167 of the patch and its buffers, 113 fill cells on sites left over
   nets of B0 routed again: 150, new nets: 167
   router violations: 0, wiring faults: 0, antenna violations: 0, routed: 1
   clk_core sinks, slow corner: B0 0.770 to 2.328 ns, ECO 1 0.773 to 2.335 ns, new sinks 0.800 to 2.271 ns

Four versions of the script failed before this one.

.. list-table::
   :header-rows: 1

   * - Version
     - Failure
     - Cause and fix
   * - 1
     - the scan enable net of ``skid_valid`` had 8 loads
     - the count's flops take the nearest net of the ``scan_en`` tree that
       drives scan enables alone and has room for four
   * - 2
     - the new sinks arrived at 0.654 ns against B0's earliest register at
       0.770 ns
     - the nearest ungated leaf drove only clock gates, which sit early in
       the tree; the flops now take the nearest leaf that already clocks
       flops, and arrive at 0.810 ns
   * - 3
     - fanout 9 on ``rst_core_buffer_1_5`` in the layout sign-off
     - the reset source was the nearest tree net, which had 8 loads, and
       the buffer went on it; a reset source must now have room for one
       more load
   * - 4
     - no pin access for the reset buffer
     - the buffer's target, the mean of its pins, lay 300 um from the
       mapped windows of Metal2, so its pins were not checked; the buffer
       now sits by its flops and a target outside the windows gets its own
       map

The zone limit routes 181 nets again and the reset stages 35. The descriptor
link adds 26 nets and rewires 13 of B0's (the strobe, ``ctl_enable``, the
frame queue's count, the skid register's bits 62 to 64 and ``skid_valid``,
the scan enable, the clock leaf and the reset), and the lanes add 16 tie
nets and rewire the 48 ``zone_rotation`` nets: 319 in all, over the cap of
230, which is raised to 330 with that reason. The frozen comparison gains
the four count flops as exceptions, 28 changes in all.

Checks
------

The whole sign-off of ECO 1 ran on the layout of commit b499cb0 with the
figures recorded (``signoff run signoff/dlmap_b0_eco1.toml --record``), and
every own check of ECO 1 beside it (``make eco1_checks eco1_benches_final
eco1_report reset_crossings_eco1 reset_runs_eco1 reset_runs_eco1_final``).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  frozen       6 of 6 items passed, 426 s
           note: clock_tree: frozen.except allows 28 changes
   PASS  coverage     3 of 3 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 2117 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS dlmap_b0_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   37 of 37 runs passed, 0 listed misses
   6 of 6 runs passed, 604459 checks, 0 mismatches, 0 excused, 168359 excused after rst_core_n, 22 s
   eco1: 47950 crossings, rst_core_n 47835, rst_ifft_n 112, rst_reg_n 3; synchronizer 9, held 47941, hazard 0
   cells added: 167 logic, 113 fill
   nets: 167 new, 152 of B0 rewired, 0 of B0 routed again with their pins unchanged, 0 gone

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, release 1.6
     - ECO 1, mends
   * - cells added (logic, fill)
     - 125, 75
     - 167, 113
   * - start cells moved, resized
     - 0, 0
     - 0, 0
   * - nets routed again (goal)
     - 216 (at most 230)
     - 319 (at most 330)
   * - setup, worst over modes and corners
     - +0.099 ns
     - +0.099 ns
   * - hold, worst over modes and corners
     - +0.056 ns
     - +0.057 ns, the same path (shift, fast,
       ``u_rst_ifft_zone.stage_clear`` to ``u_read_side.subcarrier[8]``)
   * - ``clk_core`` insertion and skew, slow
     - 2.474 ns, 0.532 ns
     - 2.468 ns, 0.528 ns
   * - ``clk_core`` insertion and skew, fast
     - 1.007 ns, 0.239 ns
     - 1.007 ns, 0.239 ns
   * - core reset tree, slow: insertion, recovery
     - 1.792 ns, +4.891 ns
     - 1.812 ns, +4.867 ns
   * - power on the workload, typical
     - 9.77 mW
     - 9.80 mW
   * - flops ungated
     - 144
     - 148, 0.79 mW
   * - static IR drop, worst rail
     - 0.081%
     - 0.081%
   * - reset-domain crossings (synchronizer, held, hazard)
     - 48,046 (9, 48,037, 0)
     - 47,950 (9, 47,941, 0)
   * - testbench runs
     - 32 of 32
     - 37 of 37
   * - lockstep with B0
     - 23 runs, 6,081,518 compares
     - 6 of 37 runs, 604,459 compares, no mismatch
   * - reset runs on the RTL
     - 18 of 18
     - 18 of 18
   * - directed runs on the final netlist
     - ``eco1_zone_abandon`` 970 s
     - ``eco1_zone_abandon`` 1,119 s, ``eco1_limit_reset`` 29.7 s
   * - lines and branches, mutants
     - 99.2%, 97.8%; 93.3%, 95.0%
     - 99.2%, 97.8%; 93.3%, 95.0%
   * - equivalence of the final netlist with the changed RTL
     - equivalent
     - equivalent in both steps

The reset sweeps on the final netlist (``make reset_runs_eco1_final``) first
failed: ``ifft_reset_zone_end`` ran into its limit of 1,500 s beside CI's
lanes, with the machine's load near twice its cores, where it had taken
649 s alone in release 1.6. With the limit at an hour the three sweeps
passed: ``reset_reg_commit`` in 44.8 s, ``core_reset_access`` in 40.2 s and
``ifft_reset_zone_end`` in 990.3 s.

The power of each corner (``make build/handoff/eco1/dlmap_power.csv``) is
8.18, 9.80 and 11.92 mW at the slow, typical and fast corners, with the worst
static drop 0.082% (VSS, fast), against 8.16, 9.77 and 11.88 mW in release
1.6. The supply grid at the fast corner, the corner of highest current,
reaches 0.144 of its average limit on Metal1. In CI's run of commit de0416b,
which builds the same layout, the typical corner's grid reaches 0.126 and the
worst net 0.118 of its limit (``clknet_3_1__f_clk_core``), and both current
density probes fail on their raised inputs as they must.

CI on a clean clone of commit 636eb87 passed in 4,675 s. It ran beside the
three corner runs of ECO 1's power and the reset sweeps on its final netlist,
with the machine's load at up to twice its cores, so the time is not CI's
alone. It built A0, A1, B0 and ECO 1 again and passed every check of its
lanes, ECO 1's current density, the antenna figures of all four LEF views on
203 signal pins each and the 24 timing views (worst difference 3.5 ps).

A CI run of commit 46efdfb then failed in ECO 1's lane: ``eco1_limit_sweep``
ran into the player's limit of 120 s beside the other lanes, where
``eco1_flag_sweep`` took 114 s, after 91.9 s in the run above. With ten
minutes a run (commit c689eec), CI on a clean clone of c689eec passed in
3,783 s alone on the machine, with ``eco1_limit_sweep`` at 114.1 s and 37 of
37 runs passing.

Not run on this layout: the kit's whole DRC deck with its extra rules (the
sign-off's DRC ran without them, as for every release above 10,000 cells),
and ``make handoff``. B0 was laid out again from the committed files for this
run and its final DEF was not compared with release 1.6's, whose copy was not
kept on this machine, and A0 and A1 were not rebuilt.


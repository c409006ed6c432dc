Design review
=============

The plan was reviewed against the statement of work by working concrete
cases through it. Each fault below was shown with a failing case, and the
plan was changed before the RTL was written. The last column names the test
or run that covers the fault. Runs are those of the top-level testbench
(Riverside-DLMAP verification, section Testbench).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 60 slots of 56 tones dealt to 8 lanes by slot left lanes 0 to 3 with
       eight slots, 448 tones, so a zone took 3,584 lane cycles instead of
       3,360.
     - serious
     - Tones, not slots, are dealt: lane ``i`` issues positions ``i`` modulo
       ``LANES`` of one fixed order. 840 tones a symbol divide by every
       accepted lane count.
     - ``workload`` prints ``zone_cycles`` = 3,360 / ``LANES``
   * - R2
     - One 32-bit word fed one lane, so the 16th QPSK tone of a word left 15
       cycles after the first and reached its bank after 20 cycles.
     - serious
     - Consecutive coded bits go to consecutive lanes, so one word feeds the
       whole group within two cycles. The figure counts only data tones that
       met neither a stall nor a waiting queue.
     - ``HANDOFF_MAX`` read at the end of every run, at most 10
   * - R3
     - With a stall, issue and retiming register in flight, a queue needed 22
       entries, and four such queues did not fit a bank channel.
     - serious
     - The stall counts the tones in the lanes' issue registers, so the
       reserve is set by the issue groups in flight rather than by the whole
       pipeline (see R13). The queues form a column west of the bank strip.
     - crossbar unit test with every lane on one bank and an assertion that
       no queue passes its depth; ``contention`` run; queue column area at
       placement
   * - R4
     - The repetition was changed before strobe ``k``. The encoder, still on
       frame ``k``, read the new shadow and repeated by 4 where the FCH said
       2.
     - serious
     - The frame context is captured at the strobe into the message buffer
       and travels with the buffers. The encoder codes the DL-MAP from the
       FCH in its own buffer.
     - ``ctxchange``
   * - R5
     - A strobe in mid-sweep after a ``DL_PermBase`` change switched the
       permutation in mid-zone.
     - serious
     - Lanes load their context only at zone start.
     - ``strobe_phase``
   * - R6
     - ``rst_core_n`` alone reset the write pointer from 6 to 0 while the
       read pointer stayed at 5, and the read side streamed stale symbols.
     - serious
     - Each of ``rst_core_n`` and ``rst_ifft_n`` is synchronized into the
       other domain, and either clears both pointers. The read side resumes
       at a zone boundary with ``tone_first``.
     - ``reset_core``, ``reset_ifft``, ``reset_all``
   * - R7
     - Synthesis removed the overflow pulse, which drives nothing in A0, and
       folded the reserved status bit, so the A1 script had nothing to
       connect to.
     - serious
     - The change points, the status write strobe included, are kept by name
       and checked in the A0 netlist.
     - change-point check on the synthesized netlist, seen to fail on a
       netlist without one
   * - R8
     - In back-to-back zones the lanes reached symbols still held by the
       read side and waited up to about 2,970 cycles inside the zone time.
     - minor
     - A zone starts only when all four symbols of the previous zone have
       been returned.
     - ``workload`` with back-to-back zones
   * - R9
     - Coded bits taken in symbol order gave subchannel 1 of symbol 0 the
       bits 48 to 95, which belong to subchannel 0 in symbol 1, so every
       slot was received wrong.
     - serious
     - Tone ``j`` of a slot takes bits ``bpt*j`` onward, and a symbol reads
       only its own half of each slot.
     - model test of the slot mapping worked from the standard; every run
       compares tones with the model
   * - R10
     - With CTC and repetition 2 selected for the DL-MAP and 16-QAM for a
       control burst, the FCH went out CTC-coded in 16-QAM, and a single zone
       modulation could not keep the DL-MAP in QPSK.
     - serious
     - The FCH is always QPSK, rate-1/2 CC, repetition 4. Modulation and
       boosting are set per burst, and the lanes switch at slot boundaries.
     - model test of the FCH coding; ``ctxchange``
   * - R11
     - ``rst_ifft_n`` alone while the lanes wrote symbol 2 cleared both
       pointers, the lanes finished the zone, and every later zone was two
       symbols out of step or the core hung.
     - serious
     - The IFFT reset, synchronized into the core, also abandons the zone
       being swept and frees its coded buffer, and the next zone starts at
       symbol 0.
     - ``reset_ifft``
   * - R12
     - With ``tone_ready`` low for several frames, a strobe found no free
       message buffer, and its descriptors slid into the next frame with the
       wrong context.
     - serious
     - A strobe without a free buffer drops its whole frame through its
       ``desc_last``, so strobes and descriptor streams stay paired.
     - ``drop``

   * - R13
     - Found while the crossbar was written. With the reserve at one issue
       group and all lanes on one bank, the count ran 8, 16 and then 23
       against a queue of 16, because the group loaded under the previous
       stall decision arrives after the stall is raised.
     - serious
     - The reserve is two issue groups less the two departures
       (``QUEUE_THRESHOLD = QUEUE_DEPTH - 2*LANES + 2``), and the depth is
       ``3*LANES``, which also keeps ordinary collisions from stalling
       (448 cycles for the workload's last zone against 952 at
       ``2*LANES``).
     - crossbar unit test with every lane on one bank and the depth
       assertion; ``contention``

   * - R14
     - Found while the documents were brought up to the RTL. With both coded
       buffers full, the coded reader took the buffer after the one it took
       last, a pointer that ``rst_ifft_n`` alone clears, so after such a
       reset the younger frame could be sent first.
     - serious
     - The encoder, which fills the buffers alternately, gives the older one
       as ``cb_oldest`` and the reader follows it.
     - ``reset_ifft``, whose last segment queues three and then four frames
       across the reset and fails on the old reader

   * - R15
     - Review of the A1, floorplan and reset changes. Counting grid cells
       free of macros, halos and mouths gave 112 spare clusters against
       the 108 stated; four grid cells in column 9 are free only in the
       closed gap between the bank columns.
     - minor
     - The spare rule in the specification names the gap blockage too. The
       hook already treated it as covered.
     - ``checks/spares.py`` (108 clusters, farthest cell 102.2 um)
   * - R16
     - The 60 um gap was not derived, and the text sent the east banks'
       buses down the gap on Metal5, which runs east-west there.
     - minor
     - The specification counts the nets through the gap (75 beside the
       south pair) against its tracks at 30 and 60 um, and names Metal2 and
       Metal4 for the descent.
     - run closure-a0, no global-route overflow
   * - R17
     - The integration notes gave A1's GDS as A0's and its netlist change as
       13 spare cells and one tie cell, while A1 changes Metal1 to Metal5 and
       Via1 to Via4 and moves the ``pilot_odd`` D pins and the flag's
       readers.
     - moderate
     - The integration notes say which layers and pins change and that the
       chip takes A1's GDS, views and netlist.
     - ``checks/gds_xor.py`` layer list, run eco-a1
   * - R18
     - The kept A1 points leave out write data bit 7, one of the flag's three
       inputs, so the ECO must find a synthesized name for it.
     - minor
     - None in the RTL, which is frozen. The bit is the output of the
       register ``u_reg_if.cfg_wdata[7]``, whose name synthesis keeps, and
       the ECO finds it by that name and stops if it is not unique.
     - ``make a1_layout``, ``make a1_equivalence``
   * - R19
     - The core reset also clears the register side's acknowledge
       synchronizer, yet by the rule that a minimum covers every clock that a
       reset reaches, ``rst_core_n`` would need 80 ns rather than 44.64 ns.
     - minor
     - The rule now covers the clocks that a reset's synchronizers and
       cleared logic need. That clear is asserted asynchronously and
       released by the acknowledge synchronizer in its own domain.
     - ``reset_core``, directed ``reset_core_sweep``
   * - R20
     - Open point of the same review: whether ``first_symbol_odd`` is loaded
       before ``pilot_odd`` samples the first symbol of a zone whose parity
       differs from the zone before.
     - minor
     - No change. The A1 vectors of ``ctxchange``, ``regaccess``,
       ``strobe_phase`` and ``drop`` hold consecutive zones of both
       parities.
     - the twelve runs on A1
   * - B1
     - Revision B0 plan: a nominal core of about 2,245 by 1,400 um, rounded up
       to the grid by the floorplan script, gives a die of 3,228,616 um2
       against the cap of 3,213,500 um2.
     - serious
     - The B0 core is given exactly in sites and rows, 4,706 by 367.
     - die-area and aspect goals of the B0 sign-off run (run b0-signoff)
   * - B2
     - B0 cannot start at 62%: on the largest legal core (about
       3,133,500 um2) A0's 2,157,589 um2 of placed cells and macros is
       68.9%.
     - serious
     - The utilization is part of B0's outline, planned at 69%, and the
       floorplan check holds each revision to its own planned figure.
     - ``checks/floorplan_check.py`` on B0, which fails when given A0's 62%
   * - B3
     - The binding macro row is about 2,255 um, not 2,295 um (20 um of halo
       clearance before the first bank is enough), and A0's 124 um strip
       between the coded buffers and the banks is lost.
     - minor
     - The single-port macros stand 20 um apart in B0, which keeps a
       103.74 um strip west of the banks.
     - B0 floorplan, runs b0-trial and b0-signoff
   * - B4
     - The B0 plan gave the bank column gap 187 tracks a layer and no rail
       via stack. After the adjustments it holds 62 tracks on Metal2 and 125
       on Metal4, the Metal1 rails cross it, and two TopMetal1 straps fall in
       it on the B0 core, whose via stacks take about 6 tracks each.
     - minor
     - Text corrected. About 169 tracks remain for the 75 nets that A0 routes
       there, so the strap offset stays.
     - global and detailed routing of run b0-signoff
   * - B5
     - The B0 plan put the three area savings at about 0.5% of the core.
       They are 22,492 um2, or 0.72%.
     - minor
     - Figure corrected. B0 takes none of them either way.
     - specification, section Outline of B0
   * - B6
     - The B0 plan said every other target stands as for A0, but the
       statement's starting utilization of 62% would hold only 866,644 um2 of
       cells on the B0 core against 1,081,368 um2 placed.
     - minor
     - The plan names the 62% as the one target that the die cap replaces,
       with B0's own 69%.
     - ``checks/floorplan_check.py`` on B0
   * - B7
     - The B0 plan gave the legal cores as running from 4,680 by 369 to
       4,706 by 367, but others meet both limits too, such as 4,655 by 371
       (3,212,883 um2, 1.582:1).
     - minor
     - Range corrected. The choice of the widest core stands.
     - sign-off goals of run b0-signoff
   * - P1
     - The gating plan first took enables only from load conditions that
       the RTL states. About 900 of the 1,821 ungated flops, the 256 read
       capture registers among them, are written in every cycle, so they
       would have stayed ungated against "throughout".
     - serious
     - Registers whose value repeats take an enable derived from the
       condition under which the value changes, with a written reason.
       Synchronizers, the strobe pin capture, ``port_addr`` and the spare
       flops stay ungated and are listed.
     - gating report and power goal of run b0-gating-signoff
   * - P2
     - The B0 sign-off configuration named A1's design file, so the
       testbench, mutants and the netlist proof would have run against A1's
       RTL, and the first derived enable would have failed the proof.
     - minor
     - B0 has its own source tree and design file, which the configuration
       names.
     - design, rtl and equiv checks of run b0-gating-signoff
   * - P3
     - Mutants over all modules were caught at 26 of 30, the most the bar
       allows, with the testbench locked, and a stuck-at-1 on a derived
       enable only adds loads that no port shows.
     - minor
     - The function checks run on the patched RTL before layout. Such a
       survivor is reasoned and listed, and neither the design nor the
       testbench is changed for it.
     - run b0-gating-function (mutant 33 of the first patch)
   * - P4
     - An enable computed a cycle early holds the next-state logic too, and
       a crossbar gate enable would take the stage and queue paths in one
       cycle, where B0's trial already missed setup by 0.075 ns.
     - minor
     - No enable is computed early. Every enable is timed on the routed
       layout against its gate's clock.
     - enable check and slack check of run b0-gating-signoff
   * - P5
     - The first patch left 122 flops ungated for reasons that the
       requirements do not allow (small groups, handshake levels, enable
       sources, two capture bits), among them ``u_frames.entry`` (16 flops
       on one stated enable, 5 loads in the workload), the read side's
       ``pending`` (65 changes) and ``skid_count``.
     - serious
     - Every group is gated except the synchronizers, the strobe pin
       capture, ``port_addr`` (changes in 69,661 of 69,882 cycles) and the
       spare flops: 141 ungated flops, 105 of them spares.
     - gating report of run b0-gating-signoff
   * - P6
     - Use-based enables on 172 flops (the store's partial words, the
       order pipeline, ``port_addr``, ``read_data``, the read side's address
       and tags) and some enables labelled derived (``tag_prime``,
       ``byte_shift``) let registers differ from A1 in unread cycles, which
       the rule for registers written in every cycle does not allow.
     - serious
     - Every derived enable is exact: the register equals A1's in every
       cycle after its first load, shown by trace comparisons of all 23
       runs. ``port_addr`` is left ungated instead.
     - lockstep check, run b0-gating-function
   * - P7
     - The plan's flop counts disagreed with the gating report (encoder
       rows, reset synchronizers 9 against 10, 1,568 against 1,580 newly
       gated).
     - minor
     - The figures are taken from the gating report of the final netlist,
       with the count by gate.
     - gating report of run b0-gating-signoff
   * - P8
     - The clock tree paragraph capped the tree at ``sg13g2_buf_8`` for
       power rather than for the slew limit, kept a trunk that ends in an
       ``sg13g2_buf_16``, cited a run that was not recorded and gave no
       insertion or skew of the gated tree.
     - minor
     - The tree choice rests on recorded attempts, and B0's insertion and
       skew at both corners are recorded.
     - runs b0-gating-tree and b0-gating-signoff, clock-tree check
   * - P9
     - Enable timing was given only before layout with ideal clocks, and
       ``u_gate_header_index`` missed by 0.17 ns there.
     - minor
     - The enable check times every gate's enable on the routed layout
       with propagated clocks and fails on a negative slack.
     - enable check of run b0-gating-signoff
   * - E1
     - A new clock gate tapped from a net below an existing register gate
       passes an edge only while that gate is open. A write of 447 to 0x16
       in a cycle in which the tapped gate is closed leaves the limit at 0,
       so the 448-cycle zone does not set ``zone_late``. The netlist also
       gains an enable term that the RTL lacks, and a second gate level of
       0.3 to 0.5 ns breaks the skew limit, where B0 has 0.073 ns left.
     - serious
     - Each new gate is a sibling of the register gates, fed from an
       ungated tree net that feeds neighbouring register gates, chosen by
       arrival time. The ECO fails if a new sink leaves B0's arrival window
       or a tapped net's slew passes 0.2 ns.
     - directed runs on the ECO 1 RTL and the equivalence proof of run
       eco1-signoff, clock-tree check at both corners of run eco1-layout
   * - E2
     - Keeping placement with no exception would report every fill cell
       under the new cells as removed. A wider master chosen by repair at
       71.3% utilization overlaps a neighbour or is moved by legalization,
       and a tap into a tree that is not kept goes unchecked.
     - serious
     - The ECO writes the names of the fill it removes. Repair is held to
       same-footprint swaps and new cells in free sites, and the clock
       tree is kept.
     - frozen check and goals of run eco1-signoff
   * - E3
     - A comparison of ``ZONE_LIMIT`` with the loaded ``ZONE_TOTAL_CYCLES``
       register a cycle later would use a limit written in the zone-end
       cycle.
     - minor
     - The total being loaded is compared with the limit register's output
       in the same cycle.
     - directed run ``eco1_limit_sweep``
   * - E4
     - The specification named no model or testbench change. On the ECO 1
       RTL four runs of the locked testbench fail on ``ID`` (``regaccess``
       and three reset runs), ``regaccess`` fails again on its read of
       0x16, and no run sets ``zone_late``.
     - serious
     - A model patch with the new registers and regenerated cases, a
       testbench patch for the case path and ``ID``, and directed and
       case-driven runs of the new function.
     - testbench runs of run eco1-function
   * - E5
     - The frozen check reports neither removed fill (it has no signal
       pin) nor the drivers of tapped nets (they keep their places and
       inputs), and an exception that matches no change fails it. The 17
       flops, 2 gates and 2 leaf buffers that the tree gains are reported,
       and were not excepted.
     - serious
     - The exceptions are the tree's new cells, each group with its
       reason. The removed fill is listed by the ECO and compared with the
       DEFs by the ECO report, and ``cells_added`` counts logic cells only.
     - frozen check of run eco1-signoff, ECO report of run eco1-layout
   * - E6
     - Every reset leaf near ``u_regs`` already drives 8 loads, the
       library's limit, so a leaf cannot take the patch's 19 reset loads,
       and a leaf of the zone reset tree would clear ``ZONE_LIMIT`` on
       ``rst_ifft_n``.
     - minor
     - The reset comes from a leaf of the tree that resets ``u_regs`` with
       a load free, through one head buffer and three group buffers.
     - reset-tree check of run eco1-layout, run ``eco1_resets``
   * - E7
     - One chain grows by 17 flops, and the floorplan and scan shift checks
       compare chain lengths with B0's listing.
     - minor
     - The ECO walks every chain after stitching and writes its own
       listing.
     - floorplan check and scan shift of run eco1-layout
   * - E8
     - The tapped nets' slew limit had no number and no check.
     - minor
     - 0.2 ns at the slow corner at every load of a tapped net, checked by
       the ECO.
     - ECO report of run eco1-layout
   * - E9
     - The specification gave 0.073 ns of skew left, from the clock-tree
       check of the start database (0.527 ns), and another section gave
       0.532 ns from an earlier layout.
     - minor
     - The start database's figure is quoted: 0.527 ns at the slow corner.
     - clock-tree check of run eco1-layout
   * - X1
     - ``rst_ifft_n`` falling just before the core edge that loads
       ``ZONE_TOTAL_CYCLES`` and steps ``ZONE_COUNT`` lets each bit take
       the old value, the new one or 0, since ``u_rst_zone`` clears the
       sweep between edges. A hold from the reset synchronized into the
       core would act two edges after the sweep had already changed.
     - serious
     - ECO 1 takes ``rst_ifft_n`` into the core as a level. The encoder's
       abort comes from the second stage and the sweep's clear from the
       third, so nothing that the encoder and the registers read changes
       before they hold. A0, A1 and B0 keep it as an erratum.
     - ``ifft_reset_zone_end`` on ECO 1's RTL and final netlist,
       ``coded_buffer_resets``, ``hazard_zone_end`` as a listed miss on A0,
       A1 and B0, entries ``zone_registers`` and ``zone_abort`` of the
       crossing check (run reset-crossings)
   * - X2
     - The read data gate of the register side is enabled by ``finish``,
       which falls at once when the core reset clears the acknowledge
       synchronizer, so a core reset just before a register edge can load
       part of ``reg_rdata`` beside ``reg_ack``.
     - serious
     - ``hold_rdata`` and the request fields keep no reset. In ECO 1 every
       reader of the synchronized acknowledge, the gate enable among them,
       holds from the second stage of ``u_reset_answer``, and the
       synchronizer is cleared after the third. The specification states
       what a read acknowledged across a core reset returns. A0, A1 and B0
       keep it as an erratum.
     - ``core_reset_access`` (a read with ``rst_core_n`` in each core and
       register cycle), ``forced_hold_rdata``, ``hazard_reg_ack`` as a
       listed miss on A0, A1 and B0 (run reset-crossings)
   * - X3
     - Once ECO 1 no longer clears the acknowledge synchronizer at once, an
       acknowledge that the core raised 3 ns before its reset passes as a
       pulse, so ``reg_ack`` can rise for a write that the reset then
       undoes, while otherwise the request stays up and is performed again.
       A first-stage rule alone would call this crossing safe.
     - serious
     - A synchronizer settles only metastability. Every handshake level and
       pointer that a reset can cut has a stated outcome in each cycle of
       its transfer, and the specification's register access table gives
       both outcomes of a cut acknowledge.
     - ``core_reset_access`` (a write with ``rst_core_n`` from the perform
       edge to past ``reg_ack``) and ECO 1's ``reset_core_sweep``, with
       ``make eco1_lockstep`` excusing the register port only until the
       first access after the release
   * - X4
     - Clearing the tone outputs at once from ``u_rst_ifft_zone`` is itself
       a crossing: with ``tone_valid`` high in mid-symbol the IFFT can take
       ``tone_valid`` with a partly cleared ``tone_data``.
     - serious
     - Output ports count as destinations of every reset that their
       receiver does not share. In ECO 1 ``tone_valid`` falls from the
       second stage of the core reset synchronized into the IFFT domain,
       the read side clears after the third, and the specification gives
       the edge. A0, A1 and B0 keep it as an erratum.
     - ``core_reset_tones`` with the tone scoreboard on every accepted
       tone, ``ifft_reset_tones``, ``handoff_resets``, ``hazard_tone`` as a
       listed miss on A0, A1 and B0, and ``make eco1_lockstep``
   * - X5
     - SRAM input pins were not counted as destinations: a bank write
       register cleared at once could write a mixed word at a mixed
       address, which the read side might then send in the cycles that X4
       adds.
     - minor
     - SRAM input pins are destinations of the crossing check. In every
       revision only each bank write register's enable has a reset, and
       address and data hold, so a write that a reset cuts lands whole or
       not at all. In ECO 1 ``rst_ifft_n`` clears the enable on a core edge.
     - entries ``bank_write_port``, ``bank_read_port``, ``core_buffers``
       and ``coded_buffer_reads`` of the crossing check, ``core_reset_tones``
       and ``forced_read_side``
   * - X6
     - ECO 1 stated that nothing else changes at the ports in any cycle and
       that chains grow by at most 17, and the crossing fixes change
       ``reg_ack`` and the tone stream for a cycle or two after a reset and
       add flops in the register and IFFT domains.
     - minor
     - The specification states the port cycles after each reset, and
       ECO 1's goals, frozen exceptions and chain listing cover the reset
       stages' 10 cells, their nets and the tapped clock leaves.
     - ECO 1's sign-off run and the scan shift run with its chain listing
       (run eco1-resets)
   * - C1
     - The specification took a register request two to three core cycles
       after its registration, but the core's request synchronizer, which
       only the core reset clears, holds a level from the first core edge
       that catches it. ``eco1_limit_reset`` found a write that
       ``rst_reg_n`` cut after that edge landing (9 of 12 such trials on
       the RTL and 10 of 12 on the final netlist of release 1.5).
     - serious
     - The specification is corrected: the core commits at the first core
       edge that catches the request level, a register reset after it
       leaves the access performed without ``reg_ack``, and one within that
       edge's window may go either way. Cancelling a caught request would
       need a hazard into the register block or two more core cycles on
       every access.
     - ``eco1_limit_reset`` on ECO 1's RTL and final netlist and
       ``reset_reg_commit`` with a ``BSID_LO`` write on all four revisions;
       the failed run stays in run handoff-views
   * - F1
     - Found after release 1.6. A UL-MAP IE and a reserved word with
       ``desc_last`` sent after a strobe ignored while ``CONTROL.enable``
       was 0, or a stray word between frames, waited in the descriptor FIFO
       while the assembler finished the frame before, and joined the next
       accepted frame: 54 and 203 of its tones were wrong, and the reserved
       word set ``STATUS.desc_unknown``.
     - serious
     - In ECO 1, ``desc_in`` counts the frames open on the link and stores
       a word that moves with none open as a kind-00 word without
       ``desc_last``. A0, A1 and B0 keep the fault as an erratum, and the
       MAC moves no word with no frame open.
     - ``eco1_ignored_strobe``, ``eco1_stray_words`` and
       ``eco1_early_word`` (run eco1-mends)
   * - F2
     - Found after release 1.6. A zone with ``DL_PermBase`` 30 put 1,352 of
       its 4,096 tones on other subcarriers than IEEE Std 802.16e-2005
       gives, because the lanes renumbered with the offset of
       13*``DL_PermBase`` that the standard keeps for zones other than the
       first DL zone, so no terminal could find the FCH.
     - serious
     - ECO 1's lanes, model and specification renumber without the offset.
       A0, A1 and B0 keep it as an erratum, and run with ``DL_PermBase`` 0.
     - ``eco1_permbase``, ``eco1_renumbering`` and the model test of the
       first zone's clusters (run eco1-mends)
   * - F3
     - Found after release 1.6. While a frame of 240 IEs was assembled and
       the one-word streams of the next four frames waited in the
       descriptor FIFO, a ninth strobe found ``msg_frames`` holding eight
       frames, only three of which awaited descriptors, and was dropped
       without being queued. The tenth frame then carried the ninth frame's
       IE and none of its own (461 of its 4,096 tones differ in
       ``eco1_frame_queue`` on ECO 1's RTL before the mend, run
       eco1-queue).
     - serious
     - In ECO 1, ``msg_asm`` queues a strobe while ``desc_in`` counts fewer
       than eight frames open on the link, and ``msg_frames`` has 16 entries
       in two banks, of which at most 13 are used. A0, A1 and B0
       keep the fault as an erratum, and the MAC gives at most eight strobes
       after a ``STATUS`` read that shows ``assembling`` at 0.
     - ``eco1_frame_queue``, ``eco1_queue_depth`` and the directed
       testbench's assertion on the count of ``msg_frames`` (run eco1-queue)

Figures that the review checked and found consistent: macro areas (1.076 mm2
from the kit's LEF), the 3,360-tone zone and the bank addressing, coded and
CTC buffer capacities, the SRAM read path at the slow corner with capture at
the macro pins, pin counts on each edge, the port budgets, and a clock
insertion estimate of 2.6 to 2.9 ns, which leaves the 1.5 ns tree budget
tight.

The B0 plan was reviewed the same way, against the statement of work and
the B0 limits, before its layout was judged. Rows B1 to B3 are findings of
a first review of the plan, B4 to B7 of a second. Figures that the second
review checked and found consistent: every macro inside the B0 core with its
pins facing the core or a channel, the pin counts of each edge against
their regions (68 ports on the west edge against 1,678 Metal3 tracks, 110
on the south register edge against 451 Metal2 tracks), the crossbar's 108
nets a bank pair against the channel mouths and the gap, a clock trunk of
about 3.65 mm to the far corner (1.6 to 1.7 ns of insertion), 30 straps of
each supply with a strap limit of 0.20 W/mm2, 105 spare clusters with the
farthest site 94 um from one, and the outline's arithmetic.

The B0 gating plan was reviewed the same way before its final layout. Rows
P1 to P4 are findings of a first review of the plan, P5 to P9 of a second,
made on the first version of the patch. Figures that the second review
checked and found consistent: every stated and derived enable of the 23
patched files against A1, the SRAM models' output holding between reads,
the ports, the reset terms of every gate and ``scan_en`` on every test
enable, the workload's 69,882 core and 48,216 IFFT cycles, and the first
gated layout's power of 9.80 mW.

ECO 1 was reviewed the same way before its layout. Rows E1 to E3 are
findings of a review of the plan, E4 to E9 of a review of the
specification. Figures that the second review checked and found
consistent: a write to 0x16 in the zone-end cycle, a write of 1 to bit 6 and
a read of ``STATUS`` in the setting cycle, both resets of the other domains,
the read path with ``cfg_we``, the gate enables for a set, a clear, both and
neither, the crossing of the ``cfg_*`` fields, a predicted arrival of
2.26 ns for the limit's flops against the window of 1.86 to 2.53 ns, and
the patch at 131 cells against the estimate.

The reset-domain crossings were reviewed the same way, from the plan with
the requirements: each reset alone and together in mid-traffic, releases
while the other domains run, scan shift, the minimum lengths and the ECO
rules, through the classification, its fix and the register port's commit
point. Rows X1 to X6 and C1 are its findings, and X2 was then checked
against the RTL of ``reg_if``. Cases checked and found consistent: ordinary
operation, all three resets together, ``rst_reg_n`` cutting a write before
the first core edge, between the first and third and after the third (the
core's acknowledge falls within 23 ns of the 80 ns minimum), ``rst_core_n``
with a request pending, each reset released while the others run, the Gray
symbol pointers under either reset, scan shift with the synchronizers
bypassed, the minimum lengths (44.64 ns is 5.8 core, 4 IFFT and 2.2
register cycles), and the ECO rules and equivalence proof for an added
synchronizer stage.

Rows F1 to F3 were found after release 1.6 by inputs worked through the
ports against the interface and, for F2, the standard. The three faults are
in every revision, ECO 1 mends them, and the integration notes list them
among the errata of A0, A1 and B0.

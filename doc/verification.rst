Riverside-DLMAP verification
============================

Reference model
---------------

The reference model is a Python 3.11 package, ``model/dlmap_model``, that
uses the standard library alone. It is written from the Riverside-DLMAP
specification and interface, and it is exact to the bit at every point that
a unit or the testbench compares: message buffer words, coded buffer words,
slot bits and ``tone_data``.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``pusc``
     - physical subcarrier of each data tone, pilot subcarriers in issue
       order, pilot sequence ``w``
   * - ``mapper``
     - QPSK, 16-QAM and pilot values on ``tone_data`` for every boosting code
   * - ``mac``
     - frame context and header fields, DL-MAP and UL-MAP PDUs, HCS, CRC-32,
       DL frame prefix, message buffer words, descriptor assembly with the
       992-byte limit
   * - ``coding``
     - randomizer, tail-biting convolutional code, bit interleaver,
       convolutional turbo code with its subblock interleaver, FEC block
       sizes, padding and repetition
   * - ``zone``
     - slot layout of the FCH, DL-MAP and control bursts, coded buffer words,
       the 4,096 tones of a zone and the issue order of its positions
   * - ``block``
     - the whole block at the level of testbench events

``block`` keeps the registers, the frames that wait for descriptors, the two
message buffers, the two coded buffers and the zone held in the symbol
banks. After each event it moves every frame as far as the buffers and the
``tone_ready`` mode allow. A frame keeps its message buffer until it has been
coded, a coded buffer is freed when its zone has been swept, and a zone
leaves the banks only while ``tone_ready`` is not held low. ``ZONE_COUNT``
and ``ZONE_INFO`` follow the sweep. For a reset of the core or the IFFT domain
the model marks every zone whose reception the events had not yet confirmed,
because its fate depends on cycle timing. The marked zones keep the order of
their frames, so a zone may go missing but never arrive ahead of an older
one. A zone whose sweep the testbench has
seen begin (event 0C) before such a reset is marked as certainly lost. The
``STATUS`` levels are predicted only where the events fix them: ``assembling``
while a frame waits for its last descriptor, and all three levels 0 after a
wait for idle with no strobe since. The event format and the rules that
keep the runs within this model are given in the README of the test vectors.

``model/gen_cases.py`` writes the vectors of every run, and
``model/dump.py`` prints one frame of a run as message buffer words, coded
buffer words, slot bits, tones or context, for comparison at unit level.
The tests in ``model/tests`` run under pytest in about a second. They check
the figures below against values worked by hand from the standard, the CRC
check values, the HCS example of the standard, and that the committed
vectors equal what the generator writes.

Figures from the standard
~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure below is typed into the model and cites IEEE Std 802.16e-2005.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Section
   * - cluster renumbering sequence, 1,024-point FFT
     - 60 entries, starting 6, 48, 37, 21
     - 8.4.6.1.2.1
   * - permutation bases of the major groups
     - {3, 2, 0, 4, 5, 1} for six subchannels, {3, 0, 2, 1} for four
     - 8.4.6.1.2.1
   * - pilot offsets within a cluster
     - 4 and 8 in even symbols, 0 and 12 in odd symbols
     - 8.4.6.1.2.1
   * - pilot sequence generator
     - ``x^11 + x^9 + 1``, seeded from ``IDcell``, ``segment + 1`` and 1111
     - 8.4.9.4.3
   * - randomizer
     - ``1 + x^14 + x^15``, seed 011011100010101 in ``b1`` to ``b15``
     - 8.4.9.1
   * - convolutional code
     - generators 171 and 133 (octal), tail biting
     - 8.4.9.2.1
   * - bit interleaver
     - ``d = 16``, ``s = bpt/2``
     - 8.4.9.3
   * - CTC constituent encoder
     - duo-binary, eight states, circulation state table by ``N mod 7``
     - 8.4.9.2.3.1
   * - CTC interleaver
     - ``P0`` to ``P3`` for ``N`` = 24, 48, 72, 96, 120, 144, 192, 216 and 240
     - 8.4.9.2.3.2
   * - subblock interleaver
     - ``m`` and ``J`` for the same ``N``
     - 8.4.9.2.3.4
   * - 16-QAM Gray map
     - 00, 01, 10, 11 to +1, +3, -1, -3 on each axis
     - 8.4.9.4.2
   * - generic MAC header and HCS
     - six bytes, ``x^8 + x^2 + x + 1``
     - 6.3.2.1
   * - DL-MAP and UL-MAP messages
     - management message types 2 and 3
     - 6.3.2.3
   * - DL frame prefix
     - 24 bits, sent twice in the FCH
     - 8.4.4.3

Where the specification and the standard differ, the model follows the
specification.

Testbench
---------

The top-level testbench ``dlmap_tb`` holds one instance of ``dlmap`` (``dut``)
and plays one run, chosen by ``+test=NAME``. A second testbench of the same
top, ``dlmap_directed_tb``, sweeps resets and colliding requests cycle by
cycle (see Directed testbench below). It reads the run's events from
``tests/cases/NAME/events.hex`` and the expected tone stream from
``tests/cases/NAME/tones.hex``, both written by the reference model. The
testbench acts as the MAC on the descriptor link, as the host on the register
port and as the IFFT on the tone stream. It touches the block only at its
ports and overrides no parameter of the design.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/dlmap_tb.sv``
     - clocks, resets, event player, register and descriptor drivers,
       ``tone_ready`` driver, verdict
   * - ``tb/tone_scoreboard.sv``
     - comparison of the tone stream with ``tones.hex``
   * - ``tb/link_rules.sv``
     - assertions on the rules of the three links
   * - ``tb/dlmap_directed_tb.sv``
     - directed runs on resets across a register access and on requests that
       meet, with ``link_rules``

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk_core`` runs at the period given by ``+period_ns`` (7.692 ns when it is
absent), ``clk_ifft`` at 11.16 ns and ``clk_reg`` at 20.0 ns. Each clock starts
low, so its first rising edge comes after half a period. Scan inputs are held
at 0.

The reset pins are high at time 0. The first reset of a run falls 1 ps later,
before any clock edge, so it acts on the state that the simulator gives. A
run whose first event resets all three domains takes that event as its first
reset. Every other run first gets all three resets together for 80 ns. Later
resets fall at a falling edge of their own clock (``clk_reg`` when all three
fall together). A pin rises after the event's low time, which must not be
shorter than the specification's minimum for that reset. When all three fall
together they also rise together, so the low time must then be at least
80 ns. Every check starts when the first reset ends, because in a two-state
simulation a register whose reset net starts low is cleared only at its first
clock edge.

Drivers change the block's inputs at the falling edge of their clock and
sample its outputs at the rising edge. Descriptors of consecutive events go
out back to back, one word per cycle while ``desc_ready`` is high. A register
request is raised at the first falling edge after the previous ``reg_ack``
was seen low.

Events
~~~~~~

The event and tone formats are given in Top-level test vectors, section
Events. The testbench carries out each event as below.

.. list-table::
   :header-rows: 1

   * - Op
     - Action of the testbench
   * - 01, 02
     - one four-phase access. A read compares the bits under the mask.
   * - 03
     - ``frame_strobe`` high for one core cycle
   * - 04
     - ``desc_valid`` stays high from one descriptor event to the next, so
       consecutive words can move in consecutive cycles
   * - 05
     - waits the given number of ``clk_core`` rising edges
   * - 06
     - mode 2 draws ``tone_ready`` every ``clk_ifft`` cycle from a 32-bit
       xorshift generator seeded from the run's name, so every simulator sees
       the same sequence
   * - 07
     - counts only zones received whole, not zones cut by a reset
   * - 08
     - see the reset rules above
   * - 09
     - reads ``STATUS`` back to back until bits 5:3 are 0
   * - 0A
     - reads ``ZONE_CYCLES``, ``ZONE_TOTAL_CYCLES``, ``ID`` and
       ``HANDOFF_MAX`` and prints the figures
   * - 0B
     - marks a zone of ``tones.hex`` as possibly lost, or with arg 16 as one
       that must not arrive whole
   * - 0C
     - reads ``STATUS`` back to back until bit 3 is 1
   * - 0F
     - waits 1,000 core cycles for late tones, then makes the final checks

With ``arg[8]`` set on a reset event, the access starts at the first falling
edge of its clock after the pin rises, while the domain is still inside its
reset synchronizer. After ``rst_core_n`` the testbench sends a descriptor of
kind 00 with ``desc_last`` (no frame is open, so the block discards it) and
reads ``ID``. After ``rst_reg_n`` it reads ``ID``. After ``rst_ifft_n`` no
access is driven, because the scoreboard already requires the first tone
after any reset to carry ``tone_first``. ``ID`` must read 0xD160 in bits
31:16, 0 in bits 7:0 and 4, 6 or 8 lanes. A run holds at most 65,536 events
and 128 zones.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - tone stream
     - Every tone that moves is compared with ``tones.hex`` in order, with
       ``tone_first`` on the first tone of each zone and ``tone_last`` on its
       4,096th and nowhere else.
   * - zone loss
     - A reset pin (``rst_core_n`` or ``rst_ifft_n``) that falls in mid-zone
       ends that zone. The next tone must carry ``tone_first``. A cut or
       missing zone is accepted only where a 0B event marked it. A zone
       marked as certainly lost fails the run if it arrives whole.
   * - end of run
     - Every unmarked zone was received, no zone is half sent, no tone came
       beyond the expected stream, and ``tone_valid`` is low.
   * - register reads
     - Each 02 event compares the bits under its mask.
   * - handoff
     - ``HANDOFF_MAX`` read at the end of every run is at most 10.
   * - watchdogs
     - A descriptor must be taken within 100,000 core cycles, a register
       access acknowledged within 2,000 register cycles, an 07 event met
       within 40,000 core cycles for each zone still missing, an 09 event
       within 100,000 core cycles, and the whole run within 20 ms of
       simulated time.

The link assertions in ``link_rules`` hold from the end of the first reset on.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - ``desc_ready_in_reset``
     - ``desc_ready`` is low while ``rst_core_n`` is low
   * - ``desc_held``
     - the testbench holds ``desc_data`` and ``desc_last`` while
       ``desc_valid`` is high and ``desc_ready`` low
   * - ``tone_valid_in_reset``
     - ``tone_valid`` is low while ``rst_core_n`` or ``rst_ifft_n`` is low
   * - ``tone_held``
     - once ``tone_valid`` is high, it stays high with ``tone_data``,
       ``tone_first`` and ``tone_last`` unchanged until ``tone_ready``, unless a
       reset comes between
   * - ``reg_ack_in_reset``
     - ``reg_ack`` is low while ``rst_reg_n`` is low
   * - ``reg_ack_answers``
     - ``reg_ack`` rises only while ``reg_req`` is high
   * - ``reg_ack_kept``
     - ``reg_ack`` stays high until ``reg_req`` falls
   * - ``reg_rdata_held``
     - ``reg_rdata`` does not change while ``reg_ack`` is high
   * - ``reg_write_rdata``
     - ``reg_rdata`` is 0 when a write is acknowledged
   * - ``reg_request_held``, ``reg_request_spacing``
     - the testbench holds a request until ``reg_ack`` and raises the next
       only after ``reg_ack`` was seen low
   * - ``*_known``
     - ``desc_ready``, ``tone_valid`` and ``reg_ack`` are never unknown, nor
       ``tone_data``, ``tone_first`` and ``tone_last`` while ``tone_valid``, nor
       ``reg_rdata`` while ``reg_ack``

A run passes when its last line is ``BENCH PASS``. The first error lets the
run go on for 1,000 core cycles, or until ten errors, to collect more
messages. The testbench then prints ``BENCH FAIL`` and raises ``$error``.

Figures
~~~~~~~

Event 0A prints the lines below. A run without an 0A event prints
``FIGURE handoff_cycles`` at its end, so the largest handoff over all runs is
reported.

.. list-table::
   :header-rows: 1

   * - Line
     - Source
   * - ``FIGURE zone_cycles N``
     - ``ZONE_CYCLES`` bits 15:0
   * - ``FIGURE zone_total_cycles N``
     - ``ZONE_TOTAL_CYCLES`` bits 15:0
   * - ``FIGURE lanes N``
     - ``ID`` bits 15:8
   * - ``FIGURE handoff_cycles N``
     - ``HANDOFF_MAX`` bits 4:0

Runs
~~~~

Each run below is one ``+test=NAME`` entry. The last column names the design
review finding that the run covers (Riverside-DLMAP design review).

.. list-table::
   :header-rows: 1
   :widths: 14 44 24 18

   * - Run
     - Drives
     - Checks beyond the tone stream
     - Finding
   * - ``workload``
     - eight back-to-back frames with QPSK and 16-QAM control bursts, CC and
       CTC, repetition 1, 2, 4 and 6, random ``tone_ready`` in the middle
     - ``ZONE_COUNT``, ``FRAME_COUNTS``, the figures
     - R1, R8, R10
   * - ``contention``
     - four frames whose ``DL_PermBase`` gives the most tones to one bank in an
       issue group
     - ``ZONE_INFO``, the figures
     - R3
   * - ``backpressure``
     - random ``tone_ready`` and long periods with ``tone_ready`` low, also
       while frames are coded and swept
     - ``FRAME_COUNTS``, ``STATUS``
     - R8
   * - ``regaccess``
     - reads of every register, writes of all ones and of a pattern to each
       writable one, writes to read-only and unmapped addresses, W1C of
       ``STATUS``, a zone cut at slot 59, strobes while ``CONTROL.enable`` is
       0, and reads while frames run and inside a descriptor stream
     - every register value, sticky and W1C bits, ``STATUS.assembling``
       while a frame is open and all levels 0 when idle
     -
   * - ``overflow``
     - a frame of 221 DL-MAP and 250 UL-MAP IEs, a reserved word, then a
       normal frame
     - ``STATUS``, ``ZONE_INFO``
     -
   * - ``strobe_phase``
     - eleven frames whose strobes come 0 to 800 core cycles apart from the
       previous frame's sweep, with ``DL_PermBase`` changed every frame
     -
     - R5
   * - ``ctxchange``
     - eight frames that change coding, repetition, modulation, boosting,
       ``DL_PermBase`` and ``first_symbol`` every frame, ``PILOT_SEED``
       changed once
     - ``ZONE_INFO``
     - R4, R10
   * - ``drop``
     - seven frames with ``tone_ready`` held low, so that later strobes find
       no free message buffer, then two frames after the stream resumes
     - ``FRAME_COUNTS``, ``FRAME_NUMBER``, ``STATUS.frame_dropped``
     - R12
   * - ``reset_core``
     - ``rst_core_n`` alone in mid-zone, inside a descriptor stream and 150
       core cycles after a sweep is seen, each at 44.64 ns with a descriptor
       and an ``ID`` read right after it
     - zone loss, the swept zone never whole, the next zone from symbol 0,
       register reset values
     - R6
   * - ``reset_ifft``
     - ``rst_ifft_n`` alone at 44.64 ns while a zone is sent, while frames
       wait in the coded buffers and 150 core cycles after a sweep is seen,
       then twice with ``tone_ready`` held low, a zone in the banks and both
       coded buffers full (with a fourth frame in a message buffer the second
       time), so that the older frame sits once in each coded buffer
     - zone loss, the swept zone never whole, the next zone from symbol 0,
       queued frames sent oldest first, ``FRAME_COUNTS``, ``FRAME_CTX`` kept
     - R6, R11
   * - ``reset_reg``
     - ``rst_reg_n`` alone while frames run, with an ``ID`` read right after
     - registers kept through the reset
     -
   * - ``reset_all``
     - all three resets together at 80 ns from the simulator's start state,
       then two frames
     - reset values of the registers
     - R6

Every run also covers R2 through its ``HANDOFF_MAX`` check and R9 through the
tone comparison.

Directed testbench
~~~~~~~~~~~~~~~~~~

``dlmap_directed_tb`` drives the same ports with the same clocks and the
same ``link_rules`` assertions, and holds ``tone_ready`` at 1. It has no
tone scoreboard, because its frames carry no descriptors and their zones
are cut by the next trial's core reset. Each run first resets all three
domains for 80 ns and measures one register write from the rise of
``reg_req`` to ``reg_ack`` seen low (24 core cycles and 9 register cycles
at the default periods). Every trial of a sweep then starts from a core
reset at its minimum length, except in the ``rst_reg_n`` sweep. The reset
pins fall 1 ns after a falling edge of their own clock, because Verilator
can miss the asynchronous clear of a reset synchronizer whose pin falls in
the same time step as that synchronizer's clock edge.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Drives
     - Checks
   * - ``reset_reg_sweep``
     - a write and a read of ``BSID_LO``, each with ``rst_reg_n`` low for
       80 ns from every register cycle of the access, from the rise of
       ``reg_req`` to one cycle past the measured length, then a read in the
       first cycle after the pin rises
     - the cut write has landed or not (old or new value), a read that was
       acknowledged returns the old value, the next write and read work
   * - ``reset_core_sweep``
     - the same accesses with ``rst_core_n`` low for 44.64 ns from every core
       cycle of the access
     - every access is acknowledged. A write acknowledged at the port before
       the reset reads 0 afterwards, and any other write reads its value,
       so it lands exactly once. A read returns the old value if acknowledged
       before the reset and 0 otherwise. ``CONTROL`` reads 0.
   * - ``strobe_write``
     - a ``FRAME_NUMBER`` write whose request rises 8 core cycles into the
       trial, with the frame strobe 0 to 34 core cycles into it
     - ``FRAME_NUMBER`` reads the written value or one more, and never the
       written value after an earlier strobe counted. Both outcomes are
       seen. ``FRAME_COUNTS`` reads 1 and ``STATUS.assembling`` 1.
   * - ``context_write``
     - the same with a ``FRAME_CTX`` write, then a descriptor with
       ``desc_last``
     - ``ZONE_INFO`` equals the word of the old context (0x0B080311) or of
       the new one (0x140C162C), never a mixture, old before new. Both are
       seen.
   * - ``status_clear``
     - a write of 1 to ``STATUS.desc_unknown``, whose request rises 12 core
       cycles into the trial, with a reserved descriptor 0 to 38 core cycles
       into it, inside an open frame
     - the bit is 0 only for descriptors earlier than all that leave it 1,
       and both are seen. ``assembling`` is 1 while the frame is open, and
       ``STATUS`` reads 0x04 once the frame has gone.
   * - ``handoff_clear``
     - an empty frame, and a write to ``HANDOFF_MAX`` 0 to 47 core cycles
       after its first tone is on the air, which is shortly before the last
       data tone of the zone reaches its bank
     - after the zone ``HANDOFF_MAX`` reads 0 or a figure of at most 10, the
       figure only for writes earlier than all that leave 0, and both are
       seen

A request and an event in the same core cycle cannot be told apart at the
ports from the request coming one cycle earlier or later. Each sweep
therefore checks that every outcome is one that the interface allows and
that the sweep crosses from one outcome to the other, which places the
coincident cycle inside the window. A sweep that never crosses fails. A
wrong outcome of the coincident cycle that is still one of the two allowed
ones (the event winning over a ``FRAME_NUMBER`` write, say) is not caught.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over the
runs of both testbenches, and draws 30 mutants over all modules and 20 more
in control logic. It must reach 90% of lines and of branches, and catch 26
of the 30 and 14 of the 20. At a release the directed testbench counts for
neither check, so ``dlmap_tb`` must reach every bar alone.

``make release_function`` writes a copy of the sign-off configuration
without its ``[[extra_bench]]`` table to
``build/signoff_release/dlmap.toml`` and runs the coverage and mutants
checks on it into ``build/signoff/release_function``. The copy keeps the
paths of the original and is run from the project root. The target fails
when the verdict fails.

.. list-table::
   :header-rows: 1

   * - Testbenches
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control logic
   * - ``dlmap_tb`` alone (``make release_function``)
     - 99.2%
     - 98.7%
     - 26 of 30
     - 19 of 20
   * - both (``make functional``)
     - 99.2%
     - 98.7%
     - 26 of 30
     - 19 of 20

The directed testbench adds no line, branch or mutant to the figures of
``dlmap_tb``. The five mutants below survive both testbenches. None of them
changes a port in a run that keeps to the specification, so no test at the
ports can catch them, and no run was changed for them. Four survivors over
all modules is the most that the bar allows.

.. list-table::
   :header-rows: 1
   :widths: 6 22 22 50

   * - Mutant
     - Place
     - Change
     - Why no run catches it
   * - 8
     - ``enc_read_order``, line 73, the select of ``emit``
     - ``turbo`` stuck at 1
     - For the convolutional code ``kj`` and ``kq`` stay at 0 from
       ``start``, so ``address_k`` is 0 and ``address_ok`` is 1 whenever
       ``couples`` is not 0. ``couples`` is 24 times the block's slots, from
       24 to 144, so ``emit`` equals ``busy`` either way.
   * - 10
     - ``xbar_queue`` of bank 3, line 65, gate enable of row 0, column 4
     - bit 1 of that column's row stuck at 0
     - The entry also loads on a write to row 2 of column 4. That overwrites
       a waiting tone only with 17 or more tones in the queue, but the stall
       threshold of 10 keeps every bank queue at 13 or fewer at 8 lanes. The
       13 was measured on ``stored_count`` of each bank over one zone of
       every ``DL_PermBase``, with an even and with an odd first symbol.
   * - 11
     - ``xbar``, line 289
     - ``written_step`` is never reset
     - ``bank_we`` is cleared by the same reset, so ``written_step`` loads 0
       at the first core edge in reset, and a synchronous release always
       gives such an edge. A stale count can reach ``written`` only in shift
       mode, with a reset pulse that no core clock edge crosses.
   * - 17
     - ``sram_sp_512x32`` of ``u_msg_buf1``, line 17
     - ``A_REN`` stuck at 1, so a write also loads the macro's output
     - The message assembler reads its buffer back only after its writes,
       and uses each word only when its own read returns it. The encoder
       reads a buffer only while it is full, when it is no longer written.
   * - 95
     - ``encoder``, line 258
     - the ``BLOCK`` case match of ``dlmap_end`` inverted
     - ``dlmap_end`` then loads ``burst_end`` in the other states of the
       DL-MAP burst while the condition holds. The last such cycle is in
       ``FLUSH``, after the block's last bit has been written, and neither
       ``slot_pointer`` nor ``sequence_done`` changes before the ``BLOCK``
       that ends the burst, so the coded buffer receives the same value.

Mutants 11 and 17 belong to classes that the sign-off sets aside (shift
mode, and reads that no output uses), but its analysis does not settle them
on a design of this size. Mutants 8 and 95 change no output only because of
the instances around them (the block sizes that the encoder gives, the
sequencer and the slot writer), which the sign-off's proof cuts out.

Project checks
--------------

The sign-off command judges the design, and a few short scripts of the
project cover what it does not measure. Each is run by ``make ci`` and was
seen to fail once on the bad input in the last column.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input that failed it
   * - ``make xcheck``
     - ``reset_all`` and ``workload`` in the four-state simulator: no control
       output is unknown once reset has acted (``link_rules``)
     - ``desc_ready`` without its reset: "desc_ready unknown" from 81 ns
   * - ``make unit_test``
     - the crossbar with every lane on one bank and random patterns: every
       tone written once, no queue over its depth
     - the stall threshold of one issue group, a threshold two higher, and
       ranks counted across all banks
   * - ``checks/change_points.py``
     - the 27 revision A1 points by name in the synthesized netlist and the
       placed DEF, and that each lane's ``pilot_odd`` loads from its
       ``symbol_parity``
     - a netlist whose ``first_symbol_odd`` registers were renamed: 8 of 27
       missing
   * - ``checks/floorplan_check.py``
     - utilization, keep-outs, pin edges, macro orientation, the 16 chains
       and their clock domains, routing layers
     - a flipped macro, a pin on the wrong edge, a broken chain, a layer above
       Metal5, a missing file
   * - ``checks/spares.py``
     - spare area 1.5% to 3% of cell area, every cell within 150 um of a
       spare
     - a DEF without the clusters of one region (343 um), one without the
       gates (1.17%)
   * - ``checks/scan_shift.py``
     - a pattern shifted through all 16 chains of the final routed netlist
       in shift mode returns after exactly each chain's length
     - a netlist with one chain cut: 735 mismatches
   * - ``checks/clock_tree.tcl``
     - core clock insertion at most 3.0 ns and skew at most 0.6 ns over every
       sink, SRAM clock pins included, at the slow and fast corners, and every
       clock net routed
     - an SRAM clock pin moved onto the port net (2.127 ns of skew), a leaf
       net without wires, an unrouted DEF
   * - ``make equivalence``
     - the final netlist proved equal to the RTL in func mode
     - one gate changed before ``reg_ack``, and one feeding a bank 7 queue

``make release_function`` is run before a release and is not part of
``make ci``. It failed once on a copy of the project whose testbench kept
only the ``workload`` and ``reset_all`` runs, which catch 23 of the 30
mutants.

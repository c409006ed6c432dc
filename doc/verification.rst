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

Revision A1
-----------

Revision A1 is verified on the source tree that ``make a1_source`` writes in
``build/a1/src``, which is the frozen tree with the RTL, model and testbench
patches of the ECO applied. In that tree ``model/gen_cases_a1.py`` writes
every run at revision A1 into ``build/a1/src/tests/cases``. These are the
twelve runs of the design's testbench, with the same events as in A0, and
four runs of A1's own. The patched ``dlmap_tb`` reads its vectors from that
folder, so the twelve runs compare A1's tone stream and ``STATUS`` with the
A1 model. A0 and A1 vectors differ in the tones of every zone whose
``first_symbol`` is odd and in ``STATUS`` bit 7. The patched
``dlmap_directed_tb`` adds a sweep of a ``STATUS`` access across the setting
of the overflow flag.

The A1 sign-off configuration runs the twelve runs as the design's testbench
and the benches below as extra testbenches, each with the timescale
1ns/1ps.

.. list-table::
   :header-rows: 1

   * - Top
     - Files
     - Runs
   * - ``dlmap_directed_tb``
     - ``build/a1/src/tb/link_rules.sv``,
       ``build/a1/src/tb/dlmap_directed_tb.sv``
     - ``reset_reg_sweep``, ``reset_core_sweep``, ``strobe_write``,
       ``context_write``, ``status_clear``, ``handoff_clear``,
       ``a1_flag_sweep``
   * - ``dlmap_tb``
     - ``build/a1/src/tb/link_rules.sv``,
       ``build/a1/src/tb/tone_scoreboard.sv``,
       ``build/a1/src/tb/dlmap_tb.sv``
     - ``a1_parity_odd``, ``a1_parity_even``, ``a1_flag``,
       ``a1_flag_resets``

A1 runs
~~~~~~~

Every run was played on the A0 RTL with the A1 vectors, and the last column
gives the first error that it printed there. All twelve runs of the design's
testbench fail on A0 in the same way, at tone 92 of the first zone with an
odd ``first_symbol`` (0xD500 expected, a data tone received).

.. list-table::
   :header-rows: 1
   :widths: 14 34 28 24

   * - Run
     - Drives
     - Checks beyond the tone stream
     - On A0
   * - ``a1_parity_odd``
     - six frames with ``first_symbol`` 1, 3, 255, 7, 129 and 5 over every
       coding, random ``tone_ready`` and a ``PILOT_SEED`` change. Right after
       each strobe ``FRAME_CTX`` is written with the other parity.
     - ``ZONE_INFO``, pilot sets taken from the ``first_symbol`` latched at
       the strobe
     - fails: zone 0 tone 92 got 0xE9E9, expected 0xD500
   * - ``a1_parity_even``
     - the same with ``first_symbol`` 0, 2, 254, 6, 128 and 4
     - ``ZONE_INFO``, even zones sent exactly as in A0
     - passes, as the specification requires
   * - ``a1_flag``
     - a frame with 215 DL-MAP and 243 UL-MAP IEs, overflow by UL-MAP IEs
       read while the frame is still open, writes of 0x00, 0x7F, 0xFFFFFF7F
       and 0x80, overflow by DL-MAP IEs with a reserved word, overflowing
       words of a dropped frame and with no frame open, then one more
       overflow
     - flag 0 at the limit, set by either map, kept by writes with bit 7 at
       0, cleared alone by a write of 0x80 with ``desc_unknown`` kept, never
       set by discarded words
     - fails: ``STATUS`` reads 0x20, expected 0xA0, with the frame open
   * - ``a1_flag_resets``
     - an overflow, then ``rst_reg_n`` alone with an ``ID`` read after it,
       ``rst_ifft_n`` alone in mid-zone and ``rst_core_n`` alone, then an
       overflow after the core reset
     - flag kept through ``rst_reg_n`` and ``rst_ifft_n``, 0 after
       ``rst_core_n``, set again afterwards
     - fails: ``STATUS`` reads 0x02, expected 0x82, before and after
       ``rst_reg_n``
   * - ``a1_flag_sweep``
     - a ``STATUS`` read or write of 0x80 against an overflowing IE, see
       below
     - the outcome of every trial, the coincident cycle included
     - fails: read of ``STATUS`` 11 core cycles from the overflow, bit 7 is
       0, expected 1

The zones of ``a1_flag`` and ``a1_flag_resets`` all have an even
``first_symbol``, so that on A0 these runs fail on the flag and not on the
tones.

Overflow flag sweep
~~~~~~~~~~~~~~~~~~~

``a1_flag_sweep`` opens a frame and sends 215 DL-MAP IEs, which fill the
DL-MAP without overflow. Each trial then sends one more DL-MAP IE, which
raises ``msg_overflow``, into an idle descriptor link. The frame stays open
through all trials and is closed at the end, after which no further setting
of the flag is accepted.

The testbench numbers the rising edges of ``clk_core``. It takes the edge
``n`` at which the IE moves on the link from the falling edges before it,
and the edge that follows the ``clk_reg`` edge registering ``reg_req`` from
the rising edges before that ``clk_reg`` edge, so that no count is read in
the time step in which it changes. The figures below come from the
Riverside-DLMAP specification, sections Revision A1 and Resets.

.. list-table::
   :header-rows: 1

   * - Event
     - Rising ``clk_core`` edge
   * - the flag sets (``S``)
     - ``n + 4``
   * - the core performs the access (``A``), at the end of its cycle
     - the third after the ``clk_reg`` edge that registers ``reg_req``

A read performed at ``A`` returns the flag as it was before ``A``, and a
write of one at ``A = S`` leaves the flag set. With ``d = A - S`` the
expected outcomes are as follows.

.. list-table::
   :header-rows: 1

   * - Access
     - ``d <= 0``
     - ``d >= 1``
   * - read of ``STATUS``, bit 7
     - 0
     - 1
   * - write of 0x80, bit 7 read afterwards
     - 1
     - 0

The access request rises at the first falling ``clk_reg`` edge after 12 core
cycles of the trial, and the IE is placed 0 to 20 core cycles into it. Every
offset is tried with a read and with a write, at four phases of the register
clock. Each phase delays the trial by one more ``clk_reg`` cycle, which moves
the register clock 4.6 ns against the core clock. That makes 168 trials, 8 of
them with ``d = 0``. Over the four phases together, ``d`` from -2 to 2
must be seen for reads and for writes, or the run fails. The rule is on the
phases together because the four-state simulator orders the two clocks'
events differently and skips a distance at two of the phases.

A request and an event in the same core cycle cannot be told from one
another at the ports, as for the sweeps above, so the read half of the sweep
checks the set latency against the access latency, and the write half then
checks the outcome at ``d = 0``. A flag that the clear wins fails only at
``d = 0``, and a set one cycle late fails at ``d = 1`` for both reads and
writes.

Bad inputs
~~~~~~~~~~

Each A1 check was also run on the A1 RTL with one fault put in by hand. Each
fault failed the runs below and passed the others.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
     - First error
   * - clear wins over a set in the same cycle
     - ``a1_flag_sweep``
     - write of one to ``STATUS`` 0 core cycles from the overflow: bit 7 is
       0, expected 1 (once at each phase)
   * - flag set one cycle late
     - ``a1_flag_sweep``
     - read of ``STATUS`` 1 core cycles from the overflow: bit 7 is 0,
       expected 1
   * - any ``STATUS`` write clears the flag
     - ``a1_flag``
     - ``STATUS`` reads 0x02, expected 0x82, after a write of 0
   * - flag without the core reset
     - ``a1_flag_resets``
     - ``STATUS`` reads 0x80, expected 0, after ``rst_core_n``
   * - flag cleared by ``rst_ifft_n``
     - ``a1_flag_resets``
     - ``STATUS`` reads 0x02, expected 0x82, after ``rst_ifft_n``
   * - flag cleared by ``rst_reg_n``
     - ``a1_flag_resets``
     - ``STATUS`` reads 0x02, expected 0x82, after ``rst_reg_n``
   * - parity from bit 1 of ``first_symbol``
     - ``a1_parity_odd``, ``a1_parity_even``, ``a1_flag``,
       ``a1_flag_resets``
     - in ``a1_parity_even``, zone 1 tone 92 got 0xD500, expected 0x17E9
   * - parity from the live ``FRAME_CTX`` in place of the frame's context
     - ``a1_parity_odd``, ``a1_parity_even``
     - in ``a1_parity_even``, zone 0 tone 92 got 0xD500, expected 0xE917

The model tests of the A1 tree (``model/tests/test_gen_cases_a1.py``) check
that every zone of ``a1_parity_odd`` differs between the revisions and none of
``a1_parity_even`` does, that the two flag runs differ from A0 in
``STATUS`` bit 7 alone, and that the twelve runs keep the events of A0. In
that tree ``test_generated_cases_are_current`` fails, because
``tests/cases`` holds the A1 vectors.

Run times
~~~~~~~~~

The sign-off command plays the extra testbenches in its coverage and
mutant checks, and a release leaves them out, so ``make a1_benches`` plays
every run of every testbench of the A1 configuration in the four-state
simulator as well. In Verilator the four A1 runs of ``dlmap_tb``
take 10 to 12 s of simulation together and the seven runs of
``dlmap_directed_tb`` about 7 s, of which ``a1_flag_sweep`` takes about 1 s.
The twelve runs of the design's testbench take 24 to 28 s on A1.

Not covered
~~~~~~~~~~~

* A pulse in flight when ``rst_core_n`` falls, which the specification
  gives as lost.
* A clearing write cut by ``rst_reg_n``. The register reset sweep covers a
  cut write of ``BSID_LO`` only.
* The specification gives the access latency of the register port as two to
  three core cycles. The sweep uses the exact edge above, and its read half
  confirms it against the flag's own figures.

Revision B0
-----------

B0's RTL is A1's with the clock gating patch, and its sign-off
configuration names B0's own source tree, so the testbench runs, coverage,
mutants and the rtl check run on the gated RTL. The testbench stays as
locked. ``make b0_benches`` plays every run of both testbenches on it, and
``make b0_lockstep`` plays them again with the A1 RTL beside the B0 RTL on
the same inputs and compares all eight output ports of the two 100 ps after
each edge of each clock, with four-state compares (``checks/lockstep.py``
and ``tests/lockstep/lockstep_top.sv``). The A1 copy has every module and
package renamed, so that both designs stand in one simulation. ``make
b0_register_trace`` does the same for every register that both designs
have, each compared after the edges of its own clock once A1's value is
known (``checks/register_trace.py``). The registers are taken from B0's
synthesized netlist, so registers that synthesis removes are not compared.

.. list-table::
   :header-rows: 1

   * - Check on the B0 RTL
     - Result (run b0-gating-signoff)
   * - testbench runs, both testbenches and A1's extra runs
     - 23 of 23 pass
   * - lockstep with A1, ports
     - 23 of 23 runs, 6,081,518 compares, no mismatch
   * - register comparison with A1
     - 1,095 registers (10,522 bits) in 23 runs, 1,523,313,757 compares,
       no register differs
   * - lines and branches
     - 99.4% and 98.2%
   * - mutants, all and control logic
     - 28 of 30 and 19 of 20
   * - zone cycles, lanes, handoff cycles, zone total
     - 420, 8, 8 and 448, as for A1

The register comparison leaves out bits 61 to 36 of the descriptor input's
``skid_word`` and of its FIFO entries, which carry no field and have no
reader. It prints them with that reason, and no run drives them to another
value. The 20 flops that only B0 has (the 13 ``read_q`` flops,
``age_loaded``, and the encoder's ``u_order.tail``, ``u_store.shifted``,
``u_store.partial_loaded`` and ``interleaver_loaded``) are listed as not
compared. Both comparisons run at 100 ps after the edges of the zero-delay
RTL, so a change between edges is not seen, and they hold the scan inputs
at 0 as the testbench does, so scan mode and the gates' test enable are
left to the scan shift check on the final netlist.

The comparisons found two faults in earlier versions of the patch, both
mended in the RTL: use-based enables on 172 flops that held other values
than A1's in unread cycles, and the coded reader's ``read_addr`` and
``carry_word``, which have no reset but shared a gate that reset holds open,
so they loaded during reset. The check was seen to fail on a copy of B0
whose read-side ``read_addr`` was gated on ``issue``: 0 of 23 runs passed,
while the port lockstep passed on the same copy.

Survivors 7 and 8 over all modules are A1's mutants 8 and 10 above. Mutant
94 in control logic is new in the draw:

.. list-table::
   :header-rows: 1
   :widths: 6 22 22 50

   * - Mutant
     - Place
     - Change
     - Why no run catches it
   * - 94
     - ``enc_read_order``, the counters' reset
     - ``column`` is never reset
     - ``column`` is cleared at every ``start`` before the order reads it,
       and it feeds only the emitted chain and index, which are used beside
       the stage valid that ``busy`` gates.

The first version of the patch had one survivor of its own, mutant 33,
``state_next == READ`` stuck at 1 in the enable of the message assembler's
``read_word`` gate. Its only effect was that ``read_word`` cleared to zero
in idle cycles in which it held, and ``read_word`` is read only in ``READ``.
It is not drawn on the final patch. Sign-off's prover could not model that
first version, in which four arrays stood as memories under gated clocks,
and the check failed with 25 of 30 until the arrays were declared packed
(run b0-gating-function).

ECO 1 of B0
-----------

ECO 1's RTL is B0's with the third patch, and ``dlmap_b0_eco1`` names ECO
1's own source tree, so the testbench runs, coverage, mutants and the rtl
check run on the changed RTL. The model patch adds ``ZONE_LIMIT``,
``STATUS.zone_late`` and the new ``ID`` to the reference model, and its
generator ``gen_cases_eco1.py`` writes every earlier run again into ECO 1's
tree. ECO 1's model renumbers the clusters of the block's zone, the first
DL zone, without the offset of 13*``DL_PermBase`` (IEEE Std 802.16e-2005
section 8.4.6.1.2.1), while the model of A0, A1 and B0 keeps it, so a zone
with ``DL_PermBase`` 0 is the same in all four revisions. The model cannot
work out a zone's total, so it holds one measured figure: 448 cycles for
the workload's last zone (``DL_PermBase`` 29, odd ``first_symbol``), the
``ZONE_TOTAL_CYCLES`` that ECO 1's RTL gives at the end of run
``workload``. Elsewhere it checks ``zone_late`` only where the limit
decides it alone (0, below 420, or 0xFFFF), masking bit 6 otherwise. The
testbench patch takes the case path and the new ``ID``, and adds the
directed runs. ``eco1_limits`` and ``eco1_resets`` read
``ZONE_TOTAL_CYCLES`` after each zone, so the 448 itself is checked.

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench
     - Checks
   * - ``eco1_limits``
     - case-driven
     - limits 0, 447, 448 and 0xFFFF against the workload's 448-cycle zone,
       the clear by writing 1, the read-back with bits 31:16 at 0, ``ID``
   * - ``eco1_resets``
     - case-driven
     - each reset alone with the limit at 447 and the flag set
   * - ``eco1_registers``
     - directed
     - ``ID``, 0x16 and its upper bits, 0x17, a write of 1 to a clear bit 6
   * - ``eco1_zone_limit``
     - directed
     - a measured total against limits one below, equal and one above, 1,
       0xFFFF and 0
   * - ``eco1_flag_sweep``
     - directed
     - a write of 1 to bit 6 and a read of ``STATUS`` at every core cycle
       around the setting cycle, at five register clock phases, with a hit
       of the setting cycle required for both
   * - ``eco1_limit_sweep``
     - directed
     - a ``ZONE_LIMIT`` write swept across the zone-end cycle for three
       pairs of old and new limits, with a hit of that cycle required for
       each pair
   * - ``eco1_resets``
     - directed
     - each reset alone in mid-traffic, and an access in the first cycle
       after each release
   * - ``eco1_zone_abandon``
     - directed
     - ``rst_ifft_n`` at its minimum length at eleven points of a zone, from
       seven eighths of its total before the edge that counts it to eight
       edges after, with ``ZONE_LIMIT`` at 1 and one below the total and the
       flag clear or already set. ``ZONE_COUNT`` decides whether the zone was
       abandoned. The sweep runs on to the third edge after the pin, so the
       zone must be abandoned when the pin falls four edges or more before
       the counting edge. An abandoned zone leaves the flag,
       ``ZONE_TOTAL_CYCLES`` and ``ZONE_LIMIT``, and the next zone sets the
       flag.
   * - ``eco1_limit_reset``
     - directed
     - a ``ZONE_LIMIT`` write with ``rst_reg_n`` at its minimum length
       falling ahead of each rising ``clk_core`` edge from the request to
       past ``reg_ack``, at five register clock phases. The first read
       after the reset returns the new limit exactly when the pin fell after
       the commit point, the first rising edge after the ``clk_reg`` edge
       that registered ``reg_req``, and the old one otherwise. No
       ``reg_ack`` follows a pin that fell ahead of it, and the next write
       and read work.
   * - ``eco1_renumbering``
     - case-driven
     - one frame of two DL-MAP and two UL-MAP IEs with ``CONTROL`` 0x1,
       ``FRAME_CTX`` 0x00007800 (``DL_PermBase`` 30), ``PILOT_SEED`` 0 and
       ``tone_ready`` high, its tones with the clusters renumbered without
       the offset, ``ZONE_INFO``
   * - ``eco1_ignored_strobe``
     - directed
     - a frame of 8 DL-MAP and 3 UL-MAP IEs, then a strobe while
       ``CONTROL.enable`` is 0 with its UL-MAP IE and a reserved word with
       ``desc_last``, then a strobe after ``CONTROL.enable`` rises with one
       UL-MAP IE, at four spacings that put the accepted strobe 32 to 93
       core cycles after the first frame's last word. Both zones equal, tone
       for tone, the two frames played without the ignored strobe, with two
       frames accepted, none dropped and ``STATUS`` at 0
   * - ``eco1_stray_words``
     - directed
     - a UL-MAP IE and a reserved word, each alone after the last word of a
       frame of 11 IEs and ahead of the next strobe, taken 4 to 40 core
       cycles after that word and 1 to 40 cycles ahead of the strobe. Both
       zones equal the frames played without the word and ``STATUS`` stays
       0. A word taken in the strobe's cycle belongs to the new frame, so
       the UL-MAP IE joins its UL-MAP and the reserved word sets
       ``desc_unknown``
   * - ``eco1_early_word``
     - directed
     - a frame's first DL-MAP IE sent ahead of its strobe, 4 to 40 core
       cycles after the last word of the frame before and 1 or 40 cycles
       ahead of the strobe, and once with the assembler idle. The frame
       equals the one played without that word, and the one played with it
       when the word moves in the strobe's cycle
   * - ``eco1_permbase``
     - directed
     - one frame of 2 DL-MAP and 2 UL-MAP IEs at ``DL_PermBase`` 0, 30, 1
       and 17 with an even first symbol and every other context field 0,
       and at 0, 30, 7 and 31 with an odd first symbol, both bursts repeated
       and the control burst in boosted 16-QAM. Each data tone sits on the
       subcarrier that the testbench works out from the standard's
       permutation with the first DL zone's renumbering and carries the
       value of the same tone at ``DL_PermBase`` 0. Pilots, guards and DC
       equal those at ``DL_PermBase`` 0
   * - ``eco1_frame_queue``
     - directed
     - a frame of 120 DL-MAP and 120 UL-MAP IEs, seven more strobes right
       after its own (one accepted, six dropped), the one-word streams of
       frames 2 to 5 waiting in the FIFO while the first frame is assembled,
       a ninth strobe while frames 6 to 8 still await descriptors, and a
       tenth strobe once buffer 0 is free. The zones of frames 1, 2 and 10
       equal, tone for tone, their clean plays, ``FRAME_COUNTS`` reads 3
       accepted and 7 dropped, ``STATUS.frame_dropped`` is set and
       ``STATUS.desc_unknown`` is 0
   * - ``eco1_queue_depth``
     - directed
     - the same first frames, then eight frames open on the link while
       four ``desc_last`` words wait in the FIFO and the first frame is
       assembled, so that ``msg_frames`` holds 13, and a strobe while eight
       are open, which is dropped and not queued. ``msg_frames`` must reach
       13, and a later frame equals its clean play
   * - every run of ``make eco1_benches``
     - directed
     - with ``DLMAP_PROBES`` defined, an assertion that ``msg_frames`` never
       holds more than 13 frames and takes no push while it holds 13, and in
       ``eco1_queue_depth`` that it reaches 13. Sign-off's runs of the same
       testbench leave these out, since they read the RTL's hierarchy

``make eco1_lockstep`` plays, with the B0 RTL beside the ECO 1 RTL, the runs
whose zones all have ``DL_PermBase`` 0, that move no descriptor word with no
frame open and that give no strobe which B0 refuses, and compares all eight
outputs after each clock edge, excusing only the read data of ``ID`` and
0x16 from each such read's acknowledge to the next access.
``eco/eco1_lockstep.toml`` lists the runs it leaves out with their reasons,
and the check prints them and fails on a name that is no run of the
configuration. These are the runs of the new registers, every case-driven
run and ``context_write``, whose zones with ``DL_PermBase`` not 0 differ in
their tones and in the timing after them, the runs that move descriptor
words with no frame open, and the two runs of the frame queue. ``make
eco1_checks`` runs, on the ECO's final layout, the floorplan check against
the start database's utilization, the spares check, the scan shift with the
ECO's own chain listing, the clock and reset tree checks at both corners,
the enable check, the four-state runs and the two-step equivalence proof.
``eco/eco1_report.py`` compares the final DEF with B0's and fails on a start
cell moved, removed or resized to another footprint, on a net of B0 routed
again whose pins the ECO left, and on a difference between the removed fill
and the ECO's list.

.. list-table::
   :header-rows: 1

   * - Check on ECO 1
     - Result (run eco1-queue)
   * - testbench runs, both testbenches and the extra runs
     - 39 of 39 pass
   * - ``eco1_frame_queue``, ``eco1_queue_depth`` and the count of
       ``msg_frames``
     - both pass, ``msg_frames`` holding 9 and 13 frames at most; with a
       bound of 9 in a scratch copy the check fails ``eco1_queue_depth``,
       and on the RTL before the mend ``eco1_frame_queue`` fails with 461
       tones of the last zone wrong
   * - reset runs on the RTL, and ECO 1's sweeps on the final netlist
     - 18 of 18 pass, and the three sweeps pass on the final netlist
       (``ifft_reset_zone_end`` in 732.5 s)
   * - directed runs on the final netlist
     - ``eco1_zone_abandon`` passes in 971.8 s, ``eco1_limit_reset`` in
       30.4 s
   * - lockstep with B0, ports
     - 6 of 6 runs (33 of 39 left out), 604,459 compares, no mismatch,
       168,359 excused after ``rst_core_n``
   * - lines and branches
     - 99.2% and 97.8% by ECO 1's own testbench, 99.4% and 98.1% with
       the extra runs
   * - mutants, all and control logic
     - 93.3% and 95.0%: two survivors over all modules (``turbo`` of
       ``enc_read_order`` stuck at 1, a row compare of a crossbar queue's
       column gate), and in control logic mutant 95, B0's mutant 94
       (``column`` of ``enc_read_order`` never reset)
   * - zone cycles, lanes, handoff cycles, zone total
     - 420, 8, 8 and 448, as for B0
   * - faults planted in ``regs``
     - each of ten fails at least one run of the zone limit (run
       eco1-function)

``make eco1_benches_final`` plays ``eco1_zone_abandon`` and
``eco1_limit_reset`` on the final netlist with the kit's cell models,
zero-delay, from a random two-state start of ``dlmap``. From an unknown
start the tone stream of the netlist stays unknown after reset, because clock gates whose enables come from flops
without reset keep their gated clocks unknown.

ECO 1's copy of the testbench follows the specification of ECO 1 where it
differs from B0's. Its ``link_rules`` lets ``tone_valid`` stay high at the
first two rising ``clk_ifft`` edges after ``rst_core_n`` falls and requires
it low from the third, and keeps ``tone_held`` over those two edges. Its
``tone_scoreboard`` takes a tone that moves at those edges as the next tone
of the zone on the air and ends the zone after the second. Its
``reset_core_sweep`` accepts the row of the register access table in which
``reg_ack`` rises across the reset. An acknowledge that rises within 70 ns
of the pin belongs to an access that the core performed before the reset,
so a read returns the old value and a write reads back 0. The sweep must
see an acknowledge before the pin, across the reset and after it.

``eco1_limit_reset`` failed on ECO 1's RTL in release 1.5, when the
specification put the taking of a request two to three core cycles after its
registration. The write lands whenever ``rst_reg_n`` falls after the first
rising ``clk_core`` edge that follows the registration of ``reg_req``,
because from that edge the first synchronizer stage holds the request level.
The specification now puts the commit point at that edge, which all four
revisions meet, and the run judges it there and passes. It is played by
sign-off as one of ECO 1's extra runs. The same judgement on a ``BSID_LO``
write is ``reset_reg_commit`` of the reset runs below, on all four
revisions.

Reset-domain crossings
----------------------

``checks/reset_crossings.py`` reads a final netlist with the Liberty of its
cells and finds every reset-domain crossing in functional mode, with
``scan_en`` and ``scan_mode`` held at 0. For each flop and latch it takes the
set of reset pins that clear it at once, walking back from its clear or set
pin through logic and through the outputs of flops that are themselves
cleared at once, as a reset synchronizer's stages are. From every flop with
such a reset it traces forward through logic, clock gates and clock buffers
to the first flop or latch, clock gate enable, SRAM input pin or output
port, and a crossing is a reset that clears the source at once and not the
destination. An output port counts the resets of its receiver: ``tone_*``
``rst_ifft_n``, the register port ``rst_reg_n``, ``desc_ready``
``rst_core_n``. Each crossing must be named by an entry of
``checks/reset_crossings.toml`` with its class and written reason, and each
entry that applies to a revision must name a crossing there. The check fails
on an unnamed crossing, an entry that names none, a missing netlist or
Liberty, and a line or cell that it cannot read. ``make
reset_crossings_check`` runs it on the four final netlists within ``make
signoff``, and CI runs it on each final netlist that it builds. The counts
are of (reset, source flop, destination) triples, so a bus counts once a bit.

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 11 11 11 11

   * - Entry
     - Resets
     - Class
     - A0
     - A1
     - B0
     - ECO 1
   * - ``register_request``
     - rst_reg_n
     - synchronizer
     - 1
     - 1
     - 1
     - 1
   * - ``request_fields``
     - rst_reg_n
     - held
     - 2
     - 2
     - 2
     - 2
   * - ``message_assembly``
     - rst_core_n
     - held
     - 2,513
     - 2,513
     - 2,442
     - 2,508
   * - ``encoder_datapath``
     - rst_core_n
     - held
     - 1,075
     - 1,075
     - 1,073
     - 1,073
   * - ``core_buffers``
     - rst_core_n
     - held
     - 167
     - 167
     - 203
     - 203
   * - ``zone_fields``
     - rst_core_n
     - held
     - 214
     - 214
     - 214
     - 214
   * - ``register_read_data``
     - rst_core_n
     - held
     - 33
     - 33
     - 33
     - 33
   * - ``zone_sweep``
     - rst_core_n, rst_ifft_n
     - held
     - 87,950
     - 87,950
     - 87,814
     - 43,699
   * - ``coded_buffer_reads``
     - rst_core_n, rst_ifft_n
     - held
     - 20
     - 20
     - 60
     - 30
   * - ``read_side_pipeline``
     - rst_core_n, rst_ifft_n
     - held
     - 568
     - 568
     - 148
     - 77
   * - ``bank_write_port``
     - rst_core_n, rst_ifft_n
     - held
     - 32
     - 32
     - 32
     - 16
   * - ``bank_read_port``
     - rst_core_n, rst_ifft_n
     - held
     - 32
     - 32
     - 64
     - 32
   * - ``zone_abort``
     - rst_ifft_n
     - hazard
     - 12
     - 12
     - 17
     - -
   * - ``zone_registers``
     - rst_ifft_n
     - hazard
     - 40
     - 40
     - 40
     - -
   * - ``tone_stream``
     - rst_core_n
     - hazard
     - 39
     - 39
     - 39
     - -
   * - ``register_acknowledge``
     - rst_core_n
     - hazard
     - 3
     - 3
     - 5
     - -
   * - ``acknowledge_eco1``
     - rst_core_n
     - synchronizer
     - -
     - -
     - -
     - 1
   * - ``core_reset_level_eco1``
     - rst_core_n
     - synchronizer
     - -
     - -
     - -
     - 1
   * - ``symbol_pointers_eco1``
     - rst_core_n, rst_ifft_n
     - synchronizer
     - -
     - -
     - -
     - 6
   * - by class
     -
     - synchronizer
     - 1
     - 1
     - 1
     - 9
   * - by class
     -
     - held
     - 92,606
     - 92,606
     - 92,085
     - 47,887
   * - by class
     -
     - hazard
     - 94
     - 94
     - 101
     - 0
   * - by reset
     -
     - ``rst_core_n``
     - 48,345
     - 48,345
     - 48,068
     - 47,781
   * - by reset
     -
     - ``rst_ifft_n``
     - 44,353
     - 44,353
     - 44,116
     - 112
   * - by reset
     -
     - ``rst_reg_n``
     - 3
     - 3
     - 3
     - 3

The counts of A0, A1 and B0 come from run reset-crossings and ECO 1's from
its layout of run eco1-queue. The descriptor link's masked FIFO entries join
``message_assembly``, the strobe's room no longer comes from the frame
queue's count, which takes 54 crossings out of it, and the tied renumbering
leaves ``zone_sweep`` 216 crossings fewer. The four hazards of A0, A1 and B0 are the errata of the integration notes
(Riverside-DLMAP integration notes, section Errata of the released
revisions). In ECO 1 the zone sweep, the read side and the acknowledge
synchronizer are cleared on edges of their own clocks, so those crossings
are gone, and what is left of them is the first stage of a synchronizer:
the acknowledge level, the core reset level into ``u_reset_answer`` and the
two Gray symbol pointers. The IFFT reset then crosses only into the read
side's own no-reset registers and the banks' port B. Two groups hold on an
assumption about the macros rather than on the RTL: a write enable or read
enable that falls in a port's setup window cuts that one access at a stable
address and disturbs no other word. The zone sweep's held entry spans whole
units, so a new crossing inside a unit in a later layout would be taken by
it without review. The bad inputs of the check are in section Project
checks.

Reset runs
----------

The reset testbench ``dlmap_reset_tb`` judges each reset at its minimum
length (44.64 ns for ``rst_core_n`` and ``rst_ifft_n``, 80 ns for
``rst_reg_n``) in mid-traffic against the Riverside-DLMAP specification,
section Resets. ``eco/reset_bench.patch`` adds it to a copy of each
revision's sources in ``build/reset_runs/REV/src``, so it runs with that
revision's ``link_rules`` and ``tone_scoreboard``, and ``+revision=REV``
picks the outcomes where ECO 1's differ. Each run starts as the directed
testbench does, and pins fall 1 ns after a falling edge of a clock. Every
zone comes from an empty frame with ``FRAME_NUMBER`` 0 and every register at
its reset value but ``CONTROL`` and ``FRAME_CTX``, so a run expects one of
three zones (``FRAME_CTX`` 0, 0x00120C00 and 0x002C58E2, each with an even
``first_symbol``, so that all revisions send the same pilots). ECO 1 sends
the data tones of the two zones with ``DL_PermBase`` not 0 elsewhere, and
``model/gen_reset_zone.py --revision ECO1`` writes its tones. The script
writes each revision's tones from the reference model, and
the run plans the order of zones in the scoreboard, each zone either
possibly lost or required whole.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Drives
     - Checks
   * - ``reset_reg_commit``
     - a ``BSID_LO`` write with ``rst_reg_n`` falling after each falling
       ``clk_core`` edge from the request to past ``reg_ack``, at five
       register clock phases
     - the write lands exactly when the pin falls after the commit point,
       no ``reg_ack`` follows a pin ahead of it, the next access works
   * - ``core_reset_access``
     - a ``BSID_LO`` write and a read of a non-zero value with
       ``rst_core_n`` in each core cycle of the access, and the read again
       in each register cycle
     - each outcome is a row of the register access table with exact data,
       and the rows of the revision are all seen
   * - ``core_reset_tones``
     - ``rst_core_n`` in each ``clk_ifft`` cycle of 24 about the boundary of
       symbols 0 and 1, again with ``tone_ready`` low from two cycles ahead
       of the pin to the third edge after it, the same about the boundary of
       symbols 2 and 3, and every 61st cycle of symbol 0
     - every tone taken, the edge at which ``tone_valid`` is low (the
       first after the pin, or the third in ECO 1, with a held tone kept at
       the first two), the next zone whole from ``tone_first``
   * - ``ifft_reset_tones``
     - ``rst_ifft_n`` in the same cycles of symbols 0 and 1
     - ``tone_valid`` low at the first edge, the next zone whole
   * - ``handoff_resets``
     - each reset in each core cycle from 16 before to 8 after the first
       tone of a zone, across the first symbol that the core releases and
       the read side takes
     - the next zone whole from ``tone_first``
   * - ``ifft_reset_zone_end``
     - ``rst_ifft_n`` ahead of each rising ``clk_core`` edge from 12 before
       the edge that counts the zone to 8 after it, ``ZONE_LIMIT`` at 1 in
       ECO 1
     - ``ZONE_COUNT``, ``ZONE_TOTAL_CYCLES``, ``ZONE_CYCLES`` and
       ``STATUS.zone_late`` all from before or all of the zone,
       ``ZONE_INFO`` of the zone, ``HANDOFF_MAX`` 0, the count against the
       pin's edge, the next zone whole
   * - ``coded_buffer_resets``
     - ``rst_ifft_n`` ahead of each rising ``clk_core`` edge from 8 before
       to 8 after the take of a full coded buffer, once alone and once with
       the other buffer full behind a zone that ``tone_ready`` holds, then
       at five phases with both buffers full behind the held zone
     - the frame taken is sent whole or lost against the pin's edge, the
       next frame follows whole, the older of two full buffers is sent
       first, ``ZONE_COUNT`` and ``ZONE_INFO``
   * - ``forced_hold_rdata``
     - the read of ``core_reset_access``, with ``u_reg_if.hold_rdata``
       forced to 0xDEADBEEF for one ``clk_reg`` cycle from the edge at which
       the core reset reaches the register side
     - as ``core_reset_access``
   * - ``forced_read_side``
     - ``rst_core_n`` and ``rst_ifft_n`` in 12 cycles about a symbol
       boundary with ``tone_ready`` paused, the read side's ``read_addr``,
       tags and skid entries forced to all ones for one ``clk_ifft`` cycle
       from the edge at which the reset reaches the read side
     - as ``core_reset_tones``
   * - ``forced_request_fields``
     - the writes of ``reset_reg_commit``, with ``u_reg_if.cfg_we``,
       ``cfg_addr`` and ``cfg_wdata`` loaded from the pin with the access
       that the host holds, whenever ``reg_req`` is high at the pin
     - as ``reset_reg_commit``
   * - ``forced_message_assembly``
     - ``rst_core_n`` at 9 points over message assembly, with
       ``header_fields0``, ``header_fields1``, ``element`` and ``read_data``
       of ``u_msg_asm`` and ``skid_word`` of ``u_desc_in`` forced to all ones
     - the registers after the reset, the next zone whole from
       ``tone_first``
   * - ``forced_encoder_datapath``
     - ``rst_core_n`` at 10 points over encoding, with ``param``,
       ``u_source.word``, ``u_cc.history``, ``u_writer.word`` and
       ``u_writer.write_data`` of ``u_encoder`` forced to all ones
     - as ``forced_message_assembly``
   * - ``forced_core_buffers``
     - ``rst_core_n`` at 10 points over assembly and encoding, with a write
       of all ones forced on ``u_msg_buf0``, ``u_ctc_buf`` and
       ``u_coded_buf0`` at their current addresses
     - as ``forced_message_assembly``
   * - ``forced_zone_fields``
     - ``rst_core_n`` in each of 5 core cycles about the zone start, with the
       zone field registers of ``u_coded_reader`` (``zone_permbase`` to
       ``zone_pilot_seed``) forced to all ones
     - as ``forced_message_assembly``
   * - ``forced_zone_sweep``
     - each reset at 10 points over the zone sweep, with ``read_addr``,
       ``carry_word``, the four ring words and ``lane_bits`` of
       ``u_coded_reader``, the bank, address and tone outputs of lane 0 and
       the address and tone of crossbar stage 0 forced to all ones
     - as ``forced_message_assembly``
   * - ``forced_coded_buffer_reads``
     - each reset at 10 points over the zone sweep, with a read of the
       complemented address forced on each coded buffer that the coded
       reader owns
     - as ``forced_message_assembly``
   * - ``forced_bank_write_port``
     - each reset at 10 points over the zone sweep, with a write of 0xFFFF
       forced on port A of ``u_bank0`` at its held address
     - as ``forced_message_assembly``
   * - ``forced_bank_read_port``
     - ``rst_core_n`` and ``rst_ifft_n`` in 12 cycles about tone 512 of
       symbol 0, with a read of address 511 forced on port B of every bank
     - as ``core_reset_tones``

A forced register is held for one cycle of its clock from the edge at which
the reset reaches it and then released. That edge is the first after the
pin, and the third in ECO 1 for the zone sweep after ``rst_ifft_n`` and for
the read side after ``rst_core_n``. An SRAM input is forced from the pin or
the edge before, whichever is later, so that the macro takes the wrong
access at that edge.
``forced_request_fields`` forces no arbitrary value but the fault that the
crossing allows. Clearing ``request_level`` and ``reg_ack`` can clock the
gate of the request fields once at the pin while ``reg_req`` is high, and
the fields then load what the host holds with ``reg_req``.

The runs over a frame's way to the air first locate, on one frame, the core
cycles after the last descriptor in which ``assembling``, ``encoding``,
``zone_start`` or ``sweeping`` is high (1 to 39, 41 to 1,270, 1,272 and
1,272 to 1,733), and spread the pins from two cycles ahead of the first to
two after the last. After a core reset ``CONTROL`` and ``ZONE_COUNT`` read 0,
and after ``rst_ifft_n`` ``CONTROL`` keeps its value. The next frame then
arrives whole from ``tone_first``, with ``ZONE_INFO`` of its zone, the
levels of ``STATUS`` at 0 and, after a core reset, ``ZONE_COUNT`` 1.

The edge that counts a zone and the edge that takes a coded buffer are
located first by reads of ``ZONE_COUNT`` and of ``ZONE_INFO``, which return
the value from before the edge when they meet it. The edge moves with the
phases of the three clocks, and a read is placed only to within a register
cycle, so the reads at five register clock phases give a range of edges
(1,732 to 1,736 core edges after the last descriptor for the count, 1,271 to
1,275 for the take of a lone buffer). In A0, A1 and B0 the zone is counted,
and the frame lost, exactly when the pin falls after the edge. In ECO 1 the
sweep runs on to the third edge after the pin, so the same happens when the
pin falls up to two edges ahead of it. A trial fails when its outcome lies
outside what the range allows, and a sweep that does not cross fails.

Forced runs model a clear that the released revisions can take between
clock edges, which zero-delay RTL simulation shows only as a clear at one
edge. They run on A0, A1 and B0, whose pins clear the synchronized resets
of the zone sweep, the read side and the acknowledge synchronizer at once,
and fail there as listed misses. ECO 1 takes each of these resets through
its own synchronizer and has no such crossing, so they are not played on
it.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Run
     - Reset and window
     - Seen at the ports and registers
   * - ``hazard_zone_end``
     - ``rst_ifft_n`` at the edge that counts a zone, ``ZONE_COUNT`` taken
       and the totals not
     - ``ZONE_COUNT`` 1 with ``ZONE_TOTAL_CYCLES`` and ``ZONE_CYCLES`` 0
   * - ``hazard_reg_ack``
     - ``rst_core_n`` at the ``clk_reg`` edge at which the register side
       takes the acknowledge of a read
     - ``reg_ack`` high for one cycle with read data 0x6A5A0000 for a
       ``BSID_LO`` of 0x6A5AA5A6, then again after the reset
   * - ``hazard_tone``
     - ``rst_core_n`` at a rising ``clk_ifft`` edge in mid-zone, the tone
       register cleared and ``tone_valid`` not
     - tone 1124 moves as 0x0000 where the zone holds 0xE9E9, with
       ``tone_valid`` high while ``rst_core_n`` is low

``make reset_runs`` plays every run on the RTL of the four revisions, and
``make reset_runs_REV`` on one. The forced runs reach into the RTL's
hierarchy, so ``make reset_runs_eco1_final RESET_NETLIST=PATH`` plays only
``reset_reg_commit``, ``core_reset_access`` and ``ifft_reset_zone_end`` on a
final netlist of ECO 1, zero-delay from a random two-state start, with
``DLMAP_NETLIST`` defined.

.. list-table::
   :header-rows: 1

   * - Revision
     - Runs
     - Time in the simulator
   * - A0
     - 18 of 18 pass, 3 listed misses
     - 131 s
   * - A1
     - 18 of 18 pass, 3 listed misses
     - 121 s
   * - B0
     - 18 of 18 pass, 3 listed misses
     - 222 s
   * - ECO 1
     - 18 of 18 pass
     - 238 s

Not covered by the reset runs:

* Frames with descriptors, and ``tone_ready`` patterns other than the pauses
  above.
* Forced values in the lanes and crossbar stages other than the first, in
  the crossbar queues, in banks other than ``u_bank0`` on port A, and in
  ``u_msg_buf1``.
* Request fields that load anything but the access that the host holds.
* The forced runs on a final netlist. ECO 1's final netlist plays
  ``reset_reg_commit``, ``core_reset_access`` and ``ifft_reset_zone_end``,
  which pass (649 s for the zone end sweep), and the netlists of A0, A1 and
  B0 play none of the reset runs.

Project checks
--------------

The sign-off command judges the design, and a few short scripts of the
project cover what it does not measure. Each is run by ``make ci`` and
``make signoff``, the A1 ones on A1 as well (``make a1``), the layout ones
on B0 as well (``make b0``), and was seen to fail once on the bad input in
the last column.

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
     - utilization within one point of the outline's planned figure (62% for
       A0, 69% for B0), die aspect 1.58 to 1.62, keep-outs, pin edges, macro
       orientation, the 16 chains and their clock domains, routing layers
     - a flipped macro, a pin on the wrong edge, a broken chain, a layer above
       Metal5, a missing file, and B0's placed design held to A0's planned
       62%: "utilization 0.688 over the planned 0.620"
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
   * - ``checks/reset_tree.tcl``
     - depth, insertion, recovery and removal of each synchronized reset's
       tree at the slow and fast corners, every tree net routed, and a bypass
       mux that passes the synchronizer when ``scan_mode`` is low, also where
       synthesis selects it through an inverter (B0)
     - a copy of the routed layout with the wires of one leaf net of the core
       reset removed: "rst_core_tree_1_1 has no wires", and a copy of the
       routed B0 layout with the two inputs of the zone reset's bypass mux
       swapped: "_041166_ passes the synchronizer only in scan mode"
   * - ``checks/benches.py``
     - every run of the design's testbench and of each extra testbench of a
       configuration ends in BENCH PASS in the four-state simulator, which a
       release needs because it leaves the extra testbenches out
     - the A1 benches and vectors on the A0 RTL: 7 of 23 runs passed, the
       first failing at tone 92 of the first odd zone
   * - ``checks/gds_xor.py``
     - the A0 and A1 GDS equal on every layer through Cont, and the metal and
       via layers that differ, with their shape counts
     - a copy of the A0 GDS with one ``sg13g2_nand2_1`` moved by one site:
       Activ, GatPoly, Cont and pSD differ
   * - ``checks/spares.py --max-used``
     - on A1, the spare cells used and left, at most the 13 that the ECO
       connects
     - the A1 DEF held to none used: "13 spare cells are connected"
   * - ``checks/lockstep.py``
     - every run of both testbenches with the A1 RTL beside the B0 RTL: every
       output equal after each clock edge
     - B0 with ``reg_rdata`` loaded one ``clk_reg`` edge late: 0 of 23 runs
       passed, 930 mismatches
   * - ``checks/register_trace.py``
     - every register that B0 and A1 both have equal after each edge of its
       own clock, in every run of both testbenches
     - B0 with the read side's ``read_addr`` gated on ``issue``: 0 of 23
       runs passed, ``u_read_side.read_addr`` differs
   * - ``checks/gate_enables.tcl``
     - the enable of every clock gate meets setup against the gate's own
       clock on the routed layout, func mode, slow corner
     - the B0 layout timed at a core period of 5.5 ns: 182 of 379 enables
       negative, worst -2.003 ns
   * - ``checks/gating_report.py``
     - every flop's clock traced to its port in a final netlist: flops gated
       and ungated by unit and group, and the power of each part from the
       power check's table by instance
     - an unparsed netlist statement, a cell missing from the power table,
       an unreadable power value and a clock net with no driver
       (``tests/checks``)
   * - ``checks/current_density_grid.py``
     - every supply segment and via array of the final layout within the
       technology LEF's average current density limit, on sign-off's IR
       currents of ``VDD`` and ``VSS`` (all four in ``make signoff``, ECO 1
       in ``make ci``)
     - a copy of ECO 1's ``VSS`` currents with the worst Metal1 segment
       raised ten times: "over the limit: VSS Metal1 at (2142.79, 601.08):
       0.3303 mA against 0.2600 mA" (``make current_density_probe``), and
       a segment raised past its limit, a via array over its cuts, a layer
       without a limit, a missing file, an unparsed line and a segment off
       the database (``tests/checks``)
   * - ``checks/current_density_nets.py``
     - every routed signal and clock net's average current bound within the
       limit of its narrowest wire or via, or of each segment where the
       bound is over, on sign-off's extraction and workload activity
       (all four in ``make signoff``, ECO 1 in ``make ci``)
     - a copy of ECO 1's activity with the core clock ten times faster:
       "4 nets over their limit, worst clknet_3_1__f_clk_core at 1.183"
       (``make current_density_probe``), and a net over its limit after the
       segment judgement, a layer without a limit, missing and empty files,
       unparsed DEF, SPEF and activity lines, missing sections, an unrouted
       net, a load without capacitance and a clock pin off the traced trees
       (``tests/checks``)
   * - ``eco/eco1_report.py``
     - ECO 1's final DEF against B0's: no start cell moved, removed or
       resized to another footprint, no B0 net routed again unless its pins
       changed, and the removed fill equal to the ECO's list
     - a copy with ``u_regs.ctl_enable`` moved one site: "1 start cells
       moved", and a fill list short of 14 names
   * - ``eco/eco1.tcl`` window check
     - every new clock sink inside the arrivals of B0's sinks at the slow
       corner, and at most 0.2 ns of slew at every load of a tapped net
     - a version of the ECO that left its cells up to 340 um from their
       targets: new sinks up to 2.669 ns against B0's 2.328 ns
   * - ``checks/lockstep.py --excuse-read``
     - as above, with the read data of the given addresses excused from
       each such read's acknowledge to the next access
     - ECO 1 against B0 without the excuse: ``regaccess`` fails on its
       first read of ``ID``
   * - ``make a1_equivalence``
     - the patched RTL proved equal to its synthesis, and A1's final netlist
       proved equal to that synthesis
     - the A0 final netlist against the A1 synthesis: no relation found, so
       the proof fails

``make release_function`` is run before a release and is not part of
``make ci``. It failed once on a copy of the project whose testbench kept
only the ``workload`` and ``reset_all`` runs, which catch 23 of the 30
mutants.

Equivalence
-----------

The sign-off command's rtl check compares every register of the final
netlist with the RTL, and its equiv check compares each one with the
synthesized netlist. The project's own proof (``make equivalence``)
compares the final netlist with the RTL at the 53 outputs and the 2,250
macro input pins, with ``scan_en`` and ``scan_mode`` at 0 and the registers
free, so it proves the design's behaviour at its ports and macros but no
register by name.

In the release runs of A0 the rtl check proves 33,145 of its 33,146 compare
points and prints the last as resting on 20,000 random cycles.

.. list-table::
   :header-rows: 1

   * - Point
     - rtl check
     - What else covers it
   * - next state of ``u_msg_asm.u_prefix.slots[0]``, A0
     - undecided at the solver's conflict limit, no difference in its random
       cycles
     - the equiv check proves the register equal to the synthesized one, and
       the project's proof covers it through ``prefix[11:4]``, which is
       written to the message buffer

``slots`` is an 8-bit register without reset that loads every cycle with
bits 19 to 12 of ``rounded * 683``, the slot count of the frame prefix, and
``slots[0]`` depends on the 11 bits of ``rounded`` alone. Synthesis builds
that bit from 127 gates that share little structure with the adders that
the check reads from the RTL, and the check's solver stops at its conflict
limit on it while it proves the wider cones of bits 1 to 6. A1 has the same
cells, and its rtl check proves every point, so the open point comes from
the solver's run and not from the logic. No project check proves the
register by name, so as a register compare point of A0 it rests on the
rtl check's random cycles.

Hand-off view checks
~~~~~~~~~~~~~~~~~~~~

``make abstract_antenna_check`` runs ``checks/abstract_antenna.py`` on the
LEF view of each revision. It works every figure of the Riverside-DLMAP
integration notes, section Antenna figures, again from the final DEF's
components, nets and routing and from the cell and SRAM LEFs, and fails on a
signal pin missing from the view, a statement missing or left over, a gate or
diffusion area off by more than the last decimal and a metal area off by
more than 0.1% or 0.001 um^2, whichever is larger. A missing file or a line
of the view or of the DEF's routing that it cannot read fails it too. The
four views agree exactly. ``make antenna_top`` places A0's view in a top
with one driver and a Metal3 run of 406.9 um into ``desc_data[0]``, joined
to the driver over a short Metal4 bridge, so that on Metal3 the run sees the
pin's gate area of 0.1807 um^2 and no diffusion. The chip's check must find
it over Metal3's cumulative ratio of 200 with the gate area (467.4) and must
leave the net unchecked without it.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input that failed it
   * - ``checks/abstract_antenna.py``
     - every antenna figure of each LEF view, worked again from the DEF and
       the LEFs
     - A0's view with the gate area of ``desc_data[0]`` raised to 0.190700:
       "desc_data[0]: ANTENNAGATEAREA 0.190700, expected 0.180700", and a
       missing pin, a missing cut area, a missing file, an unparsed line of
       the view and of the DEF (``tests/checks``)
   * - ``make antenna_top``
     - the chip's antenna check finds the long run into ``desc_data[0]``
       with the pin's gate area and leaves it unchecked without it
     - A0's view with the gate area of ``desc_data[0]`` raised to 10 um^2:
       no violation with the gate area, so the target fails
   * - ``checks/timing_view.py``
     - chosen arcs of every functional and shift-mode timing view against
       flat timing of the layout at the view's corner and mode, within 5 ps
       of the timer that wrote the view
     - a fast view written with two corners loaded: "desc_ready
       clock_to_output_late against clk_core: view 2.4700 ns, flat 1.0206
       ns, +1449.4 ps", a slow view relabelled as fast, a functional view in
       place of the shift view, a missing view
   * - ``checks/power_table.py``
     - each corner's power and ir runs passed and ran at that corner, and
       the table's parts add up to the total
     - the typical run given as the fast one: "the power run is not at
       corner fast_1p32V_m40C", a failed check, a run without SRAMs, a
       missing folder (``tests/checks``)
   * - ``checks/benches.py --miss``
     - a listed miss is played and must fail, with its row
       ``benches_REVISION_TEST`` in ``signoff/pending``
     - a passing run listed as a miss: "passes, so its pending row and
       --miss must go", a miss without its row or with the row of another
       revision, and a row in the old form with colons
       (``tests/checks/test_benches.py``)
   * - ``checks/reset_crossings.py``
     - every reset-domain crossing of a final netlist named by an entry of
       ``checks/reset_crossings.toml``, and every entry naming one
     - the entry ``register_acknowledge`` removed on A0: "unlisted crossing
       rst_core_n: u_reg_if.u_sync_acknowledge.bits_sync -> u_reg_if.reg_ack
       (cleared by rst_reg_n)", an added entry that matches nothing, a
       netlist cut short ("netlist ends early"), the two-port SRAM's
       Liberty left out, a missing netlist, an unparsed line, an unknown
       cell and a path that scan_mode gates off
       (``tests/checks/test_reset_crossings.py``)


Open items
----------

These items remain open after ECO 1's mends of the descriptor link, the
cluster renumbering and the frame queue (run eco1-queue). Each names the run
or section that holds its figures.

Errata of A0, A1 and B0
~~~~~~~~~~~~~~~~~~~~~~~

A0, A1 and B0 keep the three faults of the function that ECO 1 mends, the
descriptor words that move with no frame open, the renumbering with the
offset of 13*``DL_PermBase`` and the frame queue that refuses a strobe while
fewer than eight frames await descriptors, with what the MAC and firmware do
about them.
They also keep the four reset-domain hazards of their released RTL
(entries ``zone_abort``, ``zone_registers``, ``tone_stream`` and
``register_acknowledge`` of the crossing check). Each needs a reset pin to
fall within the setup and hold window of one clock edge, and the integration
notes list the window, what is seen and what the chip or firmware does
(Riverside-DLMAP integration notes, section Errata of the released
revisions). The runs ``hazard_zone_end``, ``hazard_reg_ack`` and
``hazard_tone`` model the mixed capture by forced values and stand as nine
listed misses in ``signoff/pending`` (run reset-crossings). Zero-delay
simulation cannot show the window itself, so these runs show the outcome of
a capture that the window allows and not its likelihood.

Clock gating of A0, A1 and B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A0 and A1 keep the clock gating of release 1.0, because they are shipped
silicon. In the release 1.1 run, 1,823 of their 10,407 flops take their
clock with no gate and draw 8.86 mW of A0's 18.41 mW on the workload, and
the 391 clock buffers above the gates draw another 5.69 mW (run
b0-gating-baseline).

B0 leaves 141 flops ungated: 105 spare flops, 26 synchronizer stages, the
strobe pin capture and the message assembler's ``port_addr``, which changes
in 69,661 of the workload's 69,882 core cycles. Their power is 0.75 mW (run
b0-gating-signoff), and the specification gives the reason for each group
(Riverside-DLMAP specification, section Clock gating of B0). ECO 1's 17
zone-limit flops and 18 frame queue flops are all gated, and its four open
frame count flops are not, so ECO 1 leaves 148 flops ungated at
0.79 mW (run eco1-queue).

Mutants and equivalence
~~~~~~~~~~~~~~~~~~~~~~~

Mutants survive on A0 and A1 as in release 1.1, four of the 30 drawn over
all modules, the most that the bar allows, and one of the 20 in control
logic. On B0 two and one survive, and on ECO 1 the same three.
None of them changes a port in a run that keeps to the specification, so no
test catches them (sections Coverage and mutants, Revision B0 and ECO 1 of
B0).

One of the 33,146 compare points of the sign-off's rtl check of A0, the
next state of ``u_msg_asm.u_prefix.slots[0]``, is not proved. Its solver
stops at its conflict limit on the 127 gates that synthesis builds for that
bit of the frame prefix's slot count, and the point rests on its 20,000
random cycles. A1's rtl check proves the same cells, the equiv check proves
the register equal to its synthesis, and the project's own proof covers it
only through the prefix written to the message buffer, not by name (section
Equivalence).

The project's equivalence proof takes the reference's x values as
don't-care. They come from reads one row past the end of the crossbar
queues' three rows, which the design never makes, and from choices that no
arm selects. A strict proof register by register would need those reads
guarded and the unread descriptor, context and CTC read bits removed from
the RTL, which is frozen. A1's, B0's and ECO 1's final netlists are proved
against their synthesis, which is proved against their RTL, because the
direct proof found no relation in its budget (Tools, sections Equivalence
and Revision B0).

Clock tree, routing and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B0's tree is built for skew alone and evened out on the routed wires,
because no narrower choice of buffer sizes met the skew limit with margin
(run b0-gating-tree). It leaves the crossbar queues' gate enables with the
least setup slack of the block, +0.099 ns after the ECO, which repairs them
from a miss of 0.47 ns. ECO 1 keeps that tree.

B0's global routing ends with 4 gcell edges one track over their adjusted
capacity, all with free tracks, and detailed routing has no violation (run
b0-gating-signoff).

The flow's shift-mode hold repair on the global routes does not time the
scan inputs, because the functional constraints' disable of those checks
stays when the shift constraints are sourced over them. A0 and A1 are kept
as released, with +0.054 ns of hold at sign-off on a scan chain head. B0's
routed-database ECO lifts the disable and repairs those paths (run b0-eco).

ECO 1
~~~~~

ECO 1's frozen comparison excepts the 49 cells that the clock tree gains
(the zone limit's 17 flops, 2 gates and 2 leaf buffers, the 3 third reset
stages, the 4 flops of the open frame count, and the frame queue's 18 flops,
gate and 2 leaf buffers), not the removed fill and the drivers of the tapped
clock nets as its plan asked. The frozen check reports neither fill, which
has no signal pin, nor a driver that keeps its place and input, and it fails
on an exception that matches no change. The ECO lists the
1,436 fill cells it removed, and its report compares them
with both DEFs (design review row E5, runs eco1-layout, eco1-signoff,
eco1-resets, eco1-mends and eco1-queue).

ECO 1 taps one load of a core reset leaf through a head buffer and three
group buffers, and the frame queue's flops take buffers of their own, so the
core reset tree is two levels deeper at the new flops (depth 6, insertion
1.992 ns against 1.406 ns, recovery +4.691 ns, run eco1-queue). The
block's worst hold is +0.057 ns (shift mode, fast corner, run eco1-queue),
against B0's +0.099 ns, on the scan path from the IFFT domain's third reset
stage to ``u_read_side.subcarrier[8]``. The third stage took the nearest
IFFT leaf with a free load, so the path crosses from one leaf to another.
Before the reset stages it was +0.084 ns (runs eco1-layout, eco1-signoff,
eco1-resets and eco1-mends). The frame queue's scan path from
``entry_high[8]`` to ``read_index[3]`` follows at +0.071 ns.

The lockstep of ECO 1 with B0 plays 6 of its 39 runs,
604,459 compares, against 23 runs and 6,081,518 compares
before the mends, because every case-driven run has a zone with
``DL_PermBase`` not 0 and ECO 1's tones then differ by design. It compares
no case-driven run, and its tone streams come from empty frames alone. The
directed runs of the descriptor link compare each zone with the same frames
played on the same RTL without the stray words, so a fault common to both
plays is left to the case-driven runs. They find the window only where a
word waits in the FIFO: on the RTL before the mend a stray word failed with
the next strobe up to about 64 core cycles after the frame's last word and
passed from 70, so their points past that, and the points in the strobe's
own cycle or with the assembler idle, pass either way. ``eco1_permbase``
checks each data tone against its place at ``DL_PermBase`` 0 and the
testbench's reading of the permutation, and not the pilots' signs against
the pilot sequence.

The bound of 13 frames in ``msg_frames`` rests on the reasoning of the
specification (section ECO 1 of B0) and on the directed testbench's
assertion, not on a formal proof. The assertion reads the count by its
hierarchical name, so it holds only in the project's own RTL runs of that
testbench (``make eco1_benches``), and only ``eco1_queue_depth`` takes the
count to 13. Sign-off's runs, the case-driven runs, the final netlist runs
and the lockstep do not check it, and without the count check
``eco1_queue_depth`` passes on the RTL before the mend as well, whose
refused strobes leave no words to pair wrongly in that run. The two runs of the
frame queue compare each zone with a clean play on the same RTL, so a fault
common to both plays is left to the case-driven runs. Neither run gives a
strobe in the port cycle of the ``desc_last`` that ends one of eight open
frames, which ECO 1 counts as dropped.

ECO 1's holds of the reset stages are not bypassed in ``shift`` mode, where
they follow the second stages' scan data and no port is read. Its lockstep
with B0 excuses the tone stream to the third ``clk_ifft`` edge after
``rst_core_n`` falls, the tone word while neither design offers a tone until
the next tone, and the register port until the first access after the
release. Most of the 168,359 excused comparisons are idle
tone words. The forced-value runs reach into the RTL's hierarchy and are not
played on the final netlist, which plays the three sweeps
``reset_reg_commit``, ``core_reset_access`` and ``ifft_reset_zone_end`` and
the two reset runs of ECO 1's directed testbench.

Hand-off views
~~~~~~~~~~~~~~

The shift-mode timing views keep the functional inputs' setup and hold
arcs, and their minimum periods equal the functional ones, because a scan
flop's data checks stand whatever its scan enable. ``scan_en`` has no arc in
any view. Against sign-off's timer the early clock to output of
``scan_out[14]`` on B0 and ECO 1 at the slow corner is 7.5 ps later in the
view, which is optimistic for hold at the chip, while the view check judges
each view only against the timer that wrote it and only at bit 0 of each
bus, with no check of the clock tree, period, pulse width or reset arcs.

The antenna figures count a gate from the pin's layer and diffusion from the
net's top layer, and each layer's metal is the whole net's on that layer, so
they err towards a violation. The cumulative ratios that the layout tool
writes are kept and are not checked. The abstract's antenna script walks the
wires with an odb iterator that the installed OpenROAD's Tcl lacks, so it
runs in the layout tool alone (Tools, section Hand-off views).

The power of each corner comes from sign-off's power and IR checks run at
that corner, with the typical run's activity, since the workload is
simulated without delays, so glitches are counted at no corner. Sign-off
itself judges the typical corner only (run power-corners).

Current density
~~~~~~~~~~~~~~~

Both current density checks read the technology LEF's average limits only,
so RMS and peak current are not judged. They read the cut layers' values per
cut. The LEF format defines them per square micron of cut, and read so,
the clock trunks' single cuts would be 3.3 (B0, ECO 1) to 4.0 (A0, A1)
times over their limit (Riverside-DLMAP specification, section Current density). The net check
takes each data net's rate from the workload, which runs in func mode with
``scan_en`` and ``scan_mode`` held, so shift mode has no rate of its own.
The report's bound with every net rising once a core cycle, which covers
shift mode, reads 0.23 at worst (run release-1.4). Dynamic drop, crosstalk
and the density rules that need the chip's fill are not analysed
(Riverside-DLMAP integration, section Not analysed).

Density, fill and size
~~~~~~~~~~~~~~~~~~~~~~

The kit's density rules are not part of any sign-off run, and were run once
on A0 alone (run drc-full, section Density). The block carries no metal
fill, which the chip adds, and no decap cells. The static drop is 0.08% on
B0 and 0.17% on A0 against a limit of 3% (run release-1.3), and dynamic drop
is not analysed. Decap cells as fill break no rule of the kit's main deck on
B0 (run decap-fill), so the flow's fill list could take them.

The design has about 47,000 synthesized cells against the statement's
estimate of 100,000, with ``LANES`` at 8, the top of its range (runs
synth-lanes8 and place-gated). Nothing was added to reach the estimate.

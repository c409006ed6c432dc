Riverside-DLMAP microarchitecture
=================================

The top module ``dlmap`` instantiates the units below, the 13 SRAM wrappers
and the reset synchronizers. Each module stands in its own file
``rtl/NAME.sv``. The packages are compiled first, in the order
``dlmap_pkg``, ``pusc_pkg``, ``coding_pkg``. All units but ``reg_if`` and
``read_side`` are clocked by ``clk_core``. Instance counts are for
``LANES = 8``.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``dlmap_pkg``
     - package
     - ``LANES``, queue depth and threshold, zone and buffer sizes,
       ``frame_ctx_t``
   * - ``pusc_pkg``
     - package
     - DL PUSC tables for the lanes
   * - ``coding_pkg``
     - package
     - randomizer seed, CTC interleaver, circulation and subblock tables
   * - ``dlmap``
     - 1
     - top
   * - ``reset_sync``
     - 5
     - reset synchronizer with scan bypass, four in the top and
       ``u_reg_if.u_reset_answer``
   * - ``sync_bits``
     - 4
     - two-stage synchronizer: ``u_reg_if.u_sync_request``,
       ``u_reg_if.u_sync_acknowledge``, ``u_xbar.u_read_sync``,
       ``u_read_side.u_write_sync``
   * - ``clock_gate``
     - 273
     - wrapper of ``sg13g2_slgcp_1`` (instance ``u_cell``)
   * - ``sram_sp_512x32``
     - 4
     - ``u_msg_buf0``, ``u_msg_buf1``, ``u_coded_buf0``, ``u_coded_buf1``
   * - ``sram_sp_256x32``
     - 1
     - ``u_ctc_buf``
   * - ``sram_dp_512x16``
     - 8
     - ``u_bank0`` to ``u_bank7``
   * - ``reg_if``
     - 1
     - register port handshake across the register and core domains
   * - ``regs``
     - 1
     - registers, status and counters
   * - ``desc_in``
     - 1
     - input register and four-entry FIFO
   * - ``msg_asm``
     - 1
     - message assembly into the message buffers
   * - ``msg_frames``
     - 1
     - queued frames in strobe order, from the strobe until assembled or
       discarded
   * - ``msg_pack``
     - 1
     - placement of one IE into two buffer words with byte masks
   * - ``msg_hcs``
     - 1
     - HCS of the generic MAC header
   * - ``msg_crc32``
     - 1
     - CRC-32, a word or a byte a cycle
   * - ``msg_prefix``
     - 1
     - DL frame prefix
   * - ``encoder``
     - 1
     - FCH, DL-MAP and control burst coding into the coded buffers
   * - ``enc_source``
     - 1
     - message words to couples, with 0xFF padding
   * - ``enc_block_sequencer``
     - 1
     - FEC block sizes of a burst
   * - ``enc_randomizer``
     - 1
     - randomizer, two bits a cycle
   * - ``enc_ctc_address``
     - 1
     - CTC interleaver address
   * - ``enc_cc``
     - 1
     - tail-biting convolutional encoder
   * - ``enc_ctc_constituent``
     - 1
     - CTC constituent encoder, shared by both passes
   * - ``enc_coded_store``
     - 1
     - coded bits of one block in four shift chains
   * - ``enc_read_order``
     - 1
     - bit interleaver and CTC subblock interleaver read order
   * - ``enc_slot_writer``
     - 1
     - slot words and their repetitions into the coded buffer
   * - ``coded_reader``
     - 1
     - zone start, issue sequencing, coded bits to the lanes
   * - ``lane``
     - 8
     - ``g_lane[i].u_lane``, subcarrier, pilot and tone of each position
   * - ``lane_mapper``
     - 8
     - ``g_lane[i].u_lane.u_mapper``, tone value from bits, burst and pilot
   * - ``xbar``
     - 1
     - staging, write queues, stall, bank write registers,
       ``sym_wr_ptr``
   * - ``xbar_queue``
     - 8
     - ``u_xbar.g_bank[b].u_queue``, write queue and write register of
       bank ``b``
   * - ``read_side``
     - 1
     - bank reads, tone stream, ``sym_rd_ptr``

Two kit cells are instantiated directly besides the SRAM macros:
``sg13g2_slgcp_1`` inside ``clock_gate`` and one ``sg13g2_tielo``
(``u_regs.u_status_rsvd``).

Conventions
-----------

* Resets are active low with asynchronous assertion, named ``rst_n`` inside
  a unit. A unit with two clocks takes one reset for each.
* Pulses last one core cycle. Levels hold until changed.
* Every SRAM read has a latency of two cycles. The address is presented in
  cycle ``c``, the macro samples it at the end of ``c``, and the wrapper's
  capture register gives the word during ``c + 2``. The capture register
  loads the macro output on every edge with no enable, reset or logic ahead
  of it, and holds the word because the macro holds its output until the
  next read. In revision B0 the capture register is gated by ``read_q``,
  the read request one cycle later, which a new flop of each wrapper holds.
* Register groups of eight bits or more that load on an enable go through
  ``clock_gate``. Its ``test_enable`` is tied to ``scan_en``, so every gate
  is open in scan shift.
* A gate in front of registers with a reset has ``!rst_n`` in its enable,
  so it is held open during reset. The registers then clear at a clock edge
  even where simulation starts with the reset net already low. Gates in
  front of registers without reset have no such term.
* Wide datapath registers that are read only beside a valid bit or after
  their own load have no reset. Examples are the request fields in
  ``reg_if``, the FIFO entries of ``desc_in``, the coded reader's zone
  fields and word ring, the lane S1 to S3 fields, the crossbar's staged
  fields, queue entries and write data, and the SRAM capture registers.

Resets in the top
-----------------

.. list-table::
   :header-rows: 1

   * - Net
     - Synchronizer
     - Clock
     - Source pins
     - Units
   * - ``rst_core_sync_n``
     - ``u_rst_core``
     - core
     - ``rst_core_n``
     - ``regs``, ``desc_in``, ``msg_asm``, ``encoder``, the frame strobe
       input register, core side of ``reg_if``
   * - ``rst_zone_sync_n``
     - ``u_rst_zone``
     - core
     - ``rst_core_n`` and ``rst_ifft_n``
     - ``coded_reader``, lanes, ``xbar``
   * - ``rst_ifft_zone_sync_n``
     - ``u_rst_ifft_zone``
     - IFFT
     - ``rst_ifft_n`` and ``rst_core_n``
     - ``read_side``
   * - ``rst_reg_sync_n``
     - ``u_rst_reg``
     - register
     - ``rst_reg_n``
     - register side of ``reg_if``
   * - ``rst_answer_n``
     - ``u_reg_if.u_reset_answer``
     - register
     - ``rst_reg_sync_n`` and ``rst_core_sync_n``
     - acknowledge synchronizer of ``reg_if``

Where two resets feed one synchronizer they are ANDed in front of it.
``reset_sync`` holds two flops, ``stage_meta`` and ``stage_sync``, and
drives ``rst_out_n = scan_mode ? rst_in_n : stage_sync``.

``zone_abort`` is ``rst_zone_sync_n`` inverted, a level in the core domain
that tells the encoder to free the coded buffer being swept. Because the
crossbar has one reset, ``HANDOFF_MAX`` is cleared by ``rst_ifft_n`` as well
as by ``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock of the domain
   * - ``rst_in_n``
     - in
     - 1
     - reset pins, ANDed where two feed it
   * - ``scan_mode``
     - in
     - 1
     - selects ``rst_in_n`` directly
   * - ``rst_out_n``
     - out
     - 1
     - synchronized reset

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - destination clock
   * - ``rst_n``
     - in
     - 1
     - destination reset
   * - ``d``
     - in
     - WIDTH
     - level or Gray pointer
   * - ``q``
     - out
     - WIDTH
     - after two stages

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - free clock
   * - ``enable``
     - in
     - 1
     - latched while ``clk`` is low
   * - ``test_enable``
     - in
     - 1
     - ``scan_en``
   * - ``gated_clk``
     - out
     - 1
     - to the register group

Memories
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``req``
     - in
     - 1
     - access
   * - ``we``
     - in
     - 1
     - write when 1
   * - ``addr``
     - in
     - 9
     - word
   * - ``wdata``
     - in
     - 32
     - write data
   * - ``bmask``
     - in
     - 32
     - bit write enables, active high
   * - ``rdata``
     - out
     - 32
     - capture register

``sram_sp_256x32`` has the same ports with an 8-bit ``addr``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_a``
     - in
     - 1
     - core clock
   * - ``a_we``
     - in
     - 1
     - port A write
   * - ``a_addr``
     - in
     - 9
     - port A address
   * - ``a_wdata``
     - in
     - 16
     - port A data
   * - ``clk_b``
     - in
     - 1
     - ``clk_ifft``
   * - ``b_re``
     - in
     - 1
     - port B read
   * - ``b_addr``
     - in
     - 9
     - port B address
   * - ``b_rdata``
     - out
     - 16
     - capture register on ``clk_b``

The single-port wrappers drive ``MEN = req``, ``WEN = we`` and
``REN = !we``. The two-port wrapper writes on port A with all bit enables
set and reads on port B, and leaves ``A_DOUT`` open. Every wrapper ties
``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs to 0.

Port ownership of the single-port buffers:

* ``u_msg_buf0``, ``u_msg_buf1``: ``msg_asm`` drives both. While
  ``msg_full[b]`` is 1 it passes the encoder's read to buffer ``b``
  (``req = enc_msg_req`` when ``enc_msg_sel = b``, ``we = 0``).
* ``u_coded_buf0``, ``u_coded_buf1``: the top selects between the encoder's
  write port and the coded reader's read port with
  ``cb_owned_by_reader[b]``, and writes whenever the encoder owns the buffer.
* ``u_ctc_buf``: the encoder alone.
* ``u_bank0`` to ``u_bank7``: port A from the crossbar, port B from the read
  side.

Unit ports
----------

Widths use ``L = LANES``. ``frame_ctx_t`` is the packed struct of
``dlmap_pkg`` holding the frame context fields in the order of the
specification's table, ``dlmap_ctc`` first.

reg_if
~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_reg``
     - in
     - 1
     - register clock
   * - ``rst_reg_n``
     - in
     - 1
     - ``rst_reg_sync_n``
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - ``rst_core_sync_n``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - bypass of ``u_reset_answer``
   * - ``reg_req``
     - in
     - 1
     - port
   * - ``reg_we``
     - in
     - 1
     - port
   * - ``reg_addr``
     - in
     - 8
     - port
   * - ``reg_wdata``
     - in
     - 32
     - port
   * - ``reg_ack``
     - out
     - 1
     - port, register output
   * - ``reg_rdata``
     - out
     - 32
     - port, register output
   * - ``cfg_req``
     - out
     - 1
     - pulse, one per request
   * - ``cfg_we``
     - out
     - 1
     - held from ``cfg_req`` until ``cfg_ack``
   * - ``cfg_addr``
     - out
     - 8
     - held as ``cfg_we``
   * - ``cfg_wdata``
     - out
     - 32
     - held as ``cfg_we``
   * - ``cfg_ack``
     - in
     - 1
     - pulse from ``regs``
   * - ``cfg_rdata``
     - in
     - 32
     - valid with ``cfg_ack``, 0 for a write

The register side raises a request level when it sees ``reg_req`` with no
access under way and ``reg_ack`` low, and loads ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` in the same edge. The core side synchronizes the level, pulses
``cfg_req`` on its rising edge and raises an acknowledge level at
``cfg_ack`` while holding ``cfg_rdata``. The register side synchronizes the
acknowledge, loads ``reg_rdata``, raises ``reg_ack`` and drops the request
level. ``reg_ack`` falls once ``reg_req`` is low and the synchronized
acknowledge has fallen.

The acknowledge synchronizer is reset by ``rst_answer_n``, which a core
reset also asserts. An acknowledge that has not reached ``reg_ack`` when the
core is reset is therefore lost, the request level stays up, and the core
performs the access again after it leaves reset. The request fields have no
reset, so a register reset never changes them under a request that the core
is still taking.

regs
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``rst_core_sync_n``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``cfg_req``
     - in
     - 1
     - from ``reg_if``
   * - ``cfg_we``
     - in
     - 1
     - from ``reg_if``
   * - ``cfg_addr``
     - in
     - 8
     - from ``reg_if``
   * - ``cfg_wdata``
     - in
     - 32
     - from ``reg_if``
   * - ``cfg_ack``
     - out
     - 1
     - register, one cycle after ``cfg_req``
   * - ``cfg_rdata``
     - out
     - 32
     - register, loaded at ``cfg_req``
   * - ``frame_accept``
     - in
     - 1
     - pulse from ``msg_asm``, in the strobe cycle
   * - ``frame_drop``
     - in
     - 1
     - pulse from ``msg_asm``, in the strobe cycle
   * - ``desc_unknown``
     - in
     - 1
     - registered pulse from ``msg_asm``
   * - ``zone_trunc``
     - in
     - 1
     - pulse from the encoder
   * - ``zone_done``
     - in
     - 1
     - pulse from the coded reader
   * - ``zone_start``
     - in
     - 1
     - pulse from the coded reader
   * - ``sweeping``
     - in
     - 1
     - level, ``STATUS`` bit 3
   * - ``encoding``
     - in
     - 1
     - level, ``STATUS`` bit 4
   * - ``assembling``
     - in
     - 1
     - level, ``STATUS`` bit 5
   * - ``zone_cycles``
     - in
     - 16
     - taken at ``zone_done``
   * - ``zone_total_cycles``
     - in
     - 16
     - taken at ``zone_done``
   * - ``handoff_max``
     - in
     - 5
     - read directly from the crossbar
   * - ``zone_info``
     - in
     - 32
     - taken at ``zone_start``
   * - ``ctl_enable``
     - out
     - 1
     - ``CONTROL.enable``
   * - ``live_ctx``
     - out
     - ``frame_ctx_t``
     - ``FRAME_CTX`` and ``FRAME_NUMBER``
   * - ``bs_id``
     - out
     - 48
     - ``BSID_HI`` and ``BSID_LO``
   * - ``frame_duration_code``
     - out
     - 8
     - ``DLMAP_HDR``
   * - ``dcd_count``
     - out
     - 8
     - ``DLMAP_HDR``
   * - ``dl_symbols``
     - out
     - 8
     - ``DLMAP_HDR``
   * - ``ucd_count``
     - out
     - 8
     - ``ULMAP_HDR``
   * - ``ul_symbols``
     - out
     - 8
     - ``ULMAP_HDR``
   * - ``alloc_start``
     - out
     - 32
     - ``ALLOC_START``
   * - ``pilot_seed``
     - out
     - 7
     - ``PILOT_SEED``
   * - ``handoff_clear``
     - out
     - 1
     - registered pulse one cycle after a write to ``HANDOFF_MAX``

``regs`` performs a write in the ``cfg_req`` cycle and answers ``cfg_ack``
one cycle later. A write of ``FRAME_NUMBER`` in the cycle of
``frame_accept`` wins, and the count is lost. A ``STATUS`` flag whose event
comes in the cycle of a clearing write stays set.

Kept points: the net ``status_wr`` (the core-side write strobe of
``STATUS``) and the net ``status_rsvd``, driven by the tie cell
``u_status_rsvd`` and read as ``STATUS`` bit 7. The tie cell keeps the net
through synthesis, which would otherwise fold the constant into the read
multiplexer.

In ECO 1 of B0, ``regs`` also holds ``zone_limit`` behind the gate
``u_gate_zone_limit``, opened by a write to 0x16, and ``zone_late`` behind
``u_gate_zone_late``, opened by its set or clear. The set compares the
``zone_total_cycles`` input, the value that ``zone_cycle_pair`` loads at
``zone_done``, with ``zone_limit``'s output in the same cycle, so no new
port is needed. The read multiplexer returns the limit at 0x16, the flag in
``STATUS`` bit 6 and a 1 in ``ID`` bit 0. In the layout these are a netlist
patch on B0's nets (Riverside-DLMAP specification, section ECO 1 of B0).

desc_in
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``rst_core_sync_n``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``desc_valid``
     - in
     - 1
     - port
   * - ``desc_ready``
     - out
     - 1
     - port, register output, 0 in reset
   * - ``desc_data``
     - in
     - 64
     - port
   * - ``desc_last``
     - in
     - 1
     - port
   * - ``out_valid``
     - out
     - 1
     - to ``msg_asm``
   * - ``out_ready``
     - in
     - 1
     - from ``msg_asm``
   * - ``out_data``
     - out
     - 64
     - to ``msg_asm``
   * - ``out_last``
     - out
     - 1
     - to ``msg_asm``

The pin word is registered before it enters the FIFO. ``desc_ready`` is
computed for the next cycle and leaves room for the word taken in the
current one.

In ECO 1 of B0, ``desc_in`` also takes ``frame_queued`` from ``msg_asm``
and counts in ``open_frames`` the frames that await descriptors on the
link. When the count is 0 and no frame is queued in the cycle, the skid
register's word enters the FIFO with its kind and ``desc_last`` cleared, so
a word that moved with no frame open reaches the assembler as a kind-00
word and changes nothing. ``link_full``, bit 3 of the count, goes to
``msg_asm``. The count never passes eight, because ``msg_asm`` queues no
strobe while ``link_full`` is 1, so that bit alone marks eight.

msg_asm
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``rst_core_sync_n``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``frame_strobe``
     - in
     - 1
     - from the input register in the top
   * - ``ctl_enable``
     - in
     - 1
     - from ``regs``
   * - ``live_ctx``
     - in
     - ``frame_ctx_t``
     - from ``regs``
   * - ``bs_id``
     - in
     - 48
     - from ``regs``
   * - ``frame_duration_code``
     - in
     - 8
     - from ``regs``
   * - ``dcd_count``
     - in
     - 8
     - from ``regs``
   * - ``dl_symbols``
     - in
     - 8
     - from ``regs``
   * - ``ucd_count``
     - in
     - 8
     - from ``regs``
   * - ``ul_symbols``
     - in
     - 8
     - from ``regs``
   * - ``alloc_start``
     - in
     - 32
     - from ``regs``
   * - ``in_valid``
     - in
     - 1
     - from ``desc_in``
   * - ``in_data``
     - in
     - 64
     - from ``desc_in``
   * - ``in_last``
     - in
     - 1
     - from ``desc_in``
   * - ``in_ready``
     - out
     - 1
     - to ``desc_in``
   * - ``enc_msg_sel``
     - in
     - 1
     - buffer read by the encoder
   * - ``enc_msg_req``
     - in
     - 1
     - encoder read
   * - ``enc_msg_addr``
     - in
     - 9
     - encoder read address
   * - ``enc_msg_rdata``
     - out
     - 32
     - ``msg0_rdata`` or ``msg1_rdata`` by ``enc_msg_sel``
   * - ``msg_release``
     - in
     - 2
     - pulses from the encoder
   * - ``msg0_req``
     - out
     - 1
     - buffer 0, access
   * - ``msg0_we``
     - out
     - 1
     - buffer 0, write when 1
   * - ``msg0_addr``
     - out
     - 9
     - buffer 0, word address
   * - ``msg0_wdata``
     - out
     - 32
     - buffer 0, write data
   * - ``msg0_bmask``
     - out
     - 32
     - buffer 0, bit write enables
   * - ``msg0_rdata``
     - in
     - 32
     - buffer 0, capture register of the wrapper
   * - ``msg1_req``
     - out
     - 1
     - buffer 1, access
   * - ``msg1_we``
     - out
     - 1
     - buffer 1, write when 1
   * - ``msg1_addr``
     - out
     - 9
     - buffer 1, word address
   * - ``msg1_wdata``
     - out
     - 32
     - buffer 1, write data
   * - ``msg1_bmask``
     - out
     - 32
     - buffer 1, bit write enables
   * - ``msg1_rdata``
     - in
     - 32
     - buffer 1, capture register of the wrapper
   * - ``msg_full``
     - out
     - 2
     - levels, buffer holds a finished frame
   * - ``msg_ctx0``
     - out
     - ``frame_ctx_t``
     - context of buffer 0
   * - ``msg_ctx1``
     - out
     - ``frame_ctx_t``
     - context of buffer 1
   * - ``msg_dl_bytes0``
     - out
     - 10
     - DL-MAP PDU bytes of buffer 0
   * - ``msg_dl_bytes1``
     - out
     - 10
     - DL-MAP PDU bytes of buffer 1
   * - ``msg_ul_bytes0``
     - out
     - 10
     - UL-MAP PDU bytes of buffer 0
   * - ``msg_ul_bytes1``
     - out
     - 10
     - UL-MAP PDU bytes of buffer 1
   * - ``frame_accept``
     - out
     - 1
     - pulse in the strobe cycle
   * - ``frame_drop``
     - out
     - 1
     - pulse in the strobe cycle
   * - ``desc_unknown``
     - out
     - 1
     - registered pulse
   * - ``assembling``
     - out
     - 1
     - level, ``msg_frames`` holds a frame
   * - ``msg_overflow``
     - out
     - 1
     - registered pulse, kept point

A strobe with ``ctl_enable`` at 1 opens a frame. It is queued when the
queue has room, and a queued frame is accepted when the next buffer in the
alternating order 0, 1, 0, 1 is free and dropped otherwise. A strobe that
is not queued is counted as dropped, and no descriptors are paired with it.
A buffer stays taken from its strobe until the encoder's ``msg_release``, so
a strobe in the release cycle still sees it taken. Descriptors of a dropped
frame are taken and discarded through its ``desc_last``.

``msg_frames`` holds the buffer and drop bit of each queued frame in strobe
order. An accepted frame leaves it at ``DONE`` and a dropped frame when the
assembler takes its ``desc_last``. In A0, A1 and B0 it has eight entries,
3-bit pointers and a 4-bit count, and a strobe is queued while it holds
fewer than eight (``full`` at 0). B0 clocks the entries through
``u_gate_push`` and the pointers and count through ``u_gate_move``. The
frame being assembled and frames whose ``desc_last`` waits in ``desc_in``
count against the eight, so a strobe can be refused while fewer than eight
frames await descriptors (Riverside-DLMAP integration notes, section
Errata of the released revisions).

In ECO 1 of B0, ``msg_asm`` queues a strobe while ``link_full`` from
``desc_in`` is 0, so at most eight frames are open on the link, and it
drives ``frame_queued``, a pulse in the strobe cycle of every queued frame,
accepted or dropped, to ``desc_in``. ``msg_frames`` then holds up to 13
frames: eight open on the link, four whose ``desc_last`` waits in the
descriptor FIFO and one whose last word the assembler has taken, which
leaves at ``DONE``. The assembler takes no word between a frame's last word
and ``DONE``, so there is never a second such frame. The queue has 16
entries in two banks of eight, ``entry`` behind ``u_gate_push`` and
``entry_high`` behind ``u_gate_push_high``. A push opens the bank that
``write_index[3]`` chooses, and ``read_index[3]`` chooses the bank of the
head. Both gates are open in reset. The pointers have four bits and the
count keeps four, since it never passes 13. The ``full`` output is removed.

``msg_dl_bytes`` and ``msg_ul_bytes`` count the whole PDU (header, payload
and CRC) and are valid while ``msg_full`` is 1. The message is written with
byte masks, so bytes of the last word past the PDU keep their old contents.
Word 496 is written with bits 31:24 at 0, and words 497 to 511 are never
written.

``desc_unknown`` is raised only for a kind-11 word that reaches an open
buffer. ``msg_overflow`` is raised for each IE dropped because it would end
past byte 988 of its message, which with the padding nibble and the CRC
keeps the PDU within 992 bytes. It carries a keep attribute, because it
drives nothing in A0.

encoder
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``rst_core_sync_n``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``zone_abort``
     - in
     - 1
     - level, frees the coded buffer being swept
   * - ``msg_full``
     - in
     - 2
     - from ``msg_asm``
   * - ``msg_ctx0``
     - in
     - ``frame_ctx_t``
     - from ``msg_asm``
   * - ``msg_ctx1``
     - in
     - ``frame_ctx_t``
     - from ``msg_asm``
   * - ``msg_dl_bytes0``
     - in
     - 10
     - from ``msg_asm``
   * - ``msg_dl_bytes1``
     - in
     - 10
     - from ``msg_asm``
   * - ``msg_ul_bytes0``
     - in
     - 10
     - from ``msg_asm``
   * - ``msg_ul_bytes1``
     - in
     - 10
     - from ``msg_asm``
   * - ``enc_msg_sel``
     - out
     - 1
     - register
   * - ``enc_msg_req``
     - out
     - 1
     - register
   * - ``enc_msg_addr``
     - out
     - 9
     - register
   * - ``enc_msg_rdata``
     - in
     - 32
     - valid two cycles after ``enc_msg_req``
   * - ``msg_release``
     - out
     - 2
     - pulses, frame handed over
   * - ``ctc_req``
     - out
     - 1
     - CTC buffer access
   * - ``ctc_we``
     - out
     - 1
     - CTC buffer write
   * - ``ctc_addr``
     - out
     - 8
     - couple index
   * - ``ctc_wdata``
     - out
     - 32
     - couple in bits 1:0, A in bit 1
   * - ``ctc_bmask``
     - out
     - 32
     - all ones
   * - ``ctc_rdata``
     - in
     - 32
     - CTC buffer capture register
   * - ``cbw_req``
     - out
     - 2
     - coded buffer write, one bit a buffer
   * - ``cbw_addr``
     - out
     - 9
     - coded buffer word
   * - ``cbw_wdata``
     - out
     - 32
     - coded bits
   * - ``cb_take``
     - in
     - 2
     - pulses from the coded reader
   * - ``cb_release``
     - in
     - 2
     - pulses from the coded reader
   * - ``cb_full``
     - out
     - 2
     - levels, filled and not yet taken
   * - ``cb_oldest``
     - out
     - 1
     - the older buffer when both are full
   * - ``cb_owned_by_reader``
     - out
     - 2
     - levels, full or being swept
   * - ``cb_ctx0``
     - out
     - ``frame_ctx_t``
     - context of coded buffer 0
   * - ``cb_ctx1``
     - out
     - ``frame_ctx_t``
     - context of coded buffer 1
   * - ``cb_dlmap_end0``
     - out
     - 6
     - first slot after the DL-MAP burst
   * - ``cb_dlmap_end1``
     - out
     - 6
     - first slot after the DL-MAP burst
   * - ``cb_end0``
     - out
     - 6
     - first slot after the control burst
   * - ``cb_end1``
     - out
     - 6
     - first slot after the control burst
   * - ``zone_trunc``
     - out
     - 1
     - pulse, once a frame
   * - ``encoding``
     - out
     - 1
     - level

The encoder takes message buffers 0, 1, 0, 1 and fills coded buffers 0, 1,
0, 1, both from 0 after reset. It codes the FCH, then the DL-MAP burst with
the repetition (word 496 bits 16:15) and coding (bit 13) that the frame
prefix gives, read while the capture register still holds word 496, then the
control burst from the frame context. The DL-MAP byte count comes from
``msg_dl_bytes``. ``enc_msg_sel`` is held for the two cycles of read
latency.

Each block's couples are written to the CTC buffer as they are loaded, one
couple a word (A in bit 1, B in bit 0, bits 31:2 at 0). The CTC buffer
serves both codes:

* CC: the couples are read back starting three couples before the end of
  the block, and the outputs of those first three couples are discarded, so
  the register starts from the block's last six bits.
* CTC: the first constituent pass codes the couples in natural order as they
  are loaded, and the second reads them in interleaved order from the CTC
  buffer. Both passes start from state 0. Their final states select the
  circulation states, and the zero-input response of each circulation state
  is added to the parity bits as they are read out of the coded store. This
  holds because the code is linear, and it saves a second pass through each
  constituent encoder.

``msg_release[b]`` pulses in the cycle in which the coded buffer's context,
ends and full state are loaded, and these are visible in the next cycle.
Only the words of coded slots are written (three words for a QPSK slot, six
for a 16-QAM slot), and other words keep their contents. A block that would
start at slot 60 or later is not coded, copies past slot 59 are not written,
and both ends are clamped at 60. ``zone_trunc`` pulses once for such a
frame, one cycle after it is handed over.

Each coded buffer is empty, full or being swept. Full becomes swept at
``cb_take``, and swept becomes empty at ``cb_release`` or while
``zone_abort`` is 1.

coded_reader
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``rst_zone_sync_n``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``cb_full``
     - in
     - 2
     - from the encoder
   * - ``cb_oldest``
     - in
     - 1
     - from the encoder
   * - ``cb_ctx0``
     - in
     - ``frame_ctx_t``
     - from the encoder
   * - ``cb_ctx1``
     - in
     - ``frame_ctx_t``
     - from the encoder
   * - ``cb_dlmap_end0``
     - in
     - 6
     - from the encoder
   * - ``cb_dlmap_end1``
     - in
     - 6
     - from the encoder
   * - ``cb_end0``
     - in
     - 6
     - from the encoder
   * - ``cb_end1``
     - in
     - 6
     - from the encoder
   * - ``cbr_rdata0``
     - in
     - 32
     - coded buffer 0 capture register
   * - ``cbr_rdata1``
     - in
     - 32
     - coded buffer 1 capture register
   * - ``symbols_free``
     - in
     - 1
     - from the crossbar, pointers equal
   * - ``stall``
     - in
     - 1
     - crossbar register
   * - ``pilot_seed``
     - in
     - 7
     - from ``regs``
   * - ``cb_take``
     - out
     - 2
     - pulses
   * - ``cb_release``
     - out
     - 2
     - pulses
   * - ``cbr_req``
     - out
     - 2
     - coded buffer read, one bit a buffer
   * - ``cbr_addr``
     - out
     - 9
     - read address
   * - ``zone_start``
     - out
     - 1
     - pulse
   * - ``zone_permbase``
     - out
     - 5
     - held from ``zone_start``
   * - ``zone_first_symbol_odd``
     - out
     - 1
     - held from ``zone_start``
   * - ``zone_dlmap_end``
     - out
     - 6
     - held from ``zone_start``
   * - ``zone_cb_end``
     - out
     - 6
     - held from ``zone_start``
   * - ``zone_cb_qam16``
     - out
     - 1
     - held from ``zone_start``
   * - ``zone_cb_boost``
     - out
     - 3
     - held from ``zone_start``
   * - ``zone_pilot_seed``
     - out
     - 7
     - held from ``zone_start``
   * - ``issue_en``
     - out
     - 1
     - ``issuing`` and not ``stall``
   * - ``lane_bits``
     - out
     - 4L
     - lane *i* in bits 4i+3:4i, QPSK in the upper two
   * - ``group_age``
     - out
     - 4
     - of the group in S2
   * - ``group_clean``
     - out
     - 1
     - of the group in S2
   * - ``zone_done``
     - out
     - 1
     - pulse
   * - ``zone_cycles``
     - out
     - 16
     - held until the next zone starts
   * - ``zone_total_cycles``
     - out
     - 16
     - held until the next zone starts
   * - ``zone_info``
     - out
     - 32
     - fields of the zone
   * - ``sweeping``
     - out
     - 1
     - level

In the decision cycle ``X`` no zone runs, ``symbols_free`` is 1 and a coded
buffer is full. ``zone_start`` and ``cb_take`` pulse in ``X + 1`` with the
zone fields loaded, the read of group 0 is issued in ``X + 2``, and
``issue_en`` can rise from ``X + 3``. After ``GROUPS_PER_ZONE + 3``
advances, ``cb_release`` and ``zone_done`` pulse together in the cycle after
the last advance. ``sweeping`` is 1 from ``zone_start`` through
``zone_done``. When both buffers are full the reader takes the older, which
the encoder gives as ``cb_oldest`` (the buffer it will fill next), so the
order survives a reset of the zone logic.

``issue_en = issuing & !stall`` is combinational from the crossbar's stall
register. The reader issues at most one coded-buffer read a cycle, in the
advance that brings a group into S0, and the words land in a ring of four
with a bypass. ``zone_pilot_seed`` is taken from the live ``pilot_seed`` at
zone start. ``zone_info`` is ``{2'b0, cb_end, 2'b0, dlmap_end, 3'b0,
permbase, first_symbol}``.

``zone_cycles`` and ``zone_total_cycles`` count from the advance that loads
group 0 into S3 through the advance that loads the last group into S3.
``zone_total_cycles`` counts every cycle and ``zone_cycles`` the cycles with
``stall`` at 0, so ``zone_cycles`` is 420 at 8 lanes. Both clear at the next
zone start.

Lane pipeline contract
~~~~~~~~~~~~~~~~~~~~~~

Every lane and the coded reader run one lockstep pipeline of four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
   * - S0
     - issue counter: symbol, major group, member, step, slot, pilot group
   * - S1
     - permutation and renumbering lookup, ``pilot_odd``
   * - S2
     - physical cluster, offset and pilot sign, with ``lane_bits``,
       ``group_age`` and ``group_clean`` of this group for the mapper
   * - S3
     - issue register: bank, address, tone, tags

``issue_en`` advances every stage by one group in the cycle that it is 1.
It is 0 while ``stall`` is 1 and outside a zone. ``zone_start`` sets S0 to
group 0 and comes at least one cycle before the first ``issue_en``, so an
``issue_en`` in the ``zone_start`` cycle is not supported. The coded reader
keeps ``lane_bits``, ``group_age`` and ``group_clean`` equal to those of the
group in S2 in every cycle. After the last group it keeps ``issue_en`` up
for three more advances, so the pipeline drains before the next zone
starts. ``zone_start`` does not clear S1 and S2.

``group_age`` is ``d - c``, where the macro samples the read address of the
oldest word the group uses at the end of cycle ``c`` and the group is loaded
into S3 at the end of cycle ``d``. ``group_clean`` is 1 when no stall fell in
cycles ``c + 1`` to ``d``. Both are 0 for a group that uses no coded bits
(pilots and unallocated slots), whose ``lane_bits`` are held rather than
cleared. A clean group has an age of 3 for a fresh word and 4 for a word
used again at 8 lanes, 5 at 6 lanes and 6 at 4 lanes.

lane
~~~~

Parameter ``LANE_INDEX``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``rst_zone_sync_n``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``zone_start``
     - in
     - 1
     - pulse
   * - ``zone_permbase``
     - in
     - 5
     - sampled at ``zone_start``
   * - ``zone_first_symbol_odd``
     - in
     - 1
     - sampled at ``zone_start``
   * - ``zone_dlmap_end``
     - in
     - 6
     - read through the zone
   * - ``zone_cb_end``
     - in
     - 6
     - read through the zone
   * - ``zone_cb_qam16``
     - in
     - 1
     - read through the zone
   * - ``zone_cb_boost``
     - in
     - 3
     - read through the zone
   * - ``zone_pilot_seed``
     - in
     - 7
     - read through the zone
   * - ``issue_en``
     - in
     - 1
     - advance
   * - ``lane_bits``
     - in
     - 4
     - coded bits of the group in S2
   * - ``group_age``
     - in
     - 4
     - of the group in S2
   * - ``group_clean``
     - in
     - 1
     - of the group in S2
   * - ``out_valid``
     - out
     - 1
     - S3, a tone is presented
   * - ``out_bank``
     - out
     - 3
     - S3, subcarrier mod 8
   * - ``out_addr``
     - out
     - 9
     - S3, 128t + subcarrier div 8
   * - ``out_tone``
     - out
     - 16
     - S3, I in 15:8, Q in 7:0
   * - ``out_data``
     - out
     - 1
     - S3, data tone of an allocated slot
   * - ``out_clean``
     - out
     - 1
     - S3, ``group_clean``
   * - ``out_age``
     - out
     - 4
     - S3, ``group_age``

``out_valid`` is the register of ``issue_en & S2 valid``, so each tone is
presented exactly once, in the cycle after the advance that loaded it. The
S1 to S3 fields have no reset and are unknown in four-state simulation
until the first tone. A lane has three clock gates: ``u_gate_zone``
(zone constants), ``u_gate_count`` (S0 counter) and ``u_gate_issue`` (S1 to
S3 fields and ``pilot_odd``). ``out_valid`` stays on the free clock.

Bursts are taken by slot: slots below 4 or below ``zone_dlmap_end`` are
QPSK at level 23, slots below ``zone_cb_end`` belong to the control burst,
and later slots give tone 0 with ``out_data`` 0. Pilots are 0x2B00 or 0xD500
with ``out_data`` 0, and carry ``out_age`` and ``out_clean`` like any tone.

Kept points: the net ``symbol_parity`` (bit 0 of the S0 symbol counter),
the register ``pilot_odd`` (loaded from ``symbol_parity`` at every advance
and read in S1 to S2) and the register ``first_symbol_odd`` (loaded at
``zone_start``, read by nothing in A0).

A0, A1 and B0 subtract ``13*permbase mod 60``, held in the zone constant
``zone_rotation``, from a data tone's cluster in S2. In ECO 1 of B0, S2
takes the inverse renumbering of S1 unchanged, and in its layout the
``zone_rotation`` registers stay with their readers tied to 0.

xbar
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``rst_zone_sync_n``
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``lane_valid``
     - in
     - L
     - lanes' ``out_valid``
   * - ``lane_bank``
     - in
     - 3L
     - lanes' ``out_bank``
   * - ``lane_addr``
     - in
     - 9L
     - lanes' ``out_addr``
   * - ``lane_tone``
     - in
     - 16L
     - lanes' ``out_tone``
   * - ``lane_data``
     - in
     - L
     - lanes' ``out_data``
   * - ``lane_clean``
     - in
     - L
     - lanes' ``out_clean``
   * - ``lane_age``
     - in
     - 4L
     - lanes' ``out_age``
   * - ``sym_rd_ptr_gray``
     - in
     - 3
     - from the IFFT domain, synchronized inside
   * - ``handoff_clear``
     - in
     - 1
     - from ``regs``
   * - ``stall``
     - out
     - 1
     - register
   * - ``bank_we``
     - out
     - 8
     - write registers at the bank pins
   * - ``bank_addr``
     - out
     - 72
     - bank *b* in bits 9b+8:9b
   * - ``bank_wdata``
     - out
     - 128
     - bank *b* in bits 16b+15:16b
   * - ``sym_wr_ptr_gray``
     - out
     - 3
     - register
   * - ``symbols_free``
     - out
     - 1
     - pointers equal
   * - ``handoff_max``
     - out
     - 5
     - ``HANDOFF_MAX``

The crossbar registers the lanes' S3 outputs once in a staging register,
with each tone's rank among the lanes to its bank and its queue slot, before
the queue write. A tone that goes straight through therefore takes four
fixed edges from its S3 load to the bank's write edge: staging, queue, write
register and the macro's own edge, so ``HANDOFF_MAX = group_age + 4``. The
stall for ``c + 1`` is set when the occupancy after cycle ``c`` exceeds
``QUEUE_THRESHOLD``, counted as stored plus staged tones, less one
departure from a non-empty queue, plus the arrivals of cycle ``c``.

Each queue is built as ``QUEUE_DEPTH / LANES`` rows of ``LANES`` columns,
so ``QUEUE_DEPTH`` must be a multiple of ``LANES``. Each entry has its own
clock gate. The write register loads only at a dequeue and holds its last
value while ``bank_we`` is 0.

The handoff figure counts a tone when it is a clean data tone, first among
the lanes to its bank, and its queue holds at most one entry in that cycle,
that is exactly the tones whose bank write comes four edges after their S3
load. ``HANDOFF_MAX`` reads 0 until such a tone is seen.

``sym_wr_ptr_gray`` moves two edges after the edge of a symbol's last bank
write, because the writes of each symbol are counted in a register and then
accumulated before the compare with 840.

read_side
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_ifft``
   * - ``rst_n``
     - in
     - 1
     - ``rst_ifft_zone_sync_n``
   * - ``sym_wr_ptr_gray``
     - in
     - 3
     - from the core, synchronized inside
   * - ``bank_rdata``
     - in
     - 128
     - bank capture registers
   * - ``tone_ready``
     - in
     - 1
     - port
   * - ``bank_re``
     - out
     - 8
     - one bank a cycle
   * - ``bank_addr``
     - out
     - 72
     - one address register to all eight fields
   * - ``sym_rd_ptr_gray``
     - out
     - 3
     - register
   * - ``tone_valid``
     - out
     - 1
     - port
   * - ``tone_data``
     - out
     - 16
     - port, from the skid buffer
   * - ``tone_first``
     - out
     - 1
     - port
   * - ``tone_last``
     - out
     - 1
     - port

Guard and DC tones are not read from the banks. A skid buffer of four
entries behind the capture registers holds every tone issued and not yet
taken, and ``tone_data`` comes from a multiplexer of its entries.
``tone_ready`` enters the issue decision directly. ``sym_rd_ptr_gray`` moves
on the edge at which the 1,024th tone of a symbol moves. The read side has
no clock gates and no ``scan_en`` input. In revision B0 it has both, and every register but its
pointer synchronizer is gated (specification, section Clock gating of B0).

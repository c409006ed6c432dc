Riverside-DLMAP interface
=========================

This document gives what is seen at the ports and registers of ``dlmap``.
Behaviour inside the block is in the Riverside-DLMAP specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south-west corner
     - core clock, 130 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south-west corner
     - core reset, active low
   * - ``clk_ifft``
     - in
     - 1
     -
     - east
     - IFFT clock, 89.6 MHz
   * - ``rst_ifft_n``
     - in
     - 1
     - async
     - east
     - IFFT reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register clock, 50 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     - register reset, active low
   * - ``desc_valid``
     - in
     - 1
     - core
     - west
     - descriptor word valid
   * - ``desc_ready``
     - out
     - 1
     - core
     - west
     - block takes the word
   * - ``desc_data``
     - in
     - 64
     - core
     - west
     - descriptor word
   * - ``desc_last``
     - in
     - 1
     - core
     - west
     - last word of the frame
   * - ``frame_strobe``
     - in
     - 1
     - core
     - west
     - one-cycle pulse that opens a frame
   * - ``tone_valid``
     - out
     - 1
     - IFFT
     - east
     - tone valid
   * - ``tone_ready``
     - in
     - 1
     - IFFT
     - east
     - IFFT takes the tone
   * - ``tone_data``
     - out
     - 16
     - IFFT
     - east
     - I in 15:8, Q in 7:0
   * - ``tone_first``
     - out
     - 1
     - IFFT
     - east
     - subcarrier 0 of the zone's first symbol
   * - ``tone_last``
     - out
     - 1
     - IFFT
     - east
     - subcarrier 1,023 of the zone's last symbol
   * - ``reg_req``
     - in
     - 1
     - register
     - south
     - request
   * - ``reg_we``
     - in
     - 1
     - register
     - south
     - write when 1
   * - ``reg_addr``
     - in
     - 8
     - register
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - register
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register
     - south
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - register
     - south
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - all
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - all
     - south
     - test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - all
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - all
     - south
     - scan chain outputs, 0 while ``scan_en`` is 0

Inputs are sampled and outputs launched on the rising edge of their clock.
Chains 0 to 13 of ``scan_in`` and ``scan_out`` belong to ``clk_core``, chain
14 to ``clk_ifft`` and chain 15 to ``clk_reg``, and ``scan_en`` and
``scan_mode`` to ``clk_core``. ``scan_en`` and ``scan_mode`` are 0 in
functional mode and 1 in shift mode.

Descriptor link
---------------

A word moves in every ``clk_core`` cycle in which ``desc_valid`` and
``desc_ready`` are both 1. The MAC must hold ``desc_data`` and ``desc_last``
stable while ``desc_valid`` is 1 and ``desc_ready`` is 0. ``desc_ready`` is a
register output and does not depend on ``desc_valid`` in the same cycle. It
is 0 while the core is in reset. The descriptors of a frame follow its
``frame_strobe``, and the frame ends at the word with ``desc_last``. Words
that arrive with no frame open are discarded.

Frame strobe
------------

``frame_strobe`` is a one-cycle pulse. It may come at any time, also while
the previous frame's descriptors are still arriving, in which case it opens
the next frame. At most eight frames may await their descriptors, and the
specification gives the outcome beyond that.

A frame strobe and a descriptor transfer in the same cycle are both taken.
The descriptor belongs to the oldest frame that still awaits its
descriptors, which is the frame that this strobe opens when no older one
awaits. A descriptor transferred in an earlier cycle with no frame open is
discarded.

Tone stream
-----------

A tone moves in every ``clk_ifft`` cycle in which ``tone_valid`` and
``tone_ready`` are both 1. Once ``tone_valid`` is 1 it stays 1, with
``tone_data``, ``tone_first`` and ``tone_last`` stable, until the tone moves,
except at a reset. ``tone_valid`` falls at once with ``rst_ifft_n``, and with
``rst_core_n`` in A0, A1 and B0. In ECO 1 it falls after the second rising
``clk_ifft`` edge after ``rst_core_n`` falls, and a tone taken at the first
two edges is whole. A zone is 4,096 tones: symbol 0 subcarriers 0 to 1,023,
then symbols 1, 2 and 3. The block sends the zone's tones as fast as
``tone_ready`` allows, and may pause between symbols while the core is still
writing the next one.

Register port
-------------

The port uses a four-phase handshake in the ``clk_reg`` domain.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` valid, and holds them until ``reg_ack`` rises.
2. The block performs the access in the core domain and raises ``reg_ack``,
   with ``reg_rdata`` valid for a read (0 for a write). ``reg_rdata`` holds
   its value until the next access completes.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise the next request in the
   cycle after it sees ``reg_ack`` at 0.

An access takes about 4 ``clk_reg`` cycles and 4 ``clk_core`` cycles. A read
of an unmapped address returns 0, and a write to it or to a read-only
register has no effect. Bits that a table below does not name read 0.

The outcome of an access that a reset interrupts is given in the
specification (Riverside-DLMAP specification, section Resets). In short, an
access is never performed twice. After ``rst_core_n`` a write whose
``reg_ack`` had risen before the pin fell is undone, and any other access is
performed once after the core leaves reset. In ECO 1 ``reg_ack`` can also
rise in the two ``clk_reg`` cycles after the core reset reaches the register
side, for an access that the core performed before it, and a write so
acknowledged is undone as well. After ``rst_reg_n`` an access is performed
if the core had caught its request level, at the first core edge after the
register side raised it, and no ``reg_ack`` follows.

Registers
---------

Addresses are word addresses. Reset values are given in hexadecimal.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xD1600800 at 8 lanes, 0xD1600801 in ECO 1
     - 31:16 0xD160, 15:8 ``lanes``, 7:0 0 (0x01 in ECO 1 of B0)
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - 0 ``enable``: frame strobes are accepted
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``frame_dropped``, 1 ``zone_truncated``, 2 ``desc_unknown`` (each
       sticky, cleared by writing 1), 3 ``sweeping`` (RO), 4 ``encoding``
       (RO), 5 ``assembling`` (RO: a frame, accepted or dropped, awaits its
       descriptors or is being assembled), 6 ``zone_late`` (ECO 1 of B0
       only, sticky, cleared by writing 1: a zone's total time exceeded
       ``ZONE_LIMIT``), 7 ``overflow`` (from A1, sticky, cleared by writing
       1: an IE was dropped because its message would not fit the buffer).
       In rising ``clk_core`` edges, ``assembling`` rises at the edge after
       the one that samples a strobe at the port that queues a frame, and
       falls two edges after the edge that moves the last queued frame's
       ``desc_last`` word for a dropped frame, and 28 to 34 edges plus
       ``ceil(D/4) + ceil(U/4)`` after it for an accepted one (D and U the
       DL-MAP and UL-MAP lengths in bytes without CRC), later by any time
       that word waits in the descriptor FIFO. ``encoding`` rises one edge
       after ``assembling`` falls when the encoder is idle and its next
       coded buffer free, otherwise one edge after both hold, and falls at
       least two edges before ``ZONE_INFO`` loads at the start of the
       frame's zone. ``sweeping`` rises one edge before that load and falls
       at the edge that counts the zone in ``ZONE_COUNT``, or at
       ``rst_ifft_n`` in a zone that it abandons.
   * - 0x04
     - ``FRAME_CTX``
     - RW
     - 0
     - 0 ``dlmap_ctc``, 2:1 ``dlmap_rep``, 3 ``cb_ctc``, 5:4 ``cb_rep``, 6
       ``cb_qam16``, 9:7 ``cb_boost``, 14:10 ``permbase``, 23:16
       ``first_symbol``. Bit 15 is not stored and reads 0.
   * - 0x05
     - ``FRAME_NUMBER``
     - RW
     - 0
     - 23:0 number of the next accepted frame
   * - 0x06
     - ``BSID_LO``
     - RW
     - 0
     - 31:0 base station ID bits 31:0
   * - 0x07
     - ``BSID_HI``
     - RW
     - 0
     - 15:0 base station ID bits 47:32
   * - 0x08
     - ``DLMAP_HDR``
     - RW
     - 0
     - 7:0 frame duration code, 15:8 DCD count, 23:16 number of OFDMA
       symbols
   * - 0x09
     - ``ULMAP_HDR``
     - RW
     - 0
     - 7:0 UCD count, 15:8 number of OFDMA symbols
   * - 0x0A
     - ``ALLOC_START``
     - RW
     - 0
     - 31:0 allocation start time
   * - 0x0B
     - ``PILOT_SEED``
     - RW
     - 0
     - 4:0 ``IDcell``, 6:5 ``segment``
   * - 0x10
     - ``ZONE_CYCLES``
     - RO
     - 0
     - 15:0 of the last completed zone
   * - 0x11
     - ``ZONE_TOTAL_CYCLES``
     - RO
     - 0
     - 15:0 of the last completed zone
   * - 0x12
     - ``HANDOFF_MAX``
     - RO, write clears
     - 0
     - 4:0 longest handoff since cleared, 0 before the first counted tone.
       Any write clears it, and so does ``rst_ifft_n``.
   * - 0x13
     - ``FRAME_COUNTS``
     - RO
     - 0
     - 15:0 frames accepted, 31:16 frames dropped (each wraps). Strobes
       while ``CONTROL.enable`` is 0 are not counted.
   * - 0x14
     - ``ZONE_INFO``
     - RO
     - 0
     - of the last started zone: 7:0 ``first_symbol``, 12:8 ``permbase``,
       21:16 ``dlmap_end``, 29:24 ``cb_end``
   * - 0x15
     - ``ZONE_COUNT``
     - RO
     - 0
     - 15:0 zones swept into the banks (wraps)
   * - 0x16
     - ``ZONE_LIMIT``
     - RW
     - 0
     - 15:0 limit on a zone's total time in core cycles, 0 for none (ECO 1
       of B0 only). Bits 31:16 are not stored and read 0.

``STATUS.overflow`` exists from revision A1. In A0 bit 7 reads 0 and a
write to it has no effect.

``STATUS.zone_late`` and ``ZONE_LIMIT`` exist in ECO 1 of revision B0
only. The flag is set in the core cycle in which ``ZONE_TOTAL_CYCLES`` is
loaded at the end of a zone, when the total being loaded is greater than
``ZONE_LIMIT`` and ``ZONE_LIMIT`` is not 0. It lets firmware that reads
``ZONE_TOTAL_CYCLES`` only now and then see that some zone between two reads
ran long. In A0, A1 and B0 bit 6 reads 0, address 0x16 is unmapped and a
write to either has no effect.

``FRAME_CTX``, ``FRAME_NUMBER`` and the header registers are read by the
block only at an accepted frame strobe, and ``PILOT_SEED`` only at zone start.
``rst_ifft_n`` alone leaves every register but ``HANDOFF_MAX`` and
``STATUS.sweeping`` as it is. A zone that ``rst_ifft_n`` abandons is never judged
against ``ZONE_LIMIT``. ``rst_core_n`` clears ``ZONE_LIMIT`` and
``STATUS.zone_late``, and ``rst_reg_n`` alone leaves both.

Requests that meet
------------------

The register port is asynchronous to the core, so its cases below are
stated for the core cycle in which the access is performed. In the cases
below a frame strobe counts in the core cycle after the one in which
``frame_strobe`` is 1 at the port.

* A register write and a frame strobe in the same core cycle: the frame
  takes the values from before the write. For ``FRAME_NUMBER`` the written
  value is kept and the strobe's count is lost.
* A write of 1 to a ``STATUS`` bit and the event that sets it in the same
  cycle: the bit stays 1. For ``zone_late`` the event is the load of
  ``ZONE_TOTAL_CYCLES`` at a zone's end with a total over the limit.
* A write to ``ZONE_LIMIT`` in the cycle in which ``ZONE_TOTAL_CYCLES`` is
  loaded: that zone's total is compared with the limit from before the
  write, and the written limit applies from the next zone.
* A write to ``HANDOFF_MAX``: the register clears one core cycle after the
  write. A tone that would raise the figure in that cycle is not counted,
  and later tones count as usual.
* A read and an event that changes the register read, in the same cycle:
  the read returns the value from before the event. This holds for the
  counters in ``FRAME_COUNTS`` and ``ZONE_COUNT``, for ``STATUS`` (its
  ``zone_late`` bit included), and for the zone figures loaded at the end or
  start of a zone.
* A frame strobe in the cycle in which the encoder frees the message buffer
  that the strobe would take: the buffer is still held and the frame is
  dropped.
* A ``PILOT_SEED`` write and a zone start in the same core cycle: the zone
  takes the value from before the write. A zone starts one core cycle
  before ``ZONE_INFO`` is loaded.
* A frame strobe and a descriptor transfer in the same cycle: see Frame
  strobe.

Revision A1
-----------

Stepping A1 has the same ports, port timing, register addresses and ``ID``
value as A0. Two differences are seen at the ports, and the specification
gives both in full (Riverside-DLMAP specification, section Revision A1).

* ``STATUS.overflow`` in bit 7 (see Registers).
* In a zone whose ``FRAME_CTX.first_symbol`` was odd at its accepted frame
  strobe, every symbol of the tone stream carries the other pilot set, so
  its pilots and data tones sit on other subcarriers than in A0.

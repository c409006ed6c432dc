Riverside-DLMAP specification
=============================

The block ``dlmap`` builds the downlink control zone of an IEEE 802.16e
OFDMA base station with a 1,024-point FFT and DL PUSC. It takes allocation
descriptors from the MAC scheduler, assembles the FCH, DL-MAP and UL-MAP,
encodes them, maps them onto the four-symbol zone and streams the 4,096 tones
of the zone to the IFFT in physical subcarrier order. The block is one flat
level in IHP SG13G2 with 13 SRAM macros, and the chip carries three copies,
one per sector.

Ports and registers are given in the interface document (Riverside-DLMAP
interface). The units and the signals between them are given in the
microarchitecture document (Riverside-DLMAP microarchitecture). Figures
typed in from the standard cite IEEE Std 802.16e-2005 and IEEE Std
802.16-2009 by section.

Data flow
---------

Frames pass through three ping-pong stages.

1. The frame strobe opens a free message buffer and captures the frame
   context into it. The descriptors that follow, up to ``desc_last``, are
   packed into the DL-MAP and UL-MAP messages in that buffer. At
   ``desc_last`` the message assembler adds the generic MAC headers with HCS,
   the CRC-32 and the FCH, and marks the buffer full.
2. The encoder takes a full message buffer and a free coded buffer. It codes
   the FCH, the DL-MAP burst and the control burst that carries the UL-MAP,
   and writes the coded bits slot by slot. The frame context and the burst
   layout are copied to the coded buffer, and the message buffer is freed.
3. When a coded buffer is full and the read side has returned every symbol
   of the previous zone, the lanes sweep the zone. Every used subcarrier of
   every symbol is written to the symbol banks. The coded buffer is then
   freed.
4. The read side sends each symbol as soon as the core releases it, one tone
   per ``clk_ifft`` cycle while ``tone_ready`` is high.

No stage reads the live configuration. Each stage works from the context that
travels with its buffer.

Zone structure
--------------

The zone has four OFDMA symbols, numbered 0 to 3 within the zone, and 30
subchannels. A slot is one subchannel over two symbols, so the zone holds 60
slots in two slot columns. Symbols 0 and 1 form column 0, symbols 2 and 3
column 1.

.. list-table:: Subcarriers of one symbol
   :header-rows: 1

   * - Subcarriers
     - Use
   * - 0 to 91
     - left guard, sent as zero
   * - 92 to 511
     - physical clusters 0 to 29
   * - 512
     - DC, sent as zero
   * - 513 to 932
     - physical clusters 30 to 59
   * - 933 to 1023
     - right guard, sent as zero

Physical cluster ``pc`` holds the 14 subcarriers
``92 + 14*pc + offset + (1 if pc >= 30)``, offset 0 to 13. Every symbol
carries 840 used subcarriers: 720 data subcarriers and 120 pilots.

Slot order and bursts
~~~~~~~~~~~~~~~~~~~~~

Slots are numbered in the order of IEEE 802.16e-2005 section 8.4.3.4
(subchannel first, then the next slot column): slot ``n = 30*c + s`` for
column ``c`` and subchannel ``s``. The zone carries three bursts in slot
order, and the remaining slots are unallocated.

.. list-table:: Bursts of the zone
   :header-rows: 1

   * - Burst
     - Slots
     - Modulation and coding
     - Boosting
   * - FCH
     - 0 to 3
     - QPSK, rate-1/2 tail-biting CC, repetition 4
     - none
   * - DL-MAP burst
     - 4 to ``dlmap_end - 1``
     - QPSK rate 1/2, CC or CTC and repetition as the FCH announces
     - none
   * - control burst (UL-MAP)
     - ``dlmap_end`` to ``cb_end - 1``
     - QPSK or 16-QAM rate 1/2, CC or CTC and repetition from the frame context
     - from the frame context
   * - unallocated
     - ``cb_end`` to 59
     - data subcarriers sent as zero
     -

The FCH is coded the same way in every frame, whatever the context selects,
because a terminal decodes it before it knows any other setting (IEEE
802.16e-2005 section 8.4.4.3). Within a slot the 48 data tones are taken in
order: the 24 logical subcarriers ``k = 0 .. 23`` of the subchannel in the
slot's first symbol, then those of its second symbol. Tone ``j`` of a slot
carries coded bits ``bpt*j`` to ``bpt*j + bpt - 1`` of that slot, where
``bpt`` is 2 for QPSK and 4 for 16-QAM. A slot therefore carries 96 coded
bits in QPSK and 192 in 16-QAM.

Tone issue order
~~~~~~~~~~~~~~~~

The 3,360 used subcarriers of the zone are issued in one fixed order of
positions ``p = 0 .. 3359``. With ``t = p div 840`` and ``q = p mod 840``:

* ``q < 720`` is the data tone of symbol ``t``, subchannel ``s = q div 24``,
  logical subcarrier ``k = q mod 24``;
* ``q >= 720`` is pilot ``j = q - 720`` of symbol ``t``, in physical cluster
  ``j div 2``, the lower pilot of the cluster for even ``j``.

Lane ``i`` issues the positions ``p`` with ``p mod LANES = i``, one each
cycle, in ascending order. All lanes issue together, so issue group ``g``
holds positions ``g*LANES`` to ``g*LANES + LANES - 1``. ``LANES`` must divide
24, so that a group never spans two subchannels or a data and a pilot part:
the accepted values are 4, 6 and 8. A zone takes exactly ``3360 / LANES``
issue cycles without backpressure.

The data tone of symbol ``t``, subchannel ``s`` and subcarrier ``k`` is tone
``24*(t mod 2) + k`` of slot ``30*(t div 2) + s``. A symbol's tones thus take
their bits from the half of each slot that belongs to that symbol, and a
slot's second half is read in the next symbol.

Physical subcarrier of a data tone
----------------------------------

Each lane computes the physical subcarrier of every data tone as IEEE
802.16e-2005 section 8.4.6.1.2.1 gives it for DL PUSC with the zone's
``DL_PermBase`` (``permbase``, 0 to 31) and the symbol's pilot parity
``pilot_odd``.

1. Major groups. Logical clusters 0-11, 12-19, 20-31, 32-39, 40-51 and 52-59
   form major groups 0 to 5. Subchannels 0-5, 6-9, 10-15, 16-19, 20-25 and
   26-29 belong to them. Even groups have ``Nsub = 6`` subchannels with
   ``PermutationBase6 = {3, 2, 0, 4, 5, 1}``, odd groups ``Nsub = 4`` with
   ``PermutationBase4 = {3, 0, 2, 1}``. Let ``u`` be the subchannel's index
   within its group.
2. Subchannel permutation. ``nk = (k + 13*u) mod 24``, and
   ``ps[x] = PermutationBase[(x + u) mod Nsub]`` (the base sequence rotated
   left ``u`` times). The data subcarrier index within the group is
   ``d = Nsub*nk + (ps[nk mod Nsub] + permbase) mod Nsub``.
3. Cluster. ``d`` selects logical cluster ``first cluster of the group +
   d div 12`` and its data subcarrier ``d mod 12``, counted in ascending
   offset over the 12 offsets that are not pilots in this symbol.
4. Renumbering. The zone is the frame's first DL zone, so the logical
   cluster ``lc`` of physical cluster ``pc`` is ``RenumberingSequence[pc]``
   with no ``DL_PermBase`` offset, and the lane uses the inverse:
   ``pc = RenumberingInverse[lc]``. A0, A1 and B0 subtract
   ``13*permbase mod 60`` from ``pc`` as well (Riverside-DLMAP integration
   notes, section Errata of the released revisions). The sequence for the
   1,024-point FFT is

   ``6, 48, 37, 21, 31, 40, 42, 56, 32, 47, 30, 33, 54, 18, 10, 15, 50, 51,
   58, 46, 23, 45, 16, 57, 39, 35, 7, 55, 25, 59, 53, 11, 22, 38, 28, 19,
   17, 3, 27, 12, 29, 26, 5, 41, 49, 44, 9, 8, 1, 13, 36, 14, 43, 2, 20, 24,
   52, 4, 34, 0``.

5. The physical subcarrier is ``92 + 14*pc + offset + (1 if pc >= 30)``.

Pilots
------

Pilots sit at fixed offsets of every physical cluster: 4 and 8 in a symbol
with ``pilot_odd = 0``, 0 and 12 in one with ``pilot_odd = 1`` (IEEE
802.16e-2005 section 8.4.6.1.2.1). In revision A0, ``pilot_odd`` is the
parity of the symbol's index within the zone. Revision A1 takes the parity of
the absolute symbol index, the zone's ``first_symbol`` plus ``t`` (section
Revision A1).

The pilot of subcarrier ``sc`` carries ``c = (4/3)*(1 - 2*w)`` on I and
zero on Q, where ``w`` is output ``sc - 92`` (counting from 0) of the pilot
sequence generator (IEEE 802.16e-2005 section 8.4.9.4.3). The generator is
``x^11 + x^9 + 1``, an 11-bit register ``b0 .. b10`` whose output is ``b10``
and which shifts towards ``b10`` with ``b10 xor b8`` entering ``b0``. It
restarts at every symbol from ``b0 .. b4 = IDcell`` (most significant bit in
``b0``), ``b5 .. b6 = segment + 1`` (most significant bit in ``b5``) and
``b7 .. b10 = 1111``, and steps once for every subcarrier from 92 to 932, DC
included. Output 0 is the seed's ``b10``. ``IDcell`` and ``segment`` come
from the ``PILOT_SEED`` register at zone start. The sum ``segment + 1`` is
taken modulo 4, so segment 3 loads 00. The subcarrier randomization that
IEEE 802.16-2009 adds is not applied.

Tone values
-----------

``tone_data`` carries I in bits 15:8 and Q in bits 7:0, each a two's
complement integer on a scale of 32 for unit average power.

QPSK maps bits ``(b0, b1)`` to ``I = a*(1 - 2*b0)`` and ``Q = a*(1 - 2*b1)``.
16-QAM maps ``(b0, b1)`` to I and ``(b2, b3)`` to Q with 00 to ``+a1``, 01 to
``+a3``, 10 to ``-a1`` and 11 to ``-a3`` (IEEE 802.16e-2005 section
8.4.9.4.2). Bits ``bpt*j`` to ``bpt*j + 3`` of a 16-QAM slot are ``b0`` to
``b3`` of tone ``j``. Pilots are ``+43`` (0x2B00, ``w = 0``) or ``-43``
(0xD500, ``w = 1``). The levels are
``round(32*g/sqrt(2))``, ``round(32*g/sqrt(10))`` and ``round(96*g/sqrt(10))``
for the burst's boosting gain ``g``.

.. list-table:: Levels by boosting code
   :header-rows: 1

   * - Code
     - Boosting
     - QPSK ``a``
     - 16-QAM ``a1``
     - 16-QAM ``a3``
   * - 000
     - 0 dB
     - 23
     - 10
     - 30
   * - 001
     - +6 dB
     - 45
     - 20
     - 61
   * - 010
     - -6 dB
     - 11
     - 5
     - 15
   * - 011
     - +9 dB
     - 64
     - 29
     - 86
   * - 100
     - +3 dB
     - 32
     - 14
     - 43
   * - 101
     - -3 dB
     - 16
     - 7
     - 21
   * - 110
     - -9 dB
     - 8
     - 4
     - 11
   * - 111
     - -12 dB
     - 6
     - 3
     - 8

Data subcarriers of unallocated slots, guards and DC are sent as 0.

Frame context
-------------

At an accepted frame strobe the live ``FRAME_CTX`` and ``FRAME_NUMBER``
registers are copied into the context of the message buffer that the strobe
opens, and ``FRAME_NUMBER`` then counts up by one. The header registers
(``BSID_LO``, ``BSID_HI``, ``DLMAP_HDR``, ``ULMAP_HDR`` and ``ALLOC_START``)
are copied into the buffer at the same strobe. The context holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``dlmap_ctc``
     - 1
     - DL-MAP burst coding: 0 tail-biting CC, 1 CTC
   * - ``dlmap_rep``
     - 2
     - DL-MAP repetition code: 0, 1, 2, 3 for repetition 1, 2, 4, 6
   * - ``cb_ctc``
     - 1
     - control burst coding
   * - ``cb_rep``
     - 2
     - control burst repetition code
   * - ``cb_qam16``
     - 1
     - control burst modulation: 0 QPSK, 1 16-QAM
   * - ``cb_boost``
     - 3
     - control burst boosting code
   * - ``permbase``
     - 5
     - ``DL_PermBase`` of the zone
   * - ``first_symbol``
     - 8
     - absolute index of the zone's first symbol in the frame
   * - ``frame_number``
     - 24
     - frame number written into the DL-MAP

The encoder codes the DL-MAP burst from the FCH held in its message buffer,
and the control burst from the context. The context and the burst layout are
copied into the coded buffer's own registers, and the lanes load them only at
zone start, so a change of any register reaches the air at the next frame
strobe and never in mid-zone.

Descriptors and message assembly
--------------------------------

The MAC sends each frame's descriptors after its frame strobe, one 64-bit
word per transfer, and marks the frame's last word with ``desc_last``. Bits
63:62 give the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Content
     - Action
   * - 00
     - none
     - nothing is added; ends the frame if ``desc_last``
   * - 01
     - DL-MAP IE in bits 35:0, as sent: DIUC, OFDMA symbol offset,
       subchannel offset, boosting, number of OFDMA symbols, number of
       subchannels, repetition coding indication
     - appended to the DL-MAP
   * - 10
     - UL-MAP IE in bits 31:0: CID, UIUC, duration, repetition coding
       indication
     - appended to the UL-MAP
   * - 11
     - reserved
     - dropped, sets ``STATUS.desc_unknown``

Other bits are ignored. The DL-MAP IE is written bit 35 first and the UL-MAP
IE bit 31 first. ``STATUS.desc_unknown`` is set only by a kind-11 word that
reaches an open message buffer. A word of a dropped frame, or one that
arrives with no frame open, changes nothing. Every frame produces both
messages, with no IE when
the MAC sends none.

Message formats
~~~~~~~~~~~~~~~

Both messages are MAC management messages on the broadcast CID 0xFFFF,
written byte by byte in transmission order (IEEE 802.16e-2005 sections 6.3.2.1
and 6.3.2.3).

* Generic MAC header, six bytes: ``HT = 0``, ``EC = 0``, type 0, ``ESF = 0``,
  ``CI = 1``, ``EKS = 0``, the 11-bit ``LEN`` (all bytes of the PDU, header
  and CRC included), CID 0xFFFF and the HCS. The bytes are therefore 0x00,
  ``0x40 | LEN[10:8]``, ``LEN[7:0]``, 0xFF, 0xFF and the HCS.
* DL-MAP payload: management message type 2, frame duration code, the 24-bit
  frame number, DCD count, the 48-bit base station ID (``BSID_HI`` bits 15:0
  then ``BSID_LO``, bit 47 first), number of OFDMA
  symbols, the DL-MAP IEs of 36 bits packed without gaps, and a padding
  nibble 0xF when the IEs leave the last byte half full.
* UL-MAP payload: management message type 3, a reserved byte 0, UCD count,
  the 32-bit allocation start time, number of OFDMA symbols and the UL-MAP
  IEs of 32 bits.
* CRC-32 over the header and payload, most significant byte first.

The DL-MAP with ``n`` IEs has ``23 + ceil(9*n/2)`` bytes, and the UL-MAP with
``m`` IEs ``18 + 4*m`` bytes. The HCS is the CRC-8 with generator
``x^8 + x^2 + x + 1`` and a zero start over the first five header bytes. The
CRC-32 has the generator 0x04C11DB7, starts at all ones, takes each byte most
significant bit first, and is inverted at the end. The check values over the
ASCII string ``123456789`` are 0xF4 for the HCS and 0xFC891918 for the
CRC-32.

Message buffer layout
~~~~~~~~~~~~~~~~~~~~~

Bytes are packed four to a word, the first byte in bits 31:24.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 247
     - DL-MAP PDU, at most 992 bytes
   * - 248 to 495
     - UL-MAP PDU, at most 992 bytes
   * - 496
     - DL frame prefix in bits 23:0, bits 31:24 written 0
   * - 497 to 511
     - never written

Each message is written with byte masks. Bytes of a message's last word past
the end of its PDU keep whatever the buffer held, and so do the words after
it up to the next region. Only the PDU bytes and word 496 have a defined
value.

The limit of 992 bytes counts the whole PDU with header, padding nibble and
CRC. An IE that would take its PDU past it is dropped and raises the
registered overflow pulse ``msg_overflow``. A DL-MAP IE is dropped when
``23 + ceil(9*(n+1)/2) > 992`` for the ``n`` IEs already placed, so the
DL-MAP holds at most 215 IEs (991 bytes). A UL-MAP IE is dropped when
``18 + 4*(m+1) > 992``, so the UL-MAP holds at most 243 (990 bytes). The
rest of the frame is assembled as usual. Revision A1 keeps a sticky flag of
this pulse in ``STATUS`` bit 7 (section Revision A1).

DL frame prefix
~~~~~~~~~~~~~~~

The 24 bits are, from the most significant: used subchannel bitmap 111111,
one reserved bit 0, the DL-MAP repetition code, the coding indication (000
for CC, 010 for CTC), the DL-MAP length in slots, and four reserved bits 0
(IEEE 802.16e-2005 section 8.4.4.3). The length counts the DL-MAP burst with
its repetition: ``ceil(bytes/6) * R``, and 255 at most.

Frames without a free buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Message buffers are taken in the order 0, 1, 0, 1. A frame holds its buffer
from its strobe until the encoder has finished coding it. A frame strobe
whose next buffer is still held (open, filling, full or being encoded) drops
its whole frame. The block accepts and discards that frame's descriptors
through its ``desc_last``, counts the drop in ``FRAME_COUNTS`` bits 31:16 and
sets ``STATUS.frame_dropped``. Strobes and descriptor streams therefore stay
paired, and every later frame keeps its own context. ``FRAME_NUMBER`` does
not count a dropped frame. A strobe in the cycle in which the encoder frees
the buffer still finds it held.

At most eight frames, accepted or dropped, can await their descriptors. A
strobe beyond that is counted as dropped and sets ``STATUS.frame_dropped``,
but it is not queued, so its descriptor stream is not paired with it. The
MAC must not run that far ahead.

A strobe while ``CONTROL.enable`` is 0 is ignored. It opens no frame and is
not counted.

Channel coding
--------------

Each burst is coded in FEC blocks (IEEE 802.16e-2005 section 8.4.9).

Padding and block sizes
~~~~~~~~~~~~~~~~~~~~~~~

A burst of ``B`` bytes needs ``n = ceil(B/bps)`` data slots, with ``bps`` 6
bytes per slot in QPSK and 12 in 16-QAM, and is padded with 0xFF bytes to
``n*bps``. The FCH is one block of one slot, the frame prefix twice (48 bits).
The ``n`` slots are cut into blocks with at most ``jmax`` slots: CC 6 in QPSK
and 3 in 16-QAM, CTC 10 in QPSK and 5 in 16-QAM.

* ``n <= jmax``: one block of ``n`` slots.
* Otherwise ``k = n div jmax`` and ``m = n mod jmax``. With ``m = 0``, ``k``
  blocks of ``jmax``. Else ``k - 1`` blocks of ``jmax``, then one of
  ``ceil((m + jmax)/2)`` and one of ``floor((m + jmax)/2)`` slots.
* The CTC has no block of seven slots, so such a block is coded as a block of
  four slots followed by one of three.

Randomizer
~~~~~~~~~~

Every block, the FCH included, is randomized with the sequence
``1 + x^14 + x^15``, restarted at each block from ``011011100010101``
(``b1`` to ``b15``) as IEEE 802.16e-2005 section 8.4.9.1 gives it.

Convolutional code
~~~~~~~~~~~~~~~~~~

Rate 1/2, constraint length 7, generators 171 and 133 (octal) for outputs X
and Y, sent ``X0 Y0 X1 Y1 ...``. Tail biting starts the register with the
block's last six data bits (IEEE 802.16e-2005 section 8.4.9.2.1). The coded
bits then pass through the bit interleaver of section 8.4.9.3 with
``Ncbps`` the block's coded bits, ``d = 16`` and ``s = bpt/2``:

* ``mk = (Ncbps/16)*(k mod 16) + k div 16``;
* ``jk = s*(mk div s) + (mk + Ncbps - (16*mk) div Ncbps) mod s``;
* input bit ``k`` becomes output bit ``jk``.

Convolutional turbo code
~~~~~~~~~~~~~~~~~~~~~~~~

Rate 1/2 duo-binary CTC of IEEE 802.16e-2005 section 8.4.9.2.3, on blocks of
``N`` couples (``N = 24*slots`` in QPSK, ``48*slots`` in 16-QAM), with the
interleaver parameters ``P0`` to ``P3`` of that section and its circulation
states. The interleaver swaps A and B of every odd couple, then reads couple
``P(j)`` into position ``j``. The block's couples are written to the CTC
buffer while the first constituent code runs over them in natural order, so
the second can take them in interleaved order. Each constituent code is run
once from state 0. Its final state selects the circulation state, whose
zero-input response is then added to that code's parity bits. Because the
code is linear, this gives the same bits as a second pass started from the
circulation state. The outputs A, B, Y1 and Y2 pass through the subblock
interleaver of section 8.4.9.2.3.4 (``m`` and ``J`` by block size), and are
sent as the A subblock, the B subblock, then Y1 and Y2 interlaced with Y1
first. W1 and W2 are punctured. The tables stand in the reference model and
in ``coding_pkg``, with their section.

Repetition and slot writing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block of ``b`` slots gives ``b`` slots of coded bits in order. Each slot is
then repeated ``R`` times into consecutive zone slots (IEEE 802.16e-2005
section 8.4.9.5), so the burst takes ``n*R`` slots. A burst that would pass
slot 59 is cut at the end of the zone and sets ``STATUS.zone_truncated``. A
block that would start at slot 60 or later is not coded, copies past slot
59 are not written, and ``dlmap_end`` and ``cb_end`` stop at 60.

Coded buffer layout
~~~~~~~~~~~~~~~~~~~

Zone slot ``n`` occupies words ``6*n`` to ``6*n + 5``. Coded bit ``b`` of the
slot is bit ``31 - (b mod 32)`` of word ``6*n + b div 32``. A QPSK slot uses
the first three words. Only the words of coded slots are written, and the
others keep their contents, which are never read.

Sweep and crossbar
------------------

One 32-bit coded-buffer read feeds the whole issue group: the group's tones
take consecutive bits, lane 0 the first. A QPSK group of 8 lanes takes 16
bits, a 16-QAM group 32.

Every tone of lane ``i`` goes to bank ``sc mod 8`` at address
``128*t + sc div 8``. Each bank has a write queue of ``QUEUE_DEPTH`` entries
that accepts a tone from every lane in one cycle and writes one tone a cycle
into the bank.

The stall is a register. A group that the lanes' issue registers present in
cycle ``c`` is loaded into the crossbar's staging register at the end of
``c`` and into its queues at the end of ``c + 1``, so a tone leaves its
queue in ``c + 2`` at the earliest. In cycle ``c`` the crossbar counts, for
each queue, the tones that the queue holds, the tones for its bank in the
staging register and those presented in ``c``, less one when the queue holds
a tone, because the queue then sends one to its bank. The stall for cycle
``c + 1`` is set when this count exceeds ``QUEUE_THRESHOLD`` for any queue.

A count at or below the threshold in cycle ``c`` lets two more groups reach
a queue: the group presented in ``c + 1``, which the lanes loaded at the end
of ``c`` under the stall decided in ``c - 1``, and the group presented in
``c + 2``, which they load at the end of ``c + 1``. Each adds at most
``LANES`` tones. The staging register holds at most ``LANES`` tones, so with
the threshold above ``LANES`` the queue holds a tone and sends one in each of
those two cycles. The reserve is therefore ``2*LANES - 2`` and
``QUEUE_THRESHOLD = QUEUE_DEPTH - 2*LANES + 2``. With all lanes on one bank
and the queue empty, the count runs 8, 16 and then 23 before the first
stalled cycle, and the queue itself peaks at 22 entries, which a reserve of
one group would not hold.

``QUEUE_DEPTH = 3*LANES`` (24 entries at 8 lanes, threshold 10) is chosen
from the issue order: the workload's last zone (``DL_PermBase`` 29, first
symbol 15) takes 448 cycles at this depth against 952 at ``2*LANES`` in ECO 1
(run eco1-mends), where the threshold of 2 stalls on ordinary collisions. A
stalled lane presents nothing in the next cycle. All lanes stall together
and stay in step, so no tone is dropped.

A tone that meets neither a stall nor a waiting queue is written to its bank
at most 10 core cycles after the read that delivers its first bit.

Symbol handoff and read side
----------------------------

The core releases zone symbol ``t`` when all 840 of its tones are written,
and the read side returns it when its 1,024 tones are sent. Both counts are
3-bit Gray-coded pointers, ``sym_wr_ptr`` in the core and ``sym_rd_ptr`` in
the IFFT domain, each synchronized into the other domain. The read side sends
symbol ``rd mod 4`` while ``wr != rd``. The core starts a zone only when the
pointers are equal, so all four symbols of the previous zone have been
returned, and the lanes never wait on the read side within a zone.

``tone_first`` marks subcarrier 0 of the zone's first symbol and
``tone_last`` subcarrier 1,023 of its last symbol.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_core``
     - 7.692 ns
     - all but the two rows below, bank port A
   * - ``clk_ifft``
     - 11.16 ns
     - read side, bank port B
   * - ``clk_reg``
     - 20.0 ns
     - register port front end

The three clocks are asynchronous to each other. In scan shift every clock
port carries 25 MHz.

Resets
------

Each domain has an active-low reset that is asserted asynchronously and
released through a two-stage synchronizer in its domain. ``rst_core_n`` and
``rst_ifft_n`` are also synchronized into each other's domain, because the
symbol handoff belongs to both.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_core_n``
     - the whole core domain; in the IFFT domain, the read side's symbol
       state, both pointers and the tone stream
     - 4 ``clk_ifft`` periods (44.64 ns)
   * - ``rst_ifft_n``
     - the read side; in the core domain, the zone sweep (lanes, crossbar
       queues, coded reader) and ``sym_wr_ptr``, and the coded buffer being
       swept is freed
     - 4 ``clk_ifft`` periods (44.64 ns)
   * - ``rst_reg_n``
     - the register port front end
     - 4 ``clk_reg`` periods (80 ns)

The minimum covers the slowest clock that each reset's synchronizers and
cleared logic need. Releases are synchronous in every domain, so a domain
leaves reset 2 to 3 of its own cycles after the pin rises, in every
revision.

Where a reset reaches a domain that it does not clear, it arrives in one of
two ways. In A0, A1 and B0 the synchronized reset of the zone sweep, of the
read side and of the register side's acknowledge synchronizer is cleared at
once by the pin, so that logic changes at any time relative to the clock of
the logic that reads it. These are the reset-domain crossings listed as
errata in the integration notes (Riverside-DLMAP integration notes, section
Errata of the released revisions). In ECO 1 the other domain's reset is
taken as a level by a three-stage synchronizer that only the domain's own
reset clears. Its second stage holds the logic that reads across the reset
and its third clears the logic behind it, so both change on a clock edge of
their own domain. The table gives the edges, counted from the first rising
edge of the clock named after the pin falls. A pin that falls within the
setup and hold window of an edge may be taken one edge later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held at the second edge (ECO 1)
     - Cleared after the third edge (ECO 1)
     - Clock
   * - ``rst_ifft_n``
     - the encoder frees the coded buffer being swept
     - coded reader, lanes, crossbar queues, ``sym_wr_ptr``
     - ``clk_core``
   * - ``rst_core_n``
     - ``tone_valid`` falls
     - read side, ``sym_rd_ptr``
     - ``clk_ifft``
   * - ``rst_core_n``
     - the register side ignores the returning acknowledge
     - acknowledge synchronizer
     - ``clk_reg``

The register side takes the core's synchronized reset, which stays low for
the pin's low time and 2 to 3 core cycles more, at least 60 ns at the
minimum length, so at least two ``clk_reg`` edges see it. Releases in ECO 1
come on the second stage, as in B0, so every domain leaves reset on the same
edge in both.

Outcome of a transfer that a reset interrupts:

* ``rst_core_n`` alone: frames in the message and coded buffers are lost.
  In A0, A1 and B0 the zone being sent stops at once, and ``tone_valid``
  falls with the pin. In ECO 1 ``tone_valid`` falls after the second rising
  ``clk_ifft`` edge, so the IFFT can take a tone at the first two edges, and
  each tone it takes is a whole tone of the zone in progress, in order, the
  zone's last with ``tone_last`` among them if it comes then. In both, no
  ``tone_last`` follows after that, and the next tone stream starts with
  ``tone_first`` at the next zone. Every register returns to its reset
  value. ``desc_ready`` is low for the length of the reset.
* ``rst_ifft_n`` alone: the tone stream stops at once. In the core the zone
  being swept is abandoned and its coded buffer freed, so that frame is lost.
  In ECO 1 the sweep runs on to the third rising ``clk_core`` edge, so a zone
  whose sweep ends at or before that edge is counted and loads its figures,
  and a coded buffer that the sweep takes at or before it is freed as well. Message
  buffers, the encoder and the registers keep their state, with two
  exceptions. ``HANDOFF_MAX`` reads 0, because the crossbar that holds it is
  reset, and ``STATUS.sweeping`` falls. ``ZONE_CYCLES``,
  ``ZONE_TOTAL_CYCLES``, ``ZONE_INFO`` and ``ZONE_COUNT`` keep their values.
  ``ZONE_INFO`` then describes the abandoned zone, which ``ZONE_COUNT`` does
  not count. In ECO 1 the abandoned zone loads no total, so it never sets
  ``STATUS.zone_late`` whatever its length, a flag already set stays set,
  and ``ZONE_LIMIT`` keeps its value for the next zone. The next full coded
  buffer starts a zone at symbol 0. If both coded buffers are full at the
  reset, the older frame is sent first.
* ``rst_reg_n`` alone: the core domain is not reset. ``reg_ack`` and
  ``reg_rdata`` fall to 0 and stay there during the reset, and the port takes
  a new request once it leaves reset.

The core commits to a register request at the first rising ``clk_core``
edge that catches its level, which the register side raises at the
``clk_reg`` edge after ``reg_req`` rises. The core performs the access two
core edges later and raises its acknowledge one edge after that. A register
access that a reset interrupts ends as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - State of the access when the reset pin falls
     - Outcome
   * - ``rst_core_n``
     - ``reg_ack`` already 1 at the port
     - A write is undone, the register reads its reset value. A read has
       returned the old value.
   * - ``rst_core_n``
     - ``reg_ack`` still 0, A0, A1 and B0
     - The request stays up, and the core performs the access exactly once
       after it leaves reset, on the reset values. A performance before the
       reset is undone by it. ``reg_ack`` then rises as usual.
   * - ``rst_core_n``
     - ``reg_ack`` still 0, ECO 1, the core's acknowledge raised and
       sampled by a ``clk_reg`` edge before the pin falls
     - ``reg_ack`` rises, within three ``clk_reg`` cycles of the pin. A
       read returns the register's value at the core edge that performed
       it. A write is undone by the reset, so the register reads its reset
       value.
   * - ``rst_core_n``
     - ``reg_ack`` still 0, ECO 1, any other
     - As in A0, A1 and B0.
   * - ``rst_reg_n``
     - the core has caught the request level
     - The access is performed. No ``reg_ack`` follows, and the read data are
       lost.
   * - ``rst_reg_n``
     - the core has not caught the request level
     - Nothing is performed.

A ``rst_reg_n`` that falls within the setup and hold window of the core
edge that would catch the level may go either way. The request fields have
no reset, so an access that the core has caught is performed as it was
asked. An access is never performed twice.

No port accepts a transfer while the logic behind it is in reset:
``desc_ready`` and ``tone_valid`` are low, and ``reg_ack`` does not rise. In
ECO 1 the read side and the register side reach reset on the edges in the
table above, and until then they are not in reset. In ``shift`` mode
(``scan_mode = 1``) the synchronizers are bypassed and the reset pins drive
the flops directly.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - register
     - core
     - request level
     - two-stage synchronizer
   * - register
     - core
     - write, address and write data
     - held stable while the request is up (qualified by the request)
   * - core
     - register
     - acknowledge level
     - two-stage synchronizer
   * - core
     - register
     - read data
     - held stable while the acknowledge is up
   * - core
     - IFFT
     - ``sym_wr_ptr``
     - Gray code, two-stage synchronizer
   * - IFFT
     - core
     - ``sym_rd_ptr``
     - Gray code, two-stage synchronizer
   * - pins
     - each domain
     - ``rst_core_n``, ``rst_ifft_n``, ``rst_reg_n``
     - reset synchronizer
   * - core
     - register
     - synchronized core reset, to clear the acknowledge synchronizer
     - reset synchronizer (A0, A1, B0), level into a three-stage
       synchronizer (ECO 1)
   * - core
     - IFFT
     - bank contents
     - written before the symbol is released, read after the pointer
       crosses

Performance counters
--------------------

The block measures its own sweep, and the testbench reads these through the
register port.

* ``ZONE_CYCLES``: cycles from the zone's first issue to its last, less the
  cycles held by bank backpressure. The span runs from the cycle in which
  the first issue group reaches the lanes' issue registers through the cycle
  in which the last one does, both included, so a zone without backpressure
  reads ``3360 / LANES``.
* ``ZONE_TOTAL_CYCLES``: the same span with the held cycles.
* ``ZONE_COUNT`` and ``ZONE_INFO``: zones swept into the banks, counted at
  the end of the sweep, and the fields of the last zone started. A zone is
  swept and counted even while ``tone_ready`` holds the tone stream.
* ``HANDOFF_MAX``: the longest time in core cycles, since it was last
  cleared, from the coded-buffer read that delivers a tone's first bit to its
  bank write, over data tones that met neither a stall nor a waiting queue.
  Such a tone reaches its bank four edges after it enters the issue
  register, so the figure is the group's age at the issue register plus 4.
  It reads 0 until such a tone has been written.
* ``ID.lanes``: the ``LANES`` value built.

The zone figures hold the last completed zone and clear only with
``rst_core_n``.

Revision A1
-----------

Stepping A1 is made from A0 by a change of metal and via layers only. It
differs from A0 in the pilot parity and the overflow flag below and in
nothing else, so the ports, their timing, the register addresses and the
``ID`` value are the same in both steppings.

Pilot parity
~~~~~~~~~~~~

In A1 a symbol's pilot set follows the parity of its absolute index in the
frame, not of its index in the zone. Zone symbol ``t`` has the absolute index
``first_symbol + t``, where ``first_symbol`` is the field of the frame
context that the accepted frame strobe captured (section Frame context), and
its ``pilot_odd`` is that index modulo 2. Only bit 0 of ``first_symbol``
matters.

A zone whose ``first_symbol`` is even is sent exactly as in A0. In a zone
whose ``first_symbol`` is odd every symbol takes the other pilot set. Its
pilots move to the other pair of offsets in every physical cluster, its data
subcarriers are counted over the 12 offsets that remain (section Physical
subcarrier of a data tone), and each pilot's value is the one that the pilot
sequence gives for its new subcarrier. The issue order, the half of each slot
that a symbol carries, ``tone_first`` and ``tone_last`` still follow ``t``.

The table gives a zone with ``first_symbol = 1``, the usual case of a zone
that follows the preamble. Every other physical cluster moves in the same
way as cluster 0.

.. list-table:: Pilots of a zone that starts on absolute symbol 1
   :header-rows: 1

   * - Zone symbol ``t``
     - Absolute symbol
     - ``pilot_odd`` in A0
     - ``pilot_odd`` in A1
     - Pilots of cluster 0 in A0
     - Pilots of cluster 0 in A1
   * - 0
     - 1
     - 0
     - 1
     - 96, 100
     - 92, 104
   * - 1
     - 2
     - 1
     - 0
     - 92, 104
     - 96, 100
   * - 2
     - 3
     - 0
     - 1
     - 96, 100
     - 92, 104
   * - 3
     - 4
     - 1
     - 0
     - 92, 104
     - 96, 100

In symbol 0 of this zone, subcarrier 92 carries the first data subcarrier
of cluster 0 in A0. In A1 it carries a pilot whose ``w`` is output 0 of the
generator, the seed's ``b10``, so it is sent as 0xD500 whatever
``PILOT_SEED`` holds, and that data subcarrier moves to subcarrier 93.

Overflow flag
~~~~~~~~~~~~~

A1 holds a sticky flag of the message buffer overflow in ``STATUS`` bit 7
(``overflow``). Every ``msg_overflow`` pulse sets it, that is every IE that
the message assembler drops because it would take its PDU past 992 bytes
(section Message buffer layout). The flag stays set until a ``STATUS`` write
with bit 7 at 1 clears it or ``rst_core_n`` is asserted, and a write with
bit 7 at 0 leaves it as it is. When a pulse and a clearing write reach the
flag in the same core cycle, the flag stays set. Words of kinds 00 and 11,
words of a dropped frame and words that arrive with no frame open never set
it.

The flag is a ``clk_core`` register. Edges below are rising edges of
``clk_core``, and a ``STATUS`` read that the core performs in the cycle
ending at edge ``m`` returns the flag as it was before ``m``.

.. list-table::
   :header-rows: 1

   * - Cause
     - Flag changes at
     - First read that sees the change
   * - the overflowing IE moves on the descriptor link at edge ``n``
     - edge ``n + 4`` at the earliest
     - performed in the cycle ending at edge ``n + 5``
   * - the core performs a ``STATUS`` write with bit 7 at 1 in the cycle
       ending at edge ``n`` (``status_wr`` is 1 in that cycle)
     - edge ``n``
     - performed in the cycle ending at edge ``n + 1``

The word enters the link register at edge ``n``, the descriptor FIFO at
``n + 1`` and the message assembler's element register at ``n + 2``, and
``msg_overflow`` rises at ``n + 3``. These figures hold when the FIFO is
empty and the assembler waits for a word. A word queued behind others is
later by the cycles it waits in the FIFO. The core performs a write two to
three core cycles after the register domain has registered ``reg_req``
(section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Flag
   * - ``rst_core_n``
     - cleared while the core is in reset, and 0 after it until the next
       overflow. A pulse in flight is lost.
   * - ``rst_ifft_n``
     - kept
   * - ``rst_reg_n``
     - kept. A clearing write that the core had taken still lands, and one
       that it had not taken is not performed.

In A0 the assembler drops the IE in the same way and raises the same pulse,
but ``STATUS`` bit 7 always reads 0 and a write to it has no effect. Firmware
on A0 therefore cannot see an overflow in ``STATUS``.

Implementation
~~~~~~~~~~~~~~

Both changes are built from spare cells (section Spare cells). In every lane
a spare XOR of the net ``symbol_parity`` and the register
``first_symbol_odd`` drives the D input of the register ``pilot_odd``, which
takes ``symbol_parity`` directly in A0. A spare flop on ``clk_core`` and the
core reset holds the overflow flag, and three spare NAND2 and an inverter
form its next state from ``msg_overflow``, ``status_wr`` and write data bit
7. The flop drives the net ``status_rsvd``, which feeds bit 7 of the
``STATUS`` read path and which the tie cell ``u_regs.u_status_rsvd`` holds
at 0 in A0.

These points are kept by name through synthesis and layout: in each lane the
net ``symbol_parity`` and the registers ``pilot_odd`` and
``first_symbol_odd``, and the nets ``status_wr`` and ``status_rsvd`` and the
register ``msg_overflow``, 27 points at 8 lanes. Write data bit 7 is taken
from the output of the register ``u_reg_if.cfg_wdata[7]``, whose name
synthesis keeps as it keeps every register's, so it needs no point of its
own.

Floorplan and clocking
----------------------

The block is one flat level. Signals are routed on Metal2 to Metal5, the
power grid uses Metal5 over the SRAMs and TopMetal1, and TopMetal2 is left
to the chip.

Outline
~~~~~~~

The macro sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 4
     - 318,880
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 1
     - 49,488
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - 8
     - 707,853
   * - total
     -
     - 13
     - 1,076,221

The core is a rectangle at 1.6:1, wide east-west, sized so that the
standard cells (scan and spare cells included) and the macros fill 62% of
it. Its width and height are rounded up to the 0.48 um site and the 3.78 um
row, and a margin of about 10 um (10.08 um east-west, 11.34 um north-south,
on the site grid) surrounds it in the die. The outline was fixed at RTL
freeze.

Sizing starts from a placed design rather than from the synthesized
netlist, because the netlist holds neither the scan flops nor the spare
cells. The placement used for sizing had 1,080,346 um2 of standard cells,
or 2,156,567 um2 with the macros. At 62% that needs 3,478,334 um2, which is
2,359.1 x 1,474.4 um at 1.6:1 and rounds up to the outline below.

.. list-table::
   :header-rows: 1

   * - Area
     - Size (um)
     - Lower-left corner (um)
     - Area (um2)
   * - core
     - 2,359.20 x 1,477.98 (4,915 sites, 391 rows)
     - (10.08, 11.34)
     - 3,486,850
   * - die
     - 2,379.36 x 1,500.66
     - (0, 0)
     - 3,570,610

The frozen layout places 1,081,368 um2 of standard cells, so cells and
macros fill 2,157,589 um2, or 61.88% of the core, before the clock tree and
repair.

The RTL was frozen at commit df8e007, and this outline with it. A later
change of the RTL needs a reason from a sign-off report, a review or a
failing test.

Macro placement
~~~~~~~~~~~~~~~

The layout follows the data flow from west to east: descriptors enter on the
west edge, the message buffers and the encoder's CTC buffer sit at the west
end, the coded buffers bound the lane band, and the symbol banks fill the
east edge next to the tone pins. Every macro faces its pins into the core,
so the single-port buffers on the north edge are placed in R0 and those on
the south edge in MX. Positions are the lower-left corners in um from the
core's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
     - Place
   * - ``u_msg_buf0``
     - 0.00
     - 1,286.64
     - R0
     - north edge, west end
   * - ``u_ctc_buf``
     - 476.64
     - 1,359.20
     - R0
     - north edge, above the encoder
   * - ``u_coded_buf0``
     - 953.28
     - 1,286.64
     - R0
     - north edge, west end of the lane band
   * - ``u_msg_buf1``
     - 200.00
     - 0.00
     - MX
     - south edge, 200 um from the south-west corner
   * - ``u_coded_buf1``
     - 953.28
     - 0.00
     - MX
     - south edge, below ``u_coded_buf0``
   * - ``u_bank0``
     - 1,493.98
     - 1,258.21
     - R0
     - west bank column, north pair, above the channel
   * - ``u_bank1``
     - 1,493.98
     - 938.44
     - MX
     - west bank column, north pair, below the channel
   * - ``u_bank2``
     - 1,493.98
     - 319.77
     - R0
     - west bank column, south pair, above the channel
   * - ``u_bank3``
     - 1,493.98
     - 0.00
     - MX
     - west bank column, south pair, below the channel
   * - ``u_bank4``
     - 1,956.59
     - 1,258.21
     - R0
     - east bank column, north pair, above the channel
   * - ``u_bank5``
     - 1,956.59
     - 938.44
     - MX
     - east bank column, north pair, below the channel
   * - ``u_bank6``
     - 1,956.59
     - 319.77
     - R0
     - east bank column, south pair, above the channel
   * - ``u_bank7``
     - 1,956.59
     - 0.00
     - MX
     - east bank column, south pair, below the channel

The north single-port macros stand 60 um apart, and ``u_coded_buf0`` ends
124.06 um west of ``u_bank0``. The macro places leave room for
``desc_in`` and ``msg_asm`` between the message buffers behind the
descriptor pins, for the encoder below the CTC buffer, and for
``coded_reader`` between the coded buffers. No region constraint holds the
units there, and placement follows their connections. ``u_msg_buf1`` starts
200 um east of the corner, so the south-west corner stays free for the core
clock and reset entry.

The banks form two columns 60 um apart, the east one flush with the core's
east edge. In each column a facing pair sits at the north edge and another
at the south edge, one bank in R0 above a 100 um channel and one in MX below
it, so all four banks of a channel face it with their pins. The channel is
meant for the write registers and read capture registers of its banks,
which connect straight to the bank pins. The gap of 398.90 um between the
north and south pairs (core y 539.54 to 938.44 um) holds the tone pins and
is left for the read side's output stage. The banks block Metal1 to Metal4,
so the write buses from the crossbar reach the east column on Metal5 across
the west banks, through the channels, and on Metal2 and Metal4 down the gap
between the columns. That gap is a routing channel only. The routed layout
carries 75 nets through it beside the south pair (17 on Metal2, 58 on
Metal4) and 70 beside the north pair, mostly the write buses and clock
branches of ``u_bank4`` to ``u_bank7``. At 30 um the gap held 62 tracks on
each layer, 60 after the routing adjustments, and global routing overflowed
there. At 60 um it holds 125 a layer, 187 after the adjustments, and it is
closed to placement beside both bank pairs, so no cell pin or rail via
stack of a row takes a track in it. Widening the gap took 30 um from the
logic west of the banks.

Every macro has a hard halo of 10 um, narrowed to 4 um on its pin side and
cut off at the core edge. Soft placement blockages reach 40 um either side
of the west mouth of each channel and keep it free for the crossbar's
wires. Coordinates are in um from the core's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Area
     - x
     - y
     - Kind
   * - north channel
     - 1,493.98 to 2,359.20
     - 1,158.21 to 1,258.21
     - between ``u_bank0``, ``u_bank4`` and ``u_bank1``, ``u_bank5``
   * - south channel
     - 1,493.98 to 2,359.20
     - 219.77 to 319.77
     - between ``u_bank2``, ``u_bank6`` and ``u_bank3``, ``u_bank7``
   * - north channel mouth
     - 1,453.98 to 1,533.98
     - 1,158.21 to 1,258.21
     - soft placement blockage
   * - south channel mouth
     - 1,453.98 to 1,533.98
     - 219.77 to 319.77
     - soft placement blockage
   * - gap between the bank columns
     - 1,896.59 to 1,956.59
     - 0.00 to 539.54 and 938.44 to 1,477.98
     - hard placement blockage beside each bank pair

Every placed cell lies within 150 um of a spare cell. Global routing ends
with no gcell edge over its adjusted capacity, and detailed routing has no
violation (run record closure-a0).

Pins
~~~~

Pins are placed in a region of each edge, with the order inside a region
left to pin placement. Regions are given in die coordinates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Region (um)
     - Layer
     - Ports
   * - west
     - y 375.165 to 1,125.495 (middle half)
     - Metal3
     - ``desc_*``, ``frame_strobe``
   * - east
     - y 650.33 to 850.33 (the die's middle, within 100 um)
     - Metal3
     - ``tone_*``, ``clk_ifft``, ``rst_ifft_n``
   * - south
     - x 646.72 to 943.36 (between ``u_msg_buf1`` and ``u_coded_buf1``,
       20 um clear of each)
     - Metal2
     - ``reg_*``, ``scan_*``, ``clk_reg``, ``rst_reg_n``
   * - south
     - x 10.08 to 70.08 (the south-west corner)
     - Metal2
     - ``clk_core``, ``rst_core_n``

The east region lies inside the gap between the bank pairs, which spans
die y 550.88 to 949.78 um. The supply pins ``VDD`` and ``VSS`` are the
TopMetal1 straps of the grid.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Connects
   * - Metal1
     - rails along every row
     - 0.44
     - 3.78
     - cells, and TopMetal1 through via stacks
   * - Metal5
     - east-west straps over the SRAMs alone, 2.0 um apart
     - 2.2
     - 20.0
     - SRAM Metal4 supply pins, and TopMetal1
   * - TopMetal1
     - north-south straps over the whole core, ``VSS`` first at 13.6 um
       and ``VDD`` 6.0 um clear east of each ``VSS`` strap
     - 2.2
     - 75.6
     - supply pins of the block
   * - TopMetal2
     - none
     -
     -
     - the chip's

On the frozen outline 32 ``VSS`` and 31 ``VDD`` straps run the full height
of the core, the last ``VSS`` strap at core x 2,357.20 um. Grid generation
also leaves short TopMetal1 pieces in the gap between the bank columns,
beside each row of banks, and one ``VDD`` piece beside ``u_ctc_buf``. The
pieces are part of the supply pins.

There is no ring. Metal5 carries no straps outside the SRAMs, because they
would run along the Metal1 rails and block the channels. Both TopMetal
layers need 5 um of spacing between lines where one is wider than 5 um and
they run side by side for more than 50 um. The block's straps are 2.2 um
wide, so the rule never applies inside the block. It applies to the chip's
TopMetal2 above the block, power straps included.

The static IR drop must stay within 3% of the supply on each rail, or
32.4 mV at the slow corner's 1.08 V. It is measured with each full-height
TopMetal1 strap fed only at its north and south ends, the widest feed
spacing that the chip can choose, so it covers the straps, the via stacks
and the Metal1 rails. The estimate below sized the grid before any power
was measured.

The Metal1 rails have 0.135 ohm per square at 0.44 um, or 0.31 ohm/um. A
rail carries the current of one row height (3.78 um) and is fed by a strap
of its net every ``s = 75.6`` um. With a power density ``p`` at supply
``V``, its worst drop is

``dV = (p * 3.78 um / V) * 0.31 ohm/um * s^2 / 8``,

or about 0.14 mV at 0.18 W/mm2. The strap pitch is therefore not set by the
rails. It is set by the drop along the straps, which the chip's feed
spacing ``L`` decides. A strap of 0.021 ohm per square and 2.2 um width has
``r = 0.0095`` ohm/um and carries the current of a column ``s`` wide, so
its worst drop between two feeds is

``dV = (p * s / V) * r * L^2 / 8``,

and the pitch that keeps it within a share ``dV`` is
``s <= 8 * dV * V / (r * L^2 * p)``. Fed only at the north and south edges
of the core (``L`` = 1,477.98 um), 75.6 um holds the whole 32.4 mV up to
``p`` = 0.18 W/mm2, or 0.62 W for the core. TopMetal2 straps every 450 um
would allow about 11 times that density, so the pitch leaves the chip free
to feed the block coarsely. The workload draws 18.4 mW, or 0.0053 W/mm2,
for which the estimate gives about 1 mV along the straps. Sign-off measures
a worst drop of 2.03 mV (0.17%) on ``VDD`` and 1.87 mV on ``VSS``, twice the
estimate because the power concentrates in the lane band, far inside the
limit.

Current density
~~~~~~~~~~~~~~~

The technology LEF of the kit's layout platform gives one average (DC)
current density limit for each routing and via layer, and no RMS or peak
limit. The block is judged against these limits, read from the LEF by each
check and never copied into the project.

.. list-table::
   :header-rows: 1

   * - Layers
     - Average limit
     - Used by the block
   * - Metal1
     - 1 mA/um
     - rails and cell supply pins
   * - Metal2 to Metal5
     - 2 mA/um
     - signal and clock nets, Metal4 and Metal5 supply straps
   * - Via1 to Via4
     - 0.4 mA a cut
     - both
   * - TopVia1
     - 1.4 mA a cut
     - supply
   * - TopMetal1
     - 15 mA/um
     - supply straps and pins
   * - TopVia2, TopMetal2
     - 10 mA a cut, 16 mA/um
     - not used

A cut layer's value is read per cut. The LEF format defines it per square
micron of cut, but the kit's values grow with the cut's area (0.4 mA for the
0.19 um cuts of Via1 to Via4, 1.4 mA for TopVia1's 0.42 um, 10 mA for
TopVia2's 0.9 um), about 8 to 12 mA for each square micron of cut, which
only a rating per cut gives. Read per square micron, a Via1 cut would carry
0.0144 mA.

The supply grid is judged on the currents of sign-off's static IR analysis,
which runs the workload's power at the typical corner with the straps fed at
their north and south ends. Its current file gives each segment of the
analysis' grid model, node to node, with no width. The grid check
(``checks/current_density_grid.py``) finds each segment in the final DEF's
supply wires and pins, or in the supply pin shapes of a placed cell or SRAM
(from their LEFs), and compares its current with the limit times the width
of the shapes that carry it. A segment between two shapes, such as a rail
and a cell's pin finger, takes the narrower one. The model joins each via
array to the nearest node of each layer, sometimes to several, so the check
sums the currents of all segments that end on one array and compares the sum
with the limit times its cut count. It fails on a segment or array over its
limit, on a segment that lies on no shape, on a via that matches no array, on
a layer without a limit, and on a missing file or a line it cannot read.

Signal and clock nets are judged by a bound on their average current
(``checks/current_density_nets.py``). The driver moves the charge
``Q = (C_wire + C_pins) * V`` on each rising transition of its output, where
``C_wire`` is the net's largest extracted total over sign-off's three
corner files, ``C_pins`` the fast corner's Liberty capacitance of each load
(the larger of rise and fall, and the constraints' load on an output port),
and ``V`` 1.32 V, the highest supply of the Liberty files. The rate of rising
transitions is the clock's frequency for every net of a clock tree, gated
branches included, and half the driver's toggle rate on sign-off's workload
for any other net. The bound ``Q`` times that rate is compared with the
capacity of the net's narrowest element: the limit times the width of each
wire (its nondefault rule's width where it has one) and of each patch, and
the limit times the cut count of each via. A net whose bound is over is
judged segment by segment on its routing tree from the driver, each segment
carrying the charge of the loads beyond it and a share of the wire
capacitance in proportion to length, with patches left out because they run
beside a wire and carry none of its current. The check fails as the grid
check does, and also on a routed net that has no extraction, a load without
a capacitance, and a clock pin on a net that it cannot trace from a clock
port.

The router leaves patches only 5 nm wide beside some wires and via landings,
so the bound against the narrowest element reads up to 0.97 on clock leaf
nets, and 8 nets of A0 and 18 of B0 and ECO 1 go on to the segment
judgement, where each passes. Measured on wires and vias alone, no net of
any revision reaches 0.15 of its limit.

Margins found, as the worst current over its limit (run release-1.4):

.. list-table::
   :header-rows: 1

   * - Layer
     - A0, A1 grid
     - B0, ECO 1 grid
     - A0, A1 nets
     - B0, ECO 1 nets
   * - Metal1
     - 0.127
     - 0.127
     - not used
     - not used
   * - Via1 to Via4
     - 0.013
     - 0.016
     - 0.143
     - 0.118
   * - Metal2, Metal3
     - not used
     - not used
     - 0.143
     - 0.118
   * - Metal4
     - 0.022
     - 0.010
     - 0.143
     - 0.118
   * - Metal5
     - 0.015
     - 0.008
     - 0.143
     - 0.118
   * - TopVia1
     - 0.019
     - 0.012
     - not used
     - not used
   * - TopMetal1
     - 0.014
     - 0.006
     - not used
     - not used

The grid's worst segment on every revision is a cell's 0.26 um Metal1 pin
finger where it joins the rail (0.033 mA), and its worst arrays are rail via
stacks of five cuts (0.026 mA on A0 and A1, 0.032 mA on B0 and ECO 1). The nets' worst is a clock tree
trunk net (``clknet_2_0_0_clk_core`` on A0 and A1, ``clknet_3_1__f_clk_core``
on B0 and ECO 1) at 0.047 mA on a single cut or a 0.2 um wire, so every
layer of the table reads the same net. The SRAM input nets reach 0.07 (A0,
A1) and 0.20 (B0, ECO 1, a gated clock leaf against a patch) and the reset
trees 3e-5. The ``scan_en`` tree does not toggle on the workload, which runs
in func mode. With every net rising once a core cycle, a bound that covers
any workload and shift mode, the worst net reads 0.14 on A0 and A1 and 0.23
on B0 and ECO 1.

The grid is judged at the typical corner, where sign-off's IR analysis
runs. The fast corner draws the most workload power on every revision (22.50
mW on A0 and 11.84 mW on B0, Riverside-DLMAP integration, section Power by
corner), and its rail current is 1.111 (A0, A1) and 1.105 (B0, ECO 1) times
the typical corner's. Scaled by that ratio, on the basis that each
segment's current grows as the rail's total does, the grid's worst of 0.127
becomes 0.141 (A0, A1) and 0.140 (B0, ECO 1). The IR analysis run at the
fast corner itself and judged by the same grid check gives 0.142 (A0, A1)
and 0.145 (B0, ECO 1), both on a Metal1 pin finger, so a single cell's
current grows a little more than the total there. Its other
layers stay within 0.025 (Metal4 of A0 and A1) and 0.018 (vias of B0 and
ECO 1) (run power-corners).

The limits are average limits only, so RMS and peak current are not judged,
nor is self-heating. Read per square micron of cut, the clock trunks' single
cuts would be 3.3 (B0, ECO 1) to 4.0 (A0, A1) times over, and the supply
arrays would stay within 0.45.

Clocks
~~~~~~

The core clock enters at the south-west corner, where the chip's clock
generator sits. Its insertion delay must not exceed 3.0 ns, split as a trunk
of 1.2 ns, a tree of 1.5 ns and 0.3 ns of margin, and its skew must not
exceed 0.6 ns. Both are measured over every ``clk_core`` sink, SRAM clock
pins included, at the slow and fast corners with the 5% derates counted in
full.

The trunk runs from the port to the first branch of the tree. Its nets get a
rule of double width and double spacing and are routed on Metal4 and Metal5,
like every clock net above the leaves. On the frozen outline the trunk is
three stages, an ``sg13g2_inv_4`` at the corner, an ``sg13g2_inv_8`` near
(501, 272) um and an ``sg13g2_buf_16`` near (929, 726) um from the core's
lower-left corner, between the coded buffers, where it branches four ways.
The routed tree has 2,627 nets and 10,057 sinks, 13 of them SRAM clock pins.
The figures below are the clock-tree check's on the layout of the whole
sign-off run (closure-a0), with extracted
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink (ns)
     - Insertion (ns)
     - Skew (ns)
   * - slow
     - 1.514
     - 1.974
     - 0.459
   * - fast
     - 0.652
     - 0.835
     - 0.183

The tree builder clusters at most 8 sinks on a leaf net, which is the fanout
limit of the Liberty files, and works to a skew target of 0.15 ns and a slew
of 0.2 ns. The 273 clock gates are nodes of the tree, not sinks. Their test
enable is ``scan_en``, so every gate is open in shift mode. Hold into the
SRAM data pins is repaired with 0.1 ns more hold uncertainty on the SRAM
clock pins than on the rest, because extracted wires read those paths up to
0.12 ns worse than the repair's estimate. This margin stays in the flow and
never enters the constraints.

``clk_ifft`` enters on the east edge beside the tone pins, and ``clk_reg``
on the south edge beside the register port. Their insertion and skew have no
limit of their own beyond timing. In shift mode every clock port carries
25 MHz.

Spare cells
~~~~~~~~~~~

Spare clusters are placed after the first global placement on a grid of 11
rows by 12 columns over the core, one near the centre of every grid cell
that is not covered by a macro, a halo, a channel-mouth blockage or the
blockage of the gap between the bank columns. Where a
free site is left more than 125 um from every cluster, one more cluster is
placed beside it, which keeps every cell within 150 um of a spare. The
placement hook ``flow/hooks/spares.tcl`` places them as fixed rows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
   * - ``sg13g2_sdfrbp_1``
     - 1
   * - ``sg13g2_mux2_1``
     - 2
   * - ``sg13g2_nand2_1``
     - 3
   * - ``sg13g2_nor2_1``
     - 2
   * - ``sg13g2_xor2_1``
     - 2
   * - ``sg13g2_inv_1``
     - 2
   * - ``sg13g2_tielo``
     - 3, each tying up to 8 inputs

The frozen layout has 108 clusters, all on the grid, with 1,620 cells and
21,947 um2. That is 2.03% of the 1,081,368 um2 of standard cells at
placement and 1.95% of the 1,123,164 um2 after the clock tree and routing.
The farthest cell lies 102.2 um from a spare cell. The spare flop
takes ``clk_core`` and joins a leaf of the tree, takes ``scan_en`` and the
core reset from the nearest reset leaf, has its D input tied low and is
stitched into a core chain. Spare gates and tie cells are held against
removal and sizing. Revision A1 must release that
hold on a cell before it connects it, and set it again after.

Reset distribution
~~~~~~~~~~~~~~~~~~

Each synchronized reset leaves its synchronizer through the ``scan_mode``
bypass mux and reaches its flops through a balanced buffer tree. The tree is
built at the first global placement, after the spare cells join the core
reset and before any repair. Its loads are cut into groups of at most 8 by
recursive bisection of the longer side, each group gets a buffer at its
centre (an inverter for the four logic loads that take the core reset
inverted), and the buffers are grouped the same way up to the mux, so every
load sits at the same depth. Buffers are ``sg13g2_buf_4`` or ``_8``, the
smallest that keeps its output slew within 0.3 ns at the slow corner. The
tree's cells and nets are held against later repair, which otherwise
rebuilds the net as a chain toward its worst recovery endpoint. The
synchronizers stay where placement puts them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Loads
     - Depth
     - Insertion, slow (ns)
     - Recovery, slow (ns)
     - Removal, fast (ns)
   * - ``u_rst_core``
     - 1,142
     - 4
     - 0.844 to 1.561
     - +5.014
     - +0.449
   * - ``u_rst_zone``
     - 754
     - 4
     - 0.849 to 1.401
     - +5.234
     - +0.466
   * - ``u_rst_ifft_zone``
     - 46
     - 2
     - 0.597 to 0.877
     - +9.385
     - +0.371
   * - ``u_rst_reg``
     - 36
     - 2
     - 0.519 to 0.592
     - +18.559
     - +0.335

Insertion runs from the synchronizer's output to each load. The figures are
the reset-tree check's on the layout of the whole sign-off run
(reset-tree), with extracted capacitance scaled as for the clock tree.

Scan
~~~~

Every flop is a scan flop, in 16 chains that each stay in one clock domain,
so no lockup latch is needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
   * - 0 to 13
     - ``clk_core``
     - 717 or 718
   * - 14
     - ``clk_ifft``
     - 282
   * - 15
     - ``clk_reg``
     - 81

The chains are stitched by location after the first global placement, in
stripes from west to east that each snake north and back. A flop whose D
input comes from a tie cell or from a flop of another clock is the first
stage of a synchronizer and never ends a chain. Each ``scan_out`` is the
last flop's output ANDed with ``scan_en`` and then buffered, so it is
constant in functional mode and needs no timing exception. Shift runs at
25 MHz on all three clock ports with ``scan_en`` and ``scan_mode`` at 1.

Revision B0
-----------

Stepping B0 is a new base-layer layout of the A1 function on a smaller die,
with clock gating throughout. Its RTL is the frozen RTL with the A1 patch and
a second patch that gates the clock of every register group that holds its
value in most cycles (section Clock gating of B0). It is synthesized from
B0's own source tree with the A0 script, so the ports, their timing and the
``ID`` value are those of A1, and every output equals A1's in every cycle.
The chip carries three copies of the block, and B0 gives back area and
power. Its die must not exceed 3,213,500 um2, or 90% of the A0 die, its
width over height must lie between 1.58 and 1.62, and its power on the
workload must not exceed 15.0 mW. Every other target of the block stands as
for A0, except the starting utilization of 62%, which the die cap replaces
with B0's own 69% (section Outline of B0). A0 and A1 keep their own outline
and their ungated registers.

Outline of B0
~~~~~~~~~~~~~

The outline is derived from the routed A0 layout, because A1 synthesizes to
46,980 cells against 47,000 for A0 with 45 um2 more cell area, and its
layout adds nothing that A0 does not already hold. B0 keeps the A0 margins
of 10.08 um east-west and 11.34 um north-south, so the core is given exactly
in sites and rows. Rounding a nominal size up to the grid overshoots the cap
(a nominal 2,245 x 1,400 um core gives a die of 3,228,616 um2). Several
cores meet the cap and the aspect range, from 4,655 sites by 371 rows
(1.582:1) through 4,680 by 369 (die 3,212,849 um2, 1.599:1) to 4,706 by
367, the widest. B0 takes the widest, because the north row of macros needs
about 2,255 um (section Macro placement of B0).

.. list-table::
   :header-rows: 1

   * - Area
     - Size (um)
     - Lower-left corner (um)
     - Area (um2)
   * - core
     - 2,258.88 x 1,387.26 (4,706 sites, 367 rows)
     - (10.08, 11.34)
     - 3,133,654
   * - die
     - 2,279.04 x 1,409.94 (1.616:1)
     - (0, 0)
     - 3,213,310

The routed A0 layout holds 60,731 standard cells of 1,123,197 um2 beside
the 13 macros of 1,076,221 um2. The table gives its cell area by kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share
   * - registers (scan flops)
     - 10,299
     - 654,037
     - 58.2%
   * - logic from synthesis, with its resizing
     - 30,424
     - 298,764
     - 26.6%
   * - buffers and inverters of design-rule and setup repair, port buffers
     - 11,490
     - 73,975
     - 6.6%
   * - clock tree buffers and inverters
     - 2,439
     - 28,655
     - 2.6%
   * - spare cells (108 clusters)
     - 1,620
     - 21,947
     - 2.0%
   * - tie cells
     - 2,866
     - 20,800
     - 1.9%
   * - hold buffers
     - 977
     - 11,596
     - 1.0%
   * - clock gates
     - 273
     - 8,421
     - 0.7%
   * - reset trees, scan port cells, antenna diodes
     - 343
     - 5,003
     - 0.4%
   * - total
     - 60,731
     - 1,123,197
     - 100%

By unit the crossbar holds 52.9% of the cell area, the encoder 12.8%, the
eight lanes 10.2%, the message assembler 7.5% and every other unit under 3%.
The cell area grows by 30% from the synthesized netlist (863,400 um2) to the
routed layout, nearly all of it at the floorplan (scan flops and tie cells)
and with the clock trees.

Little of this can shrink without an RTL change. The scan flops, the fanout
limit of 8 (which alone asks for at least 4,569 buffers), the clock tree and
the spare clusters are set by requirements. Measured on A0, the 0.5 ns setup
margin of repair costs 6,030 um2, because every endpoint under 0.5 ns of
slack is an SRAM read into its capture register with no gate between, and
an area-recovery pass after global routing would give back 6,062 um2. One
tie cell for every 8 SRAM inputs in place of one for each would give back
about 10,400 um2 (estimated from the pin count). Together these are
22,492 um2, or 0.72% of the B0 core (0.39% without the estimated tie
cells), so B0 takes none of them and is sized on A0's area as it stands.

.. list-table::
   :header-rows: 1

   * - Utilization
     - A0 core
     - B0 core
   * - placed cells and macros (2,157,589 um2)
     - 61.88%
     - 68.85%
   * - routed cells and macros (2,199,418 um2)
     - 63.08%
     - 70.19%
   * - routed, with the halos and the gap between the bank columns as used
     - 66.74%
     - 74.26%
   * - routed cells over the core less macros, halos and the gap
     - 49.20%
     - 58.21%

B0 is planned at 69% after placement, and the floorplan check holds the
placed design to that figure with one point of margin, as it holds A0 to
its 62%. The standard cells fill 58% of the open core, below the placement
density of 0.68, which B0 keeps. With the gating, B0 places at 68.9% and ends at
71.3% after its ECO, with 1,140,680 um2 of cells (run b0-gating-signoff).

Macro placement of B0
~~~~~~~~~~~~~~~~~~~~~

B0 keeps the A0 arrangement and its rules (section Macro placement): data
flow from west to east, macros facing their pins into the core, the banks in
two columns of facing pairs with a 100 um channel in each pair, the column
gap of 60 um closed to placement, 10 um halos with 4 um on the pin side and
40 um channel mouths. The banks need 865.22 um of the core's width, which
leaves 1,393.66 um west of them. The north row of ``u_msg_buf0``,
``u_ctc_buf`` and ``u_coded_buf0`` needs 1,249.92 um of macros. With A0's
60 um between them and 20 um of halos before the first bank, the row and the
banks need 2,255.14 um, which only the widest legal core holds, and
``u_coded_buf0`` would end 23.74 um from the bank column, with 3.74 um
between the halos. In B0 the single-port macros stand
20 um apart, so their halos meet, and ``u_coded_buf0`` and ``u_coded_buf1``
end 103.74 um west of the banks (124.06 um in A0). That strip keeps the
lane band's east end and the crossbar queues next to the west bank column.
The north row then needs 2,155.14 um with the banks, or 2,175.14 um with
the halos between the coded buffers and the banks.

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
     - Orientation
   * - ``u_msg_buf0``
     - 0.00
     - 1,195.92
     - R0
   * - ``u_ctc_buf``
     - 436.64
     - 1,268.48
     - R0
   * - ``u_coded_buf0``
     - 873.28
     - 1,195.92
     - R0
   * - ``u_msg_buf1``
     - 200.00
     - 0.00
     - MX
   * - ``u_coded_buf1``
     - 873.28
     - 0.00
     - MX
   * - ``u_bank0`` to ``u_bank3``
     - 1,393.66
     - 1,167.49, 847.72, 319.77, 0.00
     - R0, MX, R0, MX
   * - ``u_bank4`` to ``u_bank7``
     - 1,856.27
     - 1,167.49, 847.72, 319.77, 0.00
     - R0, MX, R0, MX

Positions are the lower-left corners in um from the core's lower-left
corner.

.. list-table::
   :header-rows: 1

   * - Area
     - x
     - y
     - Kind
   * - north channel
     - 1,393.66 to 2,258.88
     - 1,067.49 to 1,167.49
     - between ``u_bank0``, ``u_bank4`` and ``u_bank1``, ``u_bank5``
   * - south channel
     - 1,393.66 to 2,258.88
     - 219.77 to 319.77
     - between ``u_bank2``, ``u_bank6`` and ``u_bank3``, ``u_bank7``
   * - channel mouths
     - 1,353.66 to 1,433.66
     - as the channels
     - soft placement blockage
   * - gap between the bank columns
     - 1,796.27 to 1,856.27
     - 0.00 to 539.54 and 847.72 to 1,387.26
     - hard placement blockage beside each bank pair

The middle band between the bank pairs shrinks from 398.90 um to 308.18 um
(core y 539.54 to 847.72 um) and still holds the 200 um region of the tone
pins. The gap keeps its 60 um, because the same write buses of ``u_bank4``
to ``u_bank7`` and clock branches pass through it as in A0 (75 nets beside
the south pair). After the routing adjustments it holds 62 tracks on Metal2
and 125 on Metal4. The rows run through it, so their Metal1 rails cross it,
and on the B0 core the TopMetal1 straps at core x 1,828.0 um (``VSS``) and
1,836.2 um (``VDD``) fall inside it, whose via stacks take about 6 tracks
each on Metal2 and Metal4. About 169 tracks remain for the 75 nets.

Pins of B0
~~~~~~~~~~

The pins keep their edges and are placed by the same rules (section Pins),
scaled to the B0 die.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Range on the die (um)
   * - descriptor link, ``frame_strobe``
     - west
     - y 352.49 to 1,057.46
   * - tone stream, ``clk_ifft``, ``rst_ifft_n``
     - east
     - y 604.97 to 804.97
   * - register port, scan, ``clk_reg``, ``rst_reg_n``
     - south
     - x 646.72 to 863.36
   * - ``clk_core``, ``rst_core_n``
     - south
     - x 10.08 to 70.08

Grid, clocks and spares of B0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid keeps its layers, widths and pitch (section Power grid). On
the B0 core 30 ``VSS`` and 30 ``VDD`` straps run the full height. The strap
estimate scales with the square of the feed spacing, so with feeds only at
the north and south ends (``L`` = 1,387.26 um) the 75.6 um pitch holds the
3% limit up to about 0.20 W/mm2.

The core clock and reset still enter at the south-west corner, with the
insertion limit of 3.0 ns and the skew limit of 0.6 ns. The tree is built
for skew alone and evened out after routing (section Clock tree of the
gated design). The trunk is shorter than in A0, because the die is
100 um narrower and 91 um lower.

Spare clusters take the same grid of 11 rows by 12 columns over the smaller
core, which keeps them at about 2% of the cell area and every cell within
150 um of a spare. Scan chains, reset trees and clock gates follow the A0
rules.

Timing repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 69% the crossbar's wires to the east bank column grow longer than in A0,
and repair on estimated wires leaves some of them short at sign-off. B0
therefore adds one ECO stage after detailed routing. It extracts the routed
wires with the kit's rules, scales their capacitance by 1.12 for the slow
corner and 0.88 for the fast one, repairs setup in functional mode with
0.1 ns in hand without moving cells or rebuilding logic, repairs hold in
both modes with 0.05 ns in hand, legalizes, routes every net of a changed
cell again and fills. On the gated B0 it first evens out the clock tree on
the routed wires, judged by skew alone, and extracts again before the
repair. Before it extracts, it sets the via resistances back
to those of the technology LEF, which the layout flow's estimate values
replace. Before it times shift mode, it lifts the functional mode's disable
of the scan input checks, which sourcing the shift constraints would leave
in place. A0 and A1 have no such stage.

Clock gating of B0
~~~~~~~~~~~~~~~~~~

B0 gates the clock of every register group that holds its value in most
cycles, so that its power on the workload at the typical corner is at most
15.0 mW. In release 1.1, 1,821 of B0's 10,405 flops took their clock with no
gate and drew 8.85 mW of its 18.28 mW, about 4.9 uW each whether they loaded
or not, and the 380 clock buffers above the gates drew another 5.54 mW (run
b0-gating-baseline). A gated flop that holds draws about 0.14 uW, and a
gate's own clock pin about 2 uW, so even a single flop gains from a gate of
its own.

The gating is a second RTL patch, applied to a copy of the A1 sources after
the A1 patch. The frozen RTL stays as it is. Every gate is a ``clock_gate``
(the kit's latch-based ``sg13g2_slgcp_1``), and its test enable is
``scan_en``. A gate in front of registers with a reset has ``!rst_n`` in its
enable, as the A0 gates do. Registers with the same enable share one gate.
No port of ``dlmap`` changes in any cycle, and no port is added.

An enable that the RTL states (``if (load) q <= d``) is taken as it stands,
and the register then loads from the gated clock with no hold multiplexer. A
register that is written in every cycle takes an enable derived from the
condition under which its value can change, so that it equals the A1
register in every cycle after its first load. Trace comparisons of every
gated group with the A1 RTL over all 23 testbench runs found no cycle in
which the two differ. Bits 61 to 36 of the descriptor input's
``skid_word`` are the one exception: they have no reader, synthesis removes
them in A1 and B0 alike, and the enable leaves them out.

The patch gates 1,700 flops behind 177 new gates and adds 20 flops, all
gated: a registered read request ``read_q`` in each of the 13 SRAM
wrappers, ``age_loaded`` in the crossbar, and the encoder's ``u_order.tail``
(3), ``u_store.shifted``, ``u_store.partial_loaded`` and
``interleaver_loaded``. B0 then has 10,425 flops (spares included) and 450
gates, and 98.6% of the flops are gated.

Gated register groups
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Unit
     - Register groups
     - Enable
     - Kind
   * - SRAM wrappers
     - ``b_rdata`` of the banks, ``rdata`` of the coded, message and CTC
       buffers
     - ``read_q``, the read request one cycle later
     - derived
   * - SRAM wrappers
     - ``read_q``
     - the read request differs from ``read_q``
     - derived
   * - encoder
     - ``burst``, ``cut``, ``burst_*``, ``bytes_left``, ``slot_count``,
       ``block_q``, ``couples``, ``dlmap_end``, ``index``,
       ``circulation1``, ``circulation2``, ``ctc_addr``, ``ctc_wdata``,
       ``msg_sel``, ``cb_sel``
     - their loads in the RTL
     - stated
   * - encoder
     - ``u_sequencer``, ``u_randomizer``, ``u_address``,
       ``u_constituent``, ``u_cc``, the fields and counters of ``u_source``
       and ``u_writer``, the control of ``u_order``
     - their loads in the RTL
     - stated
   * - encoder
     - ``state``
     - ``encoding | frame_ready``
     - derived
   * - encoder
     - ``drain``
     - ``PASS_ISSUE``, ``PASS_DRAIN``, or ``OUTPUT`` with the order idle
     - derived
   * - encoder
     - ``cb_state``
     - ``finish | cb_take | cb_release | zone_abort``
     - derived
   * - encoder
     - ``ctc_req``, ``ctc_we``, ``zone_trunc``, ``u_source`` request flags,
       ``u_writer.write_req``
     - a set flag or the term that sets it
     - derived
   * - encoder
     - ``tag_valid``, ``tag_prime``, ``tag_swap``
     - an address step, a set tag, the start of a source or block, or a
       stage that differs from the one before it
     - derived
   * - encoder
     - ``u_store.partial[0..3]``, ``partial_chain``, ``partial_group``,
       ``partial_flip``
     - the read window, the cycle after a chain shift, or a new flip
     - derived
   * - encoder
     - ``u_store`` valid flags, ``bit_value``
     - the term that each one delays
     - derived
   * - encoder
     - ``u_order`` stage, middle and read fields
     - ``busy`` and the four cycles after it
     - derived
   * - message assembler
     - ``port_wdata``, ``port_bmask``
     - the states that write the port, the first ``ACCEPT`` after an
       overflowed ``PACK`` and the first ``DRAIN`` cycle
     - derived
   * - message assembler
     - ``dl_end``, ``ul_end``, ``dl_body``, ``ul_body``, ``read_word``,
       ``section``, ``bytes_left``, ``u_frames.entry``
     - their loads in the RTL
     - stated
   * - message assembler
     - ``u_crc.state``
     - a step, or a start while the sum is not all ones
     - derived
   * - message assembler
     - ``read_data``, ``work_buffer``, ``u_prefix.repetition_held``,
       ``u_prefix.prefix``
     - the new value differs from the held one
     - derived
   * - message assembler
     - ``tag_valid``, ``tag_bytes``, ``byte_shift``
     - ``READ`` or ``DRAIN``, ``READ``, ``HEADER`` or a count left, a valid
       tag or a shift left
     - derived
   * - message assembler
     - ``u_prefix.rounded``, ``u_prefix.slots``
     - ``HEADER``, or ``ACCEPT`` before the first descriptor
     - derived
   * - message assembler
     - ``state``, ``port_req``, ``in_ready``, ``port_we``
     - ``state != ACCEPT | accept | !in_ready``
     - derived
   * - message assembler
     - ``header_index``, ``taken``, ``msg_full``, ``next_buffer``,
       ``desc_unknown``, ``msg_overflow``, ``u_frames`` count and indices
     - the events that move each one
     - derived
   * - descriptor input
     - ``skid_word``, ``skid_valid``, ``desc_ready``, count and indices
     - a new word, an accept, a pop
     - derived
   * - registers
     - ``pilot_seed``, ``ctl_enable``
     - their writes
     - stated
   * - registers
     - status flags, ``cfg_ack``, ``handoff_clear``
     - a flag event or a status write, a request or an acknowledge
     - derived
   * - register port
     - ``request_level``, ``reg_ack``, ``request_seen``,
       ``acknowledge_level``
     - the handshake events that move each level
     - stated, derived
   * - crossbar
     - ``staged_valid``, ``staged_first``, ``staged_count``,
       ``tail_column``, ``tail_row``
     - a lane valid or a staged valid
     - derived
   * - crossbar
     - ``age_seen``, ``handoff_max``, ``age_loaded``
     - a clear or a staged first tone, one cycle later for
       ``handoff_max``
     - derived
   * - crossbar
     - ``written``, ``written_step`` of each symbol
     - a bank write, a step or a release of that symbol
     - derived
   * - crossbar
     - ``write_symbol``, ``sym_wr_ptr_gray``, queue ``head_column`` and
       ``head_row``
     - a release, a dequeue
     - stated
   * - crossbar
     - queue ``stored_count``, ``bank_we``, ``stall``
     - a non-zero step, a change, a lane valid or a set stall
     - derived
   * - lanes
     - ``out_valid``
     - the next value differs
     - derived
   * - read side
     - ``subcarrier``, ``issue_symbol``, ``skid[0..3]``, ``read_count``,
       ``sym_rd_ptr_gray``, ``skid_read``
     - their loads in the RTL
     - stated
   * - read side
     - ``read_addr``, ``tag[0..2]``, ``skid_write``
     - the valid bit of the stage that feeds each one
     - derived
   * - read side
     - ``bank_re``, ``tag_valid``, ``pending``, ``skid_count``
     - an issue or a set valid, a change, a non-zero step
     - derived
   * - coded reader
     - ``advance_count``, ``zone_cycles``, ``zone_total_cycles``,
       ``plan_*``, ``read_*``, ``carry_*``, ``s0_*``, ``s1_*``, ``s2_uses``,
       ``group_*``, ``read_pointer``
     - their loads in the RTL
     - stated
   * - coded reader
     - ``entry_age``, ``entry_dirty``, the zone flags, ``span_active``,
       ``read_sent``, ``landing``, ``write_pointer``, ``stall_late``
     - a landing, an age below 15 or a stall, the zone events, the span,
       a request or a set flag, a change
     - derived

The flops and power that the gating recovers, by unit, from the gating
reports of release 1.1 and of the gated layout (runs b0-gating-baseline and
b0-gating-signoff), with every flop of the unit counted:

.. list-table::
   :header-rows: 1

   * - Unit
     - Ungated flops, 1.1
     - Ungated flops, gated
     - Flop power, 1.1 (mW)
     - Flop power, gated (mW)
   * - encoder
     - 481
     - 0
     - 2.864
     - 0.778
   * - crossbar
     - 266
     - 6
     - 1.820
     - 0.492
   * - message assembler
     - 316
     - 9
     - 1.649
     - 0.074
   * - SRAM wrappers
     - 258
     - 0
     - 1.014
     - 0.074
   * - coded reader
     - 154
     - 0
     - 0.851
     - 0.069
   * - read side
     - 152
     - 6
     - 0.584
     - 0.320
   * - lanes
     - 8
     - 0
     - 0.347
     - 0.306
   * - descriptor input
     - 48
     - 0
     - 0.222
     - 0.002
   * - registers and register port
     - 24
     - 6
     - 0.114
     - 0.023
   * - spare flops and ``frame_strobe_q``
     - 106
     - 106
     - 0.586
     - 0.590
   * - reset synchronizers
     - 8
     - 8
     - 0.034
     - 0.035
   * - all
     - 1,821
     - 141
     - 10.087
     - 2.762

The tree above the gates falls from 5.54 mW to 3.77 mW with the sinks it
loses, while the tree below the gates grows from 0.26 mW to 0.47 mW and the
gates from 0.54 mW to 0.90 mW. The block's power falls from 18.28 mW to
9.74 mW.

The derived enables rest on these facts of the RTL:

* A read capture register loads the macro output, which changes only at a
  clock edge with a read. The kit's single-port model writes its output
  only under ``MEN && REN`` (the wrapper ties ``REN`` to ``!we``), and the
  two-port model changes port B's output only under ``B_MEN && B_REN``.
* A counter or accumulator holds while its step is zero: the crossbar
  tails, ``written``, ``stored_count``, ``pending``, ``skid_count``, the
  FIFO counts and indices, and the coded reader's entry ages, which stop at
  15.
* A register whose next value is zero, and which is already zero, holds.
  This covers the valid flags and pulses, the staged flags and counts of the
  crossbar (``staged_first`` is a subset of ``staged_valid``), ``age_seen``
  (``age_reached`` needs a staged first tone), ``bank_re`` and
  ``header_index``.
* A register that copies the stage before it changes only in the cycle
  after that stage loaded. This covers the tags of the read side, the order
  and store pipelines of the encoder, ``handoff_max`` and ``bit_value``.
* A state register holds in a state whose next state is itself: the
  encoder's ``IDLE`` without a ready frame and the message assembler's
  ``ACCEPT`` without a descriptor.
* A compare of the new value with the held one is exact by construction.

Groups left ungated
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Reason
   * - reset synchronizers (``u_rst_core``, ``u_rst_zone``,
       ``u_rst_ifft_zone``, ``u_rst_reg``, ``u_reg_if.u_reset_answer``)
     - 10
     - synchronizer
   * - Gray pointer and handshake synchronizers (``u_xbar.u_read_sync``,
       ``u_read_side.u_write_sync``, ``u_reg_if.u_sync_request``,
       ``u_reg_if.u_sync_acknowledge``)
     - 16
     - synchronizer
   * - ``frame_strobe_q``
     - 1
     - input pin capture that no valid qualifies
   * - spare flops
     - 105
     - spare cells on ungated core-clock leaves, for a later metal ECO
   * - ``u_msg_asm.port_addr``
     - 9
     - loads in nearly every cycle: A1 counts it up in every state without
       a load, and it changes in 69,661 of the workload's 69,882 core cycles

Enable timing
^^^^^^^^^^^^^

The gate latches its enable while the clock is low, so the enable must
arrive before the rising edge at the gate's clock pin, which sees the edge
earlier than the flops behind the gate by the delay of the tree below it.
Enables are taken from registers or from short logic, and none is computed
a cycle early. Before layout the deepest new enables are about 10 to 12
cells (the encoder's request, flag and tag gates, the message assembler's
end gates), and the ``!rst_n`` terms reach every gate through the reset
tree. The project's enable check times every gate's enable on the routed
layout with the gate's own clock arrival (section Checks of the gating). A
late enable is repaired by placement and sizing, and a group whose enable
still misses stays ungated and is listed with its path.

Scan and reset
^^^^^^^^^^^^^^

Every new gate takes ``scan_en`` as its test enable, so every flop shifts in
scan shift. In capture the gates follow their functional enables, so a read
capture register keeps a shifted value until the next read. Reset values
and styles are those of A1. A register without a reset must hold through
reset as in A1, so the coded reader's ``read_addr`` and ``carry_word`` have
a gate of their own without the reset term. The register comparison shows
every other such register equal to A1's in the runs with resets. At the edge on which a synchronized reset is released the
gate is still open, so the removal check of every gated flop must hold, as
for the A0 gates. The read side's ``tag[2]`` takes the cleared tag only if
``rst_ifft_n`` stays low for three IFFT edges, which the reset's minimum of
four periods and the two-stage release give.

Clock tree of the gated design
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the gating, the tree above the gates drives 450 clock gates, 141
ungated flops and 13 SRAM clock pins, in place of 273 gates and 1,821
ungated flops. The trunk from the south-west entry and the insertion and
skew limits stay as in section Clocks, and each gate is placed beside its
flops, which its fanout draws it to. The gated branches are up to 0.5 ns
deeper than the ungated sinks on the shallow branches, and the skew check
counts the 5% derates in full, about 10% of the insertion. A tree that
spends skew on the data paths, as A0's does, left 0.62 to 0.64 ns of skew,
and every narrower list of buffer sizes that was tried balanced worse (run
b0-gating-tree). B0's tree is therefore built for skew alone, from every
buffer size, with leaves at a slew of at most 0.2 ns and at most 8 sinks,
and the routed-database ECO evens it out on the routed wires before it
repairs the data paths (section Timing repair on the routed database). The
clock-tree check gives the routed tree an insertion of 2.459 ns and a skew
of 0.527 ns at the slow corner, and 1.004 ns and 0.239 ns at the fast one
(run b0-gating-signoff).

A tree built for skew alone gives no useful skew to the crossbar queues'
gate enables, which run from a gated stage register to a gate whose clock
pin sits high in the tree. On the routed layout these paths missed by up to
0.47 ns before the ECO, which buffered and sized them to +0.089 ns (run
b0-gating-signoff).

Checks of the gating
^^^^^^^^^^^^^^^^^^^^

The gating report on B0's final netlist and the power check's table gives
the gated share and the power split. The lockstep check plays every run of
the testbench and of the extra runs with the A1 RTL beside the B0 RTL and
compares every output port after each edge of every clock, and the register
comparison does the same for every register that both designs have, each
after the edges of its own clock. The enable check times the enable of every
clock gate on the routed layout against the gate's own clock at the slow
corner. The locked testbench, coverage and mutants run on B0's RTL, and
sign-off's rtl and equivalence checks compare B0's netlists with B0's RTL.

ECO 1 of B0
-----------

B0 is the tapeout candidate and has not been taped out. ECO 1 adds a limit on
a zone's total time and a sticky flag, because firmware reads
``ZONE_TOTAL_CYCLES`` of the last zone only and misses a zone that ran long
from bank backpressure between two reads. The registers are ``ZONE_LIMIT``
at 0x16 and ``STATUS.zone_late`` in bit 6, and ``ID`` reads 0x01 in bits 7:0
(Riverside-DLMAP interface, sections Registers and Requests that meet).
ECO 1 also takes the other domains' resets onto clock edges (section
Resets), discards every descriptor word that moves with no frame open
(section Descriptors and message assembly), queues every strobe that finds
fewer than eight frames awaiting their descriptors (section Frames without a
free buffer), and renumbers the zone's clusters as the first DL zone takes
them (section Physical subcarrier of a data tone). In a zone with
``DL_PermBase`` not 0 the data tones therefore sit on other subcarriers than
in B0, and the crossbar's stalls and ``ZONE_TOTAL_CYCLES`` move with them.
The workload figures stay 420, 8, 8 and 448, because its last zone, with
``DL_PermBase`` 29, takes 448 cycles in both, and every B0 limit stands, the
power goal of 15.0 mW among them.

Because B0's layout is closed, the change is made as an ECO on B0's routed
database of release 1.2 rather than by running the flow again. New cells go
into free sites, no start cell is moved or removed except fill, a start
cell changes master only to one of the same footprint, the new and changed
nets are routed with every other net held as it is, and everything else is
kept.

Function
~~~~~~~~

The RTL change is a third patch after A1's and B0's, applied to a copy of
B0's sources. It adds to ``regs``:

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock gate enable
     - Next value
   * - ``zone_limit``
     - 16
     - write to 0x16, or core reset
     - ``cfg_wdata[15:0]``
   * - ``zone_late``
     - 1
     - set or clear, or core reset
     - set

The set is ``zone_done`` with ``ZONE_LIMIT`` not 0 and the
``zone_total_cycles`` value being loaded greater than the ``zone_limit``
register's output in the same cycle. A limit written in the zone-end cycle
is therefore not yet seen by that zone. The clear is a write to ``STATUS``
with bit 6 at 1. A set and a clear in one cycle leave the flag at 1, and a
read takes the register's value from before the edge, as for every other
``STATUS`` bit. Both registers take the core reset and no other.

The read multiplexer gains ``zone_limit`` at 0x16, ``zone_late`` in bit 6 of
``STATUS`` and a 1 in bit 0 of ``ID``. In B0 each of these reads 0, so in the
netlist each is an OR into the data input of ``cfg_rdata`` bits 15:0, of a
term that is only active on a read of 0x00, 0x02 or 0x16.

The patch also changes the descriptor input, the frame queue and the lanes.
``desc_in`` counts the frames that await descriptors on the link in
``open_frames`` (four flops on the core reset, ungated, since the count
moves with a strobe or a word). A frame queued by ``msg_asm``
(``frame_queued``, a strobe with ``CONTROL.enable`` at 1 and fewer than
eight frames open on the link) adds one, and a word with ``desc_last`` that
moves while a frame is open takes one away. The word in the skid register
moved in the port cycle of the strobe that ``frame_queued`` shows in the
same core cycle, so the word belongs to a frame when the count is not 0 or a
frame is queued in that cycle. A word that moved with no frame open enters
the FIFO with kind 00 and ``desc_last`` at 0, which the assembler takes with
no effect. Each lane drops its ``zone_rotation`` register and takes the
physical cluster straight from the inverse renumbering.

``msg_asm`` queues a strobe while ``desc_in``'s ``link_full`` is 0. The
count stops at eight, so ``link_full`` is its bit 3 alone. A strobe in the
port cycle of the ``desc_last`` word that ends one of eight open frames
still finds eight open, and is counted as dropped without being queued.
The frame queue ``msg_frames`` keeps an accepted frame until its messages
are built and a dropped one until the assembler takes its ``desc_last``.
Besides at most eight open frames it can therefore hold four whose
``desc_last`` waits in the four-entry descriptor FIFO and one accepted frame
whose last word the assembler has taken. There is never a second such frame,
because the assembler takes no word between a frame's last word and the end
of its assembly. The queue holds at most 13 frames in 16 entries. A second
bank of eight (``entry_high``) has its own clock gate ``u_gate_push_high``,
and a fourth bit of each pointer chooses the bank. The first bank's gate
``u_gate_push`` opens for a push with ``write_index[3]`` at 0 and the new
one for a push with it at 1, both also in reset. The count keeps its four
bits, because it never passes 13, and the queue's ``full`` output is
removed. ``STATUS.assembling`` still reads 1 while the queue holds a frame.

The reference model and the testbench take patches of their own. The
model gains both registers and the new ``ID`` and renumbers the clusters as
the lanes do, and its case generator writes every earlier run again and
three new ones. The case-driven testbench reads its cases from ECO 1's tree
and expects 0x01 in ``ID`` bits 7:0, and the directed testbench gains the
cycle-exact runs of the zone limit, the reset stages, the descriptor link,
the frame queue and the renumbering (Riverside-DLMAP verification, section
ECO 1).

Netlist patch
~~~~~~~~~~~~~

The logic added to the routed database is a small netlist of its own,
written in terms of B0's existing nets and synthesized alone with B0's
cells. Its inputs are the Q nets of the request and field registers of
``u_reg_if`` (the synchronized request level and ``request_seen``,
``cfg_we``, ``cfg_addr`` and ``cfg_wdata[15:0]``), ``u_regs.status_wr``, the
``zone_done`` and ``zone_total_cycles`` registers of ``u_coded_reader``, the
core reset, ``scan_en``, two taps of the ungated ``clk_core`` tree and the
nets on the data inputs of ``cfg_rdata[15:0]``. Its outputs replace those
data inputs. The patch holds 17 scan flops, two clock gates, two clock
buffers below the limit's gate (8 flops each, since the library's fanout
limit is 8), the address decode, the 16-bit comparison and the 16 OR terms,
108 cells in all. The flops carry the register names that synthesis of the
changed RTL gives them, so the equivalence proofs pair them by name. With
the buffers of the reset and ``scan_en`` loads the estimate is 150 to 200
logic cells, 250 at most, and the fill that closes the gaps left in partly
covered fill cells comes on top.

Placement
~~~~~~~~~

Each new cell has a target at the mean of the pins it joins, and the flops
on one clock net are drawn together, so that their gate and leaf buffer stay
close. The flops are placed first, then the clock buffers and gates at the
middle of their placed loads, then the rest. Each cell goes to the nearest
run of fill sites, in the row's orientation, that is wide enough and where
every signal pin of the cell has a Metal2 track over it that no other net's
wire or via takes across the pin, counting the next track, and no other
net's Metal1 lies within 0.2 um of the pin. Without that rule, 19 of the
patch's pins could only be reached by moving other nets' wires. Only the fill
cells under a new cell are removed, and a fill cell that is only partly
covered is replaced by fill cells on the sites left over. The ECO writes the
names of every fill cell it removes.

Clock tap
~~~~~~~~~

Each new clock gate is a sibling of the register gates of ``u_regs``: its
clock pin is joined to an ungated tree net that already drives the clock
pin of a ``u_regs`` register gate, never to a net below a gate. A gate fed
from below another gate would pass an edge only while that gate is open,
so a write of 0x16 in a cycle in which that gate is closed would be lost,
and a second gate level would add 0.3 to 0.5 ns of insertion where B0 has
0.073 ns of skew left (0.527 ns at the slow corner on the start database).

The tap is chosen by arrival time among the nets with fewer than 8 loads
that feed a register gate within 150 um of the placed new gate. For each,
the flop arrival is predicted as the arrival at the net plus the delay of
an existing branch of the same shape (a gate with a buffer level below it
for ``zone_limit``, a gate driving its flop directly for ``zone_late``), and
the net whose prediction lies nearest the mean arrival of the ``u_regs``
flops at the slow corner is taken. The ECO fails if a new sink arrives
outside the window of B0's sinks at the slow corner, or if the slew at a
load of a tapped net passes 0.2 ns. The routed result is then held to the
limits of section Clocks at both corners with the new sinks counted: an
insertion of at most 3.0 ns and a skew of at most 0.6 ns, taken from the
latest arrival to the earliest one on the early side.

Scan, reset and routing
~~~~~~~~~~~~~~~~~~~~~~~

The 17 flops are stitched into the ``clk_core`` chain that passes the
``u_regs`` flop nearest to them: they go in after that flop, in order of
location, and the flop's old successor follows the last of them. The ECO
then walks every chain and writes its own listing, in which that chain
grows from 718 to 735 flops. The flops of the other parts lengthen five more
chains, as the sections below give, and the other ten keep B0's lengths.

Every reset leaf of the tree that resets ``u_regs`` drives 8 loads near the
register block, so the patch's 19 reset loads take one load of the nearest
leaf with one free, through a head buffer and three group buffers. The
zone reset tree, which ``rst_ifft_n`` also clears, is never tapped. The
``scan_en`` loads take a net that already drives scan enables of ``u_regs``,
through buffers in the same way.

The router works in ECO mode on the new nets and on the B0 nets whose pins
change. Every other signal net is held as fixed wiring while it routes, and
set free again after, so none of its wires moves. Timing repair keeps every
start cell in place: it may swap a start cell for a master of the same
footprint, and it may size the new cells or add buffers in free sites. The
spare cells stay unused, for a metal-only fix after tapeout.

Reset stages
~~~~~~~~~~~~

The reset change is made on the same database by a second part of the ECO
script, after the zone limit's cells are placed and its clock taps chosen,
so that those keep the sites and taps of the first version of ECO 1. It
works on three synchronizers of B0.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Level taken by the first stage
     - Cleared at once by
     - Second stage holds
     - Clear of the logic behind
   * - ``u_rst_zone``
     - ``clk_core``
     - ``rst_core_n`` and ``rst_ifft_n``
     - ``rst_core_n``
     - the encoder's coded buffer states (``zone_abort``)
     - coded reader, lanes, crossbar
   * - ``u_rst_ifft_zone``
     - ``clk_ifft``
     - ``rst_ifft_n`` and ``rst_core_n``
     - ``rst_ifft_n``
     - ``tone_valid`` at the port
     - read side
   * - ``u_reg_if.u_reset_answer``
     - ``clk_reg``
     - the synchronized register and core resets
     - the synchronized register reset
     - every reader of the returning acknowledge
     - acknowledge synchronizer

In each, the first stage's data input moves from its tie cell to the net of
the level, which until then cleared both stages, and both stages are
cleared instead by the domain's own reset, from the net of its buffer tree
nearest to them. A third stage follows the second on the second stage's
clock leaf, or on the nearest leaf of the same clock with a free load where
that one has 8, and after it in its scan chain. An OR gate of the second and
third stages drives every load that the second stage drove apart from its
scan successor: the scan bypass of the reset tree and, for the zone, the
active-high copy that feeds clock gate enables. The hold comes from the
second stage: an inverter drives the 5 pins of the encoder's coded buffer
state logic that read the zone reset, found back from the state registers
and their clock gate's enable; an AND gate feeds the output buffer of
``tone_valid``; and an AND gate passes the synchronized acknowledge to its
4 readers, while the scan chain keeps the ungated output. The holds are not
bypassed in ``shift`` mode, where they follow the second stages' scan data
and no port is read. These are 10
cells: three scan flops, three OR gates, the inverter, two AND gates and a
buffer for the register reset, whose leaf had no room for three loads.

The lane band is dense, and wires of held nets cross fill on Metal1 and
Metal2 there, so these cells take only sites with no other net's wire
over their bodies on either layer. Chains 5, 14 and 15 each grow by one
flop and chain 4 by the zone limit's 17, and the ECO's chain listing gives
every chain's length. The ECO's timing report lists the worst setup and
hold slack through each new flop.

Descriptor link and lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

A third part of the ECO script, after the reset stages, makes the changes
of the descriptor input and of the lanes on the same database.

The descriptor input takes 25 cells. The four count flops go on the nearest
ungated ``clk_core`` leaf that already clocks flops and has room for four,
because a leaf that drives only clock gates gives its sinks an arrival
earlier than any of B0's registers. Their reset comes through a buffer from
the nearest net of the core reset tree and their scan enable from the
nearest net of the ``scan_en`` tree with room, and they follow
``skid_valid`` in its chain, which grows from 718 to 722 flops. An inverter
of the count's bit 3 (``link_room``) is joined with ``frame_strobe_q`` and
``ctl_enable`` into ``frame_queued``, and the count's next-state logic and
its open-frame decode follow. Three AND gates take the skid register's bits
62 to 64 with the open-frame decode and drive the 12 data pins of the FIFO
entries that those bits drove.

In the lanes, the 101 pins that read the 48 ``zone_rotation`` registers are
tied to 0 from 16 tie cells, two a lane, each within the fanout limit. The
subtraction then passes the renumbered cluster unchanged. The registers
stay in their chains and load at every zone start, read by nothing else.
These cells, like the reset stages, take only sites with no other net's
wire over their bodies.

Frame queue
~~~~~~~~~~~

The frame queue's part of the ECO script runs after the descriptor input's
and before the lanes'. It takes 76 cells, 18 of them scan flops: the 16
flops of ``entry_high`` and bit 3 of ``write_index`` and ``read_index``.
Each ``entry_high`` flop targets its twin in the first bank, and the new
gate ``u_gate_push_high`` targets ``u_gate_push``. The cells are placed by
the rule of section Placement, without the clear bodies that the reset
stages, the descriptor input and the lanes take, since no such site lies near
the first bank.

``u_gate_push_high`` taps ``clknet_leaf_11_clk_core``, the tree net one
buffer above the first bank gate's clock, and drives two ``sg13g2_buf_4``
leaf buffers of eight flops each. A copy of the first bank's inverter pair
would put the new flops about 0.2 ns after B0's latest ``clk_core`` sink,
and leaf buffers on the first bank gate's own net still 0.05 ns after it.
Each pointer's bit 3 goes beside its bit 2, on the nearest leaf of the
pointers' gate ``u_gate_move`` with a free load. The 18 flops arrive at 2.16
to 2.28 ns at the slow corner, inside B0's window of 0.770 to 2.328 ns.

The other cells are the second bank's write decode and data multiplexers,
the pointers' next-state logic, the second bank's head multiplexers and the
choice of bank by ``read_index[3]``, which drives the loads of the first
bank's head, the new enables of both bank gates, and the buffers of the
reset and ``scan_en`` loads. B0's strobe gate, which joins
``frame_strobe_q``, ``ctl_enable`` and the queue's room, takes its room from
``link_room`` instead of from the count of ``msg_frames``. The 18 flops
follow ``write_index[2]`` in its chain, nearest first, and chain 2 grows
from 718 to 736 flops.

Sign-off of ECO 1
~~~~~~~~~~~~~~~~~

``dlmap_b0_eco1`` includes B0's locked limits and compares the final layout
with B0's routed database of release 1.2. It keeps placement, pins, pin
order, outline and the clock tree. The frozen check counts neither fill,
which has no signal pin, nor a tapped net's driver, which keeps its place
and input, and it fails on an exception that matches no change. Its
exceptions are therefore the cells that the tree gains (the 17 flops, the
two gates and the two leaf buffers of the zone limit, the three third reset
stages, the four count flops, and the frame queue's 18 flops, its gate and
its two leaf buffers), each group with its reason, and the removed fill is
listed by the ECO and compared with both DEFs by the ECO report. Its own
goals are no start cell moved, removed or resized, at most 250 cells added,
and at most 430 nets routed again, the new nets and the B0 nets whose pins
change. The ECO adds 242 cells (115 of the patch, 10 of the reset stages,
25 of the descriptor input, 76 of the frame queue and 16 tie cells) and 242
nets, and routes 173 nets of B0 again, by its own count. The zone limit
routes 181 nets again, the reset stages 35, the descriptor input and the
frame queue 135 (101 new and 34 of B0's) and the lanes 64 (16 new and the 48
``zone_rotation`` nets), 415 in all, so the cap is 430. Sign-off counts 414
(run eco1-queue). The project's own checks run on ECO 1 as
on B0, and its final netlist is proved equal to the changed RTL. A0, A1 and
B0 stay as released.

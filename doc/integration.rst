Riverside-DLMAP integration
===========================

The chip places three copies of ``dlmap``, one per sector. Each copy is a
hard block with its own clocks, resets, register port and scan chains, and
the copies share nothing inside the block. The behaviour at the ports is
given in the interface document (Riverside-DLMAP interface), and the
floorplan, grid and clock plan in the specification (Riverside-DLMAP
specification, section Floorplan and clocking).

Hand-off views
--------------

``make handoff`` writes the views of the final layout of each revision into
``build/handoff/a0``, ``build/handoff/a1``, ``build/handoff/b0`` and
``build/handoff/eco1``, rebuilding a layout first when the RTL, a patch or a
flow input has changed. The parasitic views come in one file for each of
the corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
the timing views in one file for each corner and mode, and the constraints
in one file for each mode.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made from
   * - ``dlmap.gds``
     - layout with the SRAM macros merged
     - copy of the final GDS
   * - ``dlmap.v``
     - final netlist with scan chains, spare, fill and antenna cells
     - written from the final database
   * - ``dlmap.lef``
     - abstract with the outline, signal pins with their antenna figures,
       ``VDD`` and ``VSS`` on TopMetal1, and obstructions on Metal1 to
       TopMetal1
     - ``write_abstract_lef`` on the final layout, the antenna figures
       worked from the final database
   * - ``dlmap_power.csv``
     - workload power at each corner, split into internal, switching and
       leakage, with the SRAMs' share and the rail currents
     - sign-off's power and IR checks at each corner (section Power by
       corner)
   * - ``dlmap_func.sdc``, ``dlmap_shift.sdc``
     - the constraints of each mode as signed off, resolved to plain SDC with
       propagated clocks and the port budgets referenced to a register
       clock pin of the netlist
     - the block's constraints read over the built tree with the slow
       corner's parasitics, then ``write_sdc``
   * - ``dlmap_<corner>.spef``
     - parasitics of every routed net
     - ``extract_parasitics`` on the final DEF with the platform's rules,
       capacitance scaled by 1.12 (slow), 1.0 (typical) and 0.88 (fast)
   * - ``dlmap_<corner>.lib``
     - functional timing view: setup and hold at the inputs, clock to
       output, the clock tree delays, minimum period and pulse width
     - ``write_timing_model`` in a session of its own for each corner, from
       the corner's SPEF and the functional constraints less their input
       drive, clocks propagated over the built tree
   * - ``dlmap_shift_<corner>.lib``
     - shift-mode timing view: setup and hold at each ``scan_in`` and clock
       to output at each ``scan_out`` against the clock of its chain
     - the same from the shift constraints (every clock at 25 MHz,
       ``scan_en`` and ``scan_mode`` held at 1)

Each timing view is written with one corner loaded, because with several
corners in a session the fast view would carry the slow clock to output.
The input drive is left out because the view would otherwise count the
driving cell into every arc, and the chip adds its own. Path exceptions
between clocks bound paths inside the block and are not in the views.

In the shift views ``scan_in[13:0]`` and ``scan_out[13:0]`` are timed
against ``clk_core``, ``scan_in[14]`` and ``scan_out[14]`` against
``clk_ifft`` and ``scan_in[15]`` and ``scan_out[15]`` against ``clk_reg``.
``scan_en`` and ``scan_mode`` carry no arc in either mode, because each mode
holds them constant, so the chip must time a change of ``scan_en`` itself.
The functional inputs keep their functional setup and hold arcs in the
shift views too, because the data checks of a scan flop hold whatever its
scan enable, which is pessimistic but harmless at 25 MHz. The reset pins
carry recovery arcs only, and in shift mode ``rst_core_n`` also gains an arc
against ``clk_reg``, since it reaches every flop directly.

The setup and hold arcs already include the block's 5% derates, and the
clock to output arcs none. The chip should therefore apply its own 5% cell
delay derate to the views and no further check derate. Each view is held
against flat timing of the layout at its corner and mode by ``make
timing_view_check``, on a descriptor, tone and register input and output in
functional mode and on ``scan_in`` and ``scan_out`` 0, 14 and 15 in shift
mode. Against the layout tool's own timer, which writes the views, every
arc agrees within 3.5 ps (the limit of the check is 5 ps). Against
sign-off's timer, clock to output agrees within 2.1 ps in functional mode
and 7.5 ps in shift mode, where the early clock to output of ``scan_out[14]``
on B0 and ECO 1 at the slow corner is 7.5 ps later in the view, so the chip
should keep that much margin on hold at the scan outputs. The hold of
``tone_ready`` reads 14 to 33 ps more pessimistic in the views than in
sign-off's timer, because the two timers differ on one cell arc of that path
(run handoff-views).

Antenna figures
~~~~~~~~~~~~~~~

Every signal pin of the LEF view carries the antenna figures of its net
inside the block, so that the chip's antenna check of a net ending on a
block pin counts the block's gates, diffusion and metal with its own. Areas
are in square microns with six decimals, which is exact on the 1 nm grid.

.. list-table::
   :header-rows: 1

   * - Statement
     - Value
     - Layer given
   * - ``ANTENNAGATEAREA``
     - sum of the gate areas of the cell and SRAM inputs on the net, from
       their LEF pins
     - the pin's layer
   * - ``ANTENNADIFFAREA``
     - diffusion of the net's driver and of every antenna diode on it, from
       their LEF pins
     - the net's top layer inside the block
   * - ``ANTENNAPARTIALMETALAREA``
     - one for each routing layer of the net: the top area of its wires with
       their end extensions, the router's patches and the via enclosures,
       overlaps counted once, less the part under the pin's own port
     - that layer
   * - ``ANTENNAPARTIALCUTAREA``
     - one for each cut layer of the net: the sum of its cut areas
     - that layer

A gate is counted from the pin's layer even where the block reaches it over
a higher layer, and diffusion only from the net's top layer, so both err
towards a violation. The metal of a layer is the whole net's on that layer,
not only the part joined to the pin through that layer and those below it,
which makes it an upper bound. The port itself is left out because the chip's
check takes it from the port geometry. The router's abstract writer also
gives the cumulative ratios of the block's own gates (``ANTENNAMAXAREACAR``,
``ANTENNAMAXSIDEAREACAR``, ``ANTENNAMAXCUTCAR``), which the chip's check adds
to its own. They are kept as written and are not checked.

No output has a gate area in any revision. The inputs with an antenna diode,
and so a diffusion area, are ``scan_en``, ``scan_in[1]``, ``scan_in[5]``,
``scan_in[11]``, ``scan_in[13]`` and ``scan_in[14]`` on A0 and A1, and
``desc_data[8]``, ``scan_mode``, ``scan_in[1]``, ``scan_in[3]``,
``scan_in[11]``, ``scan_in[13]`` and ``scan_in[14]`` on B0 and ECO 1. Bits 36
to 61 of ``desc_data`` connect to nothing inside the block, so each carries
only a metal area of 0 on its own layer.

Outline and pins
----------------

The die is 2,379.36 x 1,500.66 um, and the core of 2,359.20 x 1,477.98 um
has its lower-left corner at (10.08, 11.34) um. The outline was fixed at RTL
freeze, and the LEF view carries it. Pins sit in one region of each
edge, and their order inside a region is set by pin placement and fixed
only in the LEF view.

.. list-table::
   :header-rows: 1

   * - Edge
     - Region in die coordinates (um)
     - Layer
     - Ports
   * - west
     - y 375.165 to 1,125.495
     - Metal3
     - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``, ``desc_last``,
       ``frame_strobe``
   * - east
     - y 650.33 to 850.33
     - Metal3
     - ``tone_valid``, ``tone_ready``, ``tone_data[15:0]``, ``tone_first``,
       ``tone_last``, ``clk_ifft``, ``rst_ifft_n``
   * - south
     - x 646.72 to 943.36
     - Metal2
     - ``reg_*``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``, ``clk_reg``, ``rst_reg_n``
   * - south
     - x 10.08 to 70.08
     - Metal2
     - ``clk_core``, ``rst_core_n``

A mirrored copy carries its pin edges and its clock corner with it.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They
run north-south over the whole core, 2.2 um wide at a pitch of 75.6 um for
each net. The first ``VSS`` strap is centred 13.6 um from the core's west
edge and each ``VDD`` strap 8.2 um east of a ``VSS`` strap, which gives 32
``VSS`` and 31 ``VDD`` straps over the full core height. Short pieces of
both nets also stand in the gap between the two bank columns, and one
``VDD`` piece beside ``u_ctc_buf``. The LEF view gives their places. The block has no ring and puts nothing on TopMetal2.

The chip must provide east-west TopMetal2 straps across the block and via
them onto the TopMetal1 straps. TopMetal2 lines must keep 5 um apart where
one is wider than 5 um and they run side by side for more than 50 um, power
straps included. Every strap the chip lays over the block is its own to
check against that rule.

The static IR drop limit of 3% per rail is the block's share. It is
measured with each full-height TopMetal1 strap fed only at its north and
south ends, so it holds for any TopMetal2 feed spacing up to the core's
height, and reads 0.17% on the workload's 18.4 mW. The chip's grid drop to
its feed points adds to it, so the chip's own budget must leave 3% for the
block and cover the rest.

Every supply segment, via array and signal or clock net of the four
layouts stays within the average current density limits of the technology
LEF, with the worst supply segment at 0.127 of its limit and the worst net
at 0.143 on wires and vias (run release-1.4, and the specification, section
Current density). The chip's own straps and vias above the block carry the
block's whole current and are the chip's to check.

Power by corner
~~~~~~~~~~~~~~~

The tables give the workload's power at each corner, from sign-off's power
and IR checks run at that corner with its Liberty files and extracted
parasitics (run power-corners, and run eco1-queue for ECO 1). The activity
is the same at every corner,
because the workload is simulated without cell delays, and glitch power is
left out. The block has one supply, so ``VDD`` and ``VSS`` each carry the
total power over the corner's supply voltage, and with the clocks stopped
they carry the leakage current alone. The SRAM column is the 13 macros'
internal, switching and leakage power together and rests on the macros' own
Liberty power data (marked S). The fast corner draws the most on every
revision. ``make power_corners`` writes each table as
``build/handoff/<revision>/dlmap_power.csv``.

.. list-table:: A0
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - SRAMs, S (mW)
     - Rail current (mA)
     - Leakage current (uA)
     - Static drop (%)
   * - ``slow_1p08V_125C``
     - 1.08
     - 11.14
     - 3.81
     - 0.073
     - 15.02
     - 0.894
     - 13.91
     - 67.2
     - 0.17
   * - ``typ_1p20V_25C``
     - 1.20
     - 13.85
     - 4.54
     - 0.016
     - 18.41
     - 0.993
     - 15.34
     - 13.3
     - 0.17
   * - ``fast_1p32V_m40C``
     - 1.32
     - 17.13
     - 5.34
     - 0.036
     - 22.50
     - 1.307
     - 17.05
     - 27.7
     - 0.17

.. list-table:: A1
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - SRAMs, S (mW)
     - Rail current (mA)
     - Leakage current (uA)
     - Static drop (%)
   * - ``slow_1p08V_125C``
     - 1.08
     - 11.14
     - 3.81
     - 0.073
     - 15.03
     - 0.895
     - 13.91
     - 67.2
     - 0.17
   * - ``typ_1p20V_25C``
     - 1.20
     - 13.85
     - 4.55
     - 0.016
     - 18.41
     - 0.993
     - 15.35
     - 13.3
     - 0.17
   * - ``fast_1p32V_m40C``
     - 1.32
     - 17.13
     - 5.34
     - 0.036
     - 22.51
     - 1.308
     - 17.05
     - 27.7
     - 0.17

.. list-table:: B0
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - SRAMs, S (mW)
     - Rail current (mA)
     - Leakage current (uA)
     - Static drop (%)
   * - ``slow_1p08V_125C``
     - 1.08
     - 5.18
     - 2.88
     - 0.074
     - 8.13
     - 0.896
     - 7.53
     - 69.0
     - 0.08
   * - ``typ_1p20V_25C``
     - 1.20
     - 6.34
     - 3.38
     - 0.016
     - 9.74
     - 0.994
     - 8.11
     - 13.6
     - 0.08
   * - ``fast_1p32V_m40C``
     - 1.32
     - 7.89
     - 3.91
     - 0.037
     - 11.84
     - 1.308
     - 8.97
     - 28.1
     - 0.08

.. list-table:: ECO 1
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - SRAMs, S (mW)
     - Rail current (mA)
     - Leakage current (uA)
     - Static drop (%)
   * - ``slow_1p08V_125C``
     - 1.08
     - 5.21
     - 2.91
     - 0.075
     - 8.19
     - 0.896
     - 7.59
     - 69.2
     - 0.08
   * - ``typ_1p20V_25C``
     - 1.20
     - 6.38
     - 3.42
     - 0.016
     - 9.82
     - 0.994
     - 8.18
     - 13.7
     - 0.08
   * - ``fast_1p32V_m40C``
     - 1.32
     - 7.94
     - 3.95
     - 0.037
     - 11.93
     - 1.308
     - 9.04
     - 28.2
     - 0.08

Not analysed
~~~~~~~~~~~~

No run of the block analyses the items below, and the chip must cover them.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - dynamic supply drop
     - sign-off's IR check is static, and the flow has no dynamic analysis.
       The block carries no decap cells.
   * - crosstalk delay and noise
     - timing uses the extracted capacitance with no coupling analysis, and
       no tool of the flow computes crosstalk
   * - RMS and peak current on signal nets
     - the technology LEF gives average limits only, so there is no limit
       to judge them against
   * - density rules that need the chip's fill
     - the block carries no metal fill, so its layers alone miss the minimum
       densities (run drc-full, section Density)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Entry
     - Insertion to budget at the chip
   * - ``clk_core``
     - 7.692 ns
     - south edge, within 60 um of the south-west corner
     - 3.0 ns at most, skew 0.6 ns at most
   * - ``clk_ifft``
     - 11.16 ns
     - east edge, with the tone pins
     - from the timing views
   * - ``clk_reg``
     - 20.0 ns
     - south edge, with the register port
     - from the timing views

The three clocks are asynchronous to each other. The chip's clock generator
should sit at the south-west corner of each copy, because the core clock's
insertion delay limit assumes entry there. The chip balances against the
clock tree delays of the timing views, which give for ``clk_core`` 1.62 to
1.97 ns at the slow corner and 0.68 to 0.85 ns at the fast corner in A0 and
A1, 1.93 to 2.46 ns and 0.77 to 1.00 ns in B0, and 1.94 to 2.47 ns and 0.77
to 1.01 ns in ECO 1. In shift mode all three clock ports carry the 25 MHz
test clock.

Port budgets
------------

Budgets are input and output delays counted from the mean clock arrival at
the block's registers, and hold in both modes. The block assumes inputs
driven by ``sg13g2_buf_4`` and outputs loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ns)
   * - ``desc_*``, ``frame_strobe``
     - ``clk_core``
     - 0 to 3.1
   * - ``tone_*``
     - ``clk_ifft``
     - 0 to 5.0
   * - ``reg_*``
     - ``clk_reg``
     - 0 to 11
   * - ``scan_en``, ``scan_mode``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``clk_core``
     - 0 to 11
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``clk_ifft``
     - 0 to 11
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - 0 to 11

The reset pins are bounded to one core period from the pin to their first
flop and have no hold or removal check.

Resets
------

Each of ``rst_core_n``, ``rst_ifft_n`` and ``rst_reg_n`` is active low, may
be asserted asynchronously, and is released through synchronizers inside the
block, so the chip may drive them from any domain. The minimum low times are
44.64 ns for ``rst_core_n`` and ``rst_ifft_n`` and 80 ns for ``rst_reg_n``.
A reset of one domain alone is allowed, and the specification gives its
outcome. A register write cut by ``rst_reg_n`` is performed on every
revision once the first core clock edge after the register port took
``reg_req`` has caught the request, and then no ``reg_ack`` follows, so
firmware should read back a register whose write a register port reset may
have cut. ``rst_core_n`` and ``rst_ifft_n`` both clear the symbol handoff, so
a copy restarts its tone stream at a zone boundary with ``tone_first`` after
either.

In ECO 1 a reset reaches the domains that it does not clear on their own
clock edges. ``tone_valid`` falls after the second rising ``clk_ifft`` edge
after ``rst_core_n`` falls, so the IFFT can take up to two more whole tones
of the zone in progress, and ``reg_ack`` can rise in the first two
``clk_reg`` cycles after the core reset reaches the register side, for an
access that the core had performed, which the reset then undoes for a write.

In shift mode (``scan_mode = 1``) the synchronizers are bypassed and the
reset pins drive the flops directly. The chip must hold all three reset pins
high while it shifts.

Errata of the released revisions
--------------------------------

In A0, A1 and B0 the synchronizers that carry one domain's reset into
another assert their outputs at once with the pin, so the cleared logic
changes between the clock edges of the logic that reads it. Each hazard
below needs the reset pin to fall within the setup and hold window of one
clock edge, about 0.2 ns in every period, and ECO 1 removes it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Window
     - What can be seen
     - What the chip or firmware does
   * - ``rst_ifft_n``
     - the ``clk_core`` edge at which the zone sweep ends, takes a coded
       buffer or releases one
     - ``ZONE_TOTAL_CYCLES``, ``ZONE_CYCLES``, ``ZONE_COUNT`` and
       ``ZONE_INFO`` can read a mix of the old value, the new one and 0 bit
       by bit until the next zone ends. The encoder's state of the coded
       buffer being taken or released can end at any of its values, so a
       full frame can be lost or an abandoned one sent again from symbol 0.
     - Assert ``rst_core_n`` with ``rst_ifft_n`` where a clean restart is
       needed, or discard the zone figures and the next zone after an IFFT
       reset alone.
   * - ``rst_core_n``
     - the ``clk_reg`` edge at which the register side takes the core's
       acknowledge
     - ``reg_ack`` can rise with part of ``reg_rdata`` from the word read
       and part from the previous access. The request and ``reg_ack`` can
       also disagree: the request falls without ``reg_ack`` and is taken
       again after the reset, or ``reg_ack`` rises while the request stays
       up and the core performs the access once more after it leaves reset.
     - After a core reset, firmware rewrites the configuration, repeats an
       access that was under way and ignores the read data of one that
       completed during the reset.
   * - ``rst_core_n``
     - a ``clk_ifft`` edge while ``tone_valid`` is 1
     - The IFFT can take one tone whose ``tone_data``, ``tone_first`` and
       ``tone_last`` mix that tone with another of the skid buffer.
     - Reset the IFFT with the core, or discard the symbol in progress at
       a core reset.

The block's bank writes are not among them: only the write enable of each
bank write register has a reset, and address and data hold their value, so
a write that a reset cuts lands whole or not at all.

Three faults of the function are in A0, A1 and B0 as well, and ECO 1 mends
all three.

.. list-table::
   :header-rows: 1

   * - Fault
     - What can be seen
     - What the chip or firmware does
   * - The assembler judges a descriptor word against the open frames when
       it takes the word from its FIFO, not when the word moves on the link.
     - A word that moves with no frame open (after a strobe ignored while
       ``CONTROL.enable`` is 0, between a frame's ``desc_last`` and the next
       strobe, or a frame's word sent ahead of its strobe) waits in the FIFO
       while the assembler finishes the previous frame, and joins the next
       accepted frame. That frame's DL-MAP or UL-MAP gains the IE, a kind-11
       word sets ``STATUS.desc_unknown``, and a stray ``desc_last`` ends the
       frame, so its own words after it are discarded.
     - The MAC moves descriptor words only while a frame is open. It sends
       no words for a strobe given with ``CONTROL.enable`` at 0, none ahead
       of a frame's strobe and none between frames. A frame's first word
       may move in its strobe's cycle.
   * - The lanes renumber physical cluster ``pc`` as
       ``RenumberingSequence[(pc + 13*DL_PermBase) mod 60]``, an offset
       that IEEE Std 802.16e-2005 section 8.4.6.1.2.1 applies only outside
       the first DL zone.
     - With ``DL_PermBase`` not 0, every data tone of the zone, the FCH's
       among them, sits on another subcarrier than the standard gives, so a
       terminal finds no FCH. Pilots are where the standard puts them.
     - Run these revisions with ``DL_PermBase`` 0 in ``FRAME_CTX``, where
       the lanes and the standard agree.
   * - The assembler's frame queue keeps an accepted frame until its
       messages are built and a dropped frame until the assembler takes its
       ``desc_last``, and a strobe finds no room while it holds eight. The
       frame being assembled and frames whose last word waits in the
       descriptor FIFO count against the eight.
     - A strobe can be refused while fewer than eight frames await
       descriptors. It is counted as dropped and sets
       ``STATUS.frame_dropped``. The assembler takes the refused frame's
       words as those of the next queued frame, or discards them while none
       is queued, and a ``desc_last`` among them ends that frame early. In
       one case a frame of 240 IEs is assembled while the one-word streams
       of the next four frames wait in the FIFO and three more frames await
       descriptors. The ninth strobe is refused, and the tenth, given once a
       buffer is free, goes on air with the ninth frame's UL-MAP IE and none
       of its own.
     - The MAC counts its frame strobes from the rise of ``reg_req`` for the
       last ``STATUS`` read that returned ``assembling`` at 0, and gives no
       strobe that would take the count past eight. The queue is empty while
       ``assembling`` is 0, so it then holds only frames strobed since that
       read, and a strobe given while the read is under way is counted
       because the core may perform the read after it.

Scan
----

Every flop of the block is a scan flop in one of 16 chains, and every clock
gate is open while ``scan_en`` is 1.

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

Shift runs at 25 MHz with ``scan_en`` and ``scan_mode`` both 1. In functional
mode both must be held at 0, and ``scan_out`` is then 0, because each chain
output is gated by ``scan_en`` inside the block. The chain lengths change
with every layout and are listed beside each build.

Revision A1
-----------

Revision A1 changes metal and via layers only, so its GDS differs from A0's
in no layer up to contact, and its pins, outline and supplies are those of
A0. The change points are these, kept by name in the A0 netlist and layout.

.. list-table::
   :header-rows: 1

   * - Point
     - Kind
     - Change in A1
   * - ``g_lane[i].u_lane.symbol_parity``, for each lane ``i``
     - net
     - routed through a spare XOR with ``first_symbol_odd``
   * - ``g_lane[i].u_lane.pilot_odd``
     - register
     - takes the XOR's output
   * - ``g_lane[i].u_lane.first_symbol_odd``
     - register
     - drives the XOR
   * - ``u_msg_asm.msg_overflow``
     - register
     - sets a spare flop
   * - ``u_regs.status_wr``
     - net
     - clears the spare flop with ``STATUS`` bit 7
   * - ``u_regs.status_rsvd``
     - net
     - moves from the tie cell ``u_regs.u_status_rsvd`` to the spare flop

The register map gains the sticky flag in ``STATUS`` bit 7, which reads 0
in A0. Pilots of a zone that starts on an odd absolute symbol swap sets in
A1. Nothing else changes at the ports.

For integration, A1 replaces A0 in place. Its GDS equals A0's on every
layer up to Cont, and differs on Metal1 to Metal5 and Via1 to Via4, so the
chip takes A1's GDS for those layers. The LEF view, pins, outline, supplies
and clock tree are those of A0. The netlist differs in the pins of 14
cells: the 13 spare cells that A1 uses, whose inputs leave their tie nets,
and the tie cell ``u_regs.u_status_rsvd``, which moves from
``status_rsvd`` to a spare tie net. Each lane's ``pilot_odd`` D pin, the
``status_rsvd`` readers and the next flop of the flag's scan chain move to
new drivers. The changed paths are internal, so the timing views change
only by the few picoseconds that the rerouted wires add elsewhere, and the
scan chain through the flag's flop keeps its length and order. The chip's
timing must still be read with A1's views and SPEF, and its LVS with A1's
netlist.

For firmware, the changes are these.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - A1
   * - ``STATUS`` bit 7
     - reads 0, writes ignored
     - sticky overflow flag, set when a descriptor stream would overflow
       the message buffer, cleared by writing 1, kept by writing 0
   * - pilot set of a symbol
     - parity of its index in the zone
     - parity of its absolute index in the frame
   * - zone starting on an odd symbol
     - pilots as for an even start
     - pilot sets swapped against A0

Firmware that must run on both revisions can tell them apart by ``STATUS``
bit 7 only after an overflow, because ``ID`` is the same. Where the MAC's
pilot plan depends on the revision, the revision has to be known to the
MAC from the board or chip identification, not from this block.

Revision B0
-----------

Revision B0 is a new base-layer layout of the A1 function on a smaller die,
with clock gating throughout, so every layer of its GDS differs from A1's,
and the chip needs B0's own LEF view, netlist, SPEF, timing views and GDS. Its behaviour at the ports,
its register map and its ``ID`` value are those of A1, and firmware written
for A1 runs on B0 unchanged. The table of A1's changes for firmware above
holds for B0 as well.

.. list-table::
   :header-rows: 1

   * - Item
     - A1
     - B0
   * - die
     - 2,379.36 x 1,500.66 um (3,570,610 um2)
     - 2,279.04 x 1,409.94 um (3,213,310 um2)
   * - core, lower-left corner at (10.08, 11.34) um
     - 2,359.20 x 1,477.98 um (4,915 sites, 391 rows)
     - 2,258.88 x 1,387.26 um (4,706 sites, 367 rows)
   * - west pins, Metal3
     - y 375.90 to 1,125.18 um
     - y 353.22 to 1,057.14 um
   * - east pins, Metal3, on the east edge
     - x 2,379.00, y 650.58 to 684.18 um
     - x 2,278.68, y 605.22 to 752.22 um
   * - south register and scan pins, Metal2
     - x 647.52 to 943.20 um
     - x 647.52 to 862.56 um
   * - ``clk_core``, ``rst_core_n``, Metal2
     - x 68.64 and 69.60 um
     - the same
   * - TopMetal1 supply straps, full height
     - 32 ``VSS``, 31 ``VDD``
     - 30 ``VSS``, 30 ``VDD``, the same pitch and offset from the core's
       west edge
   * - macros
     - 13, as in the specification's section Macro placement
     - the same 13, placed as in its section Macro placement of B0

Pins keep their edges and their order rules, but each pin moves, so the
chip's routes to the block must be made again from B0's LEF view. The
pin regions and the die are given in the specification (section Pins of
B0). The core clock still enters at the south-west corner, within 70 um of
it, and the tone stream and ``clk_ifft`` on the east edge. The supply
straps keep the pitch and offset of A0, so the chip's TopMetal2 straps may
keep their pitch, but they must cover a die 100 um narrower and 91 um
lower. The static IR drop is judged on B0 with the same feed points, at the
north and south ends of each strap.

From release 1.2 B0's RTL gates the clock of every register group that
holds its value (specification, section Clock gating of B0). Nothing changes
at the pins: the ports, their timing, the modes and the behaviour at the
ports in every cycle are those of A1. What changes for the chip is B0's
power and its views. The block draws 9.74 mW on the workload at the
typical corner, against 18.3 mW in release 1.1, so the chip's power budget
and its grid drop for B0 fall with it (0.08% on B0 against 0.16% in release
1.1). The Liberty view of each corner is
B0's own and must be taken from release 1.2, because the clock gates add
internal clock paths and the new enables change the port-to-register
timing inside the block, though not the port budgets. The 450 clock gates
are open in scan shift, since their test enable is ``scan_en``, so test
patterns shift as before. In capture the gates follow their functional
enables, so an ATPG tool must model the gates from the netlist.

The netlist is a new layout of B0's synthesis, so buffer, hold, clock and
spare cell names differ from A1's, and so does the order of the scan chains
inside each of the 16 chains. B0 has 10,425 flops in its chains, 20 more
than A1, and the chains are 718 or 719, 290 and 81 long.
B0 has its own 105 spare clusters for a later metal-only stepping, at the
same grid as A0's over the smaller core. Port budgets, modes and clocks are
those of A1, and B0 meets them with its own views (sign-off runs
b0-signoff for release 1.1 and b0-gating-signoff for release 1.2).

ECO 1 of B0
-----------

ECO 1 is B0 with a zone time limit, reset stages and the mends of the three
faults of the function that the errata give, made on B0's routed database.
Its die,
pins, supply straps, macros and every B0 cell keep their places, so the
chip's floorplan and its routes to the block stay as for B0. Its LEF view
has B0's size and the same pins, and differs only in the obstructions over
the core. The GDS, netlist, SPEF and timing views are ECO 1's own (``make
handoff`` writes them under ``build/handoff/eco1``), since 242 cells and
414 nets were added or routed again inside the block.

The ports, their timing and the modes are those of B0. The behaviour at the
ports is B0's apart from the read data of two registers, the port cycles
after a reset that section Resets gives, the tones of a zone with
``DL_PermBase`` not 0, which sit where IEEE Std 802.16e-2005 puts them,
descriptor words that move with no frame open, which ECO 1 discards, and
strobes that B0 refuses while fewer than eight frames await descriptors,
which ECO 1 queues. ECO 1 refuses a strobe only while eight frames await
descriptors.

.. list-table::
   :header-rows: 1

   * - Register
     - B0
     - ECO 1
   * - ``ID`` (0x00), bits 7:0
     - 0x00
     - 0x01, so firmware can tell ECO 1 from B0
   * - ``ZONE_LIMIT`` (0x16)
     - unmapped, reads 0
     - limit on a zone's total time in core cycles, 0 for none; bits
       31:16 read 0
   * - ``STATUS`` (0x02), bit 6
     - reads 0
     - ``zone_late``: set when a zone's total exceeds a limit that is not
       0, cleared by writing 1

Firmware that writes no limit, runs with ``DL_PermBase`` 0 and keeps to the
MAC's rules of the errata sees B0's behaviour, apart from ``ID``. The 17
flops of the zone limit are scan flops in chain 4, which grows from 718 to
735 flops, the three third stages of the reset synchronizers follow their
second stages in chains 5 (719 flops), 14 (291) and 15 (82), the four flops
that count the open frames follow ``u_desc_in.skid_valid`` in chain 0
(722), and the frame queue's 18 flops follow
``u_msg_asm.u_frames.write_index[2]`` in chain 2 (736), so test patterns for
those six chains must be made again from ECO 1's netlist; the other 10
chains keep B0's lengths and order. The limit and the flag hold their value
through ``rst_ifft_n`` and ``rst_reg_n`` and clear on ``rst_core_n``. The
power on the workload is 9.82 mW, against B0's 9.74 mW, and the
spare clusters stay unused for a metal-only fix after tapeout.

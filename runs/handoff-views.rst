Hand-off views for chip integration
===================================

``make handoff`` at commit cda9af7 wrote every view of A0, A1, B0 and ECO 1
from release 1.4's final layouts, whose DEF equals release 1.3's, in 13
minutes 40 s on three jobs, the power runs of ECO 1 included. The new views
are the antenna figures of the LEF views, a shift-mode timing view for each
corner and the power table of each corner (run power-corners). Every check
of the target passed:

.. code-block:: text

   a0: abstract antenna check: PASS on 203 signal pins      (a1, b0, eco1 the same)
   antenna nets violated: 1      (with the pin's gate area)
   antenna nets violated: 0      (without it)
   worst difference 3.5 ps, tolerance 5.0 ps                (24 timing views)

Antenna figures of the LEF views
--------------------------------

The layout tool's own abstract writer already puts antenna statements on
the signal pins (1,728 lines on A0), while OpenROAD's writer, run on the same
DEF, gives none. The tool's metal areas cover only the part of each net that
it traces, so ``flow/write_abstract.tcl`` now replaces its area statements
with figures worked from the final database. Each signal pin gets the gate
area of every cell and SRAM input on its net, the diffusion of the driver
and of each antenna diode, and the metal area of each routing layer and the
cut area of each cut layer of the net inside the block. The tool's
cumulative ratios stay as written. The 26 unread descriptor inputs reach
nothing inside the block and carry a metal area of 0 on their own layer.

``checks/abstract_antenna.py`` works every figure again from the DEF and the
LEFs. On all four revisions the 203 signal pins agree exactly, the largest
metal difference being 0.000000 um^2. It failed on A0's view with the gate
area of ``desc_data[0]`` raised by 0.01 ("desc_data[0]: ANTENNAGATEAREA
0.190700, expected 0.180700"), on a missing pin, a missing cut area and an
unread pin without any statement (``tests/checks``).

The figures below were worked by hand from the DEF and the kit's LEFs. A1's
equal A0's and ECO 1's equal B0's.

.. list-table::
   :header-rows: 1

   * - Pin
     - Revision
     - Instance pins on the net (LEF area, um^2)
     - Statement
   * - ``desc_data[0]``
     - A0
     - ``input13106`` ``sg13g2_buf_1`` A (gate 0.1807)
     - ANTENNAGATEAREA 0.1807
   * - ``clk_core``
     - A0
     - ``clkbuf_0_clk_core`` ``sg13g2_inv_4`` A (gate 0.9672)
     - ANTENNAGATEAREA 0.9672
   * - ``rst_core_n``
     - A0
     - ``sg13g2_buf_2`` A (gate 0.2132)
     - ANTENNAGATEAREA 0.2132
   * - ``scan_in[5]``
     - A0
     - ``scan_in_delay_5`` ``sg13g2_dlygate4sd3_1`` A (gate 0.1092),
       ``ANTENNA_2`` ``sg13g2_antennanp`` A (diffusion 2.0154)
     - ANTENNAGATEAREA 0.1092, ANTENNADIFFAREA 2.0154
   * - ``scan_mode``
     - B0
     - three ``sg13g2_mux2_1`` S (0.4069 each), ``sg13g2_and3_2`` B
       (0.1924), ``sg13g2_inv_2`` A (0.4836), one diode (2.0154)
     - ANTENNAGATEAREA 1.8967, ANTENNADIFFAREA 2.0154
   * - ``desc_ready``
     - A0
     - ``output13193`` ``sg13g2_buf_1`` X (diffusion 0.7086)
     - ANTENNADIFFAREA 0.7086
   * - ``reg_rdata[3]``
     - A0
     - ``output13220`` ``sg13g2_buf_2`` X (diffusion 0.7068)
     - ANTENNADIFFAREA 0.7068
   * - ``scan_out[7]``
     - A0
     - ``scan_out_buffer_7`` ``sg13g2_buf_4`` X (diffusion 1.4136)
     - ANTENNADIFFAREA 1.4136

The routing of ``scan_out[7]`` on A0 is six Metal2 segments and one
``Via1_XY`` at (929.760, 13.020). Each 0.2 um wire is drawn with a half-width
extension at both ends.

.. list-table::
   :header-rows: 1

   * - Metal2 shape
     - Length with extensions (um)
     - Area (um^2)
   * - x 930.24, y 0.42 to 3.78
     - 3.56
     - 0.712
   * - x 929.76, y 12.18 to 13.02
     - 1.04
     - 0.208
   * - x 929.28, y 3.78 to 12.18
     - 8.60
     - 1.720
   * - y 12.18, x 929.28 to 929.76
     - 0.68
     - 0.136
   * - y 3.78, x 929.28 to 930.24
     - 1.16
     - 0.232
   * - y 0.42, x 930.24 to 930.72
     - 0.68
     - 0.136
   * - five corner overlaps of 0.2 x 0.2
     -
     - -0.200
   * - ``Via1_XY`` top enclosure beyond the wire end (0.2 x 0.045)
     -
     - +0.009
   * - under the pin's own port (0.2 x 0.2)
     -
     - -0.040

The Metal2 area is thus 2.913 um^2, the Metal1 area the via's bottom
enclosure of 0.29 x 0.21 = 0.0609 um^2 and the Via1 area one cut of 0.19 x
0.19 = 0.0361 um^2, as the view gives them.

The chip's side was shown with a small top (``make antenna_top``): A0's view
and one ``sg13g2_buf_1`` driver joined to ``desc_data[0]`` by a Metal3 run
of 406.9 um, which meets the driver only over a short Metal4 bridge, so that
on Metal3 the run sees the pin's gate area and no diffusion. The router's
antenna check found the net over Metal3's cumulative ratio of 200, at 467.4
(462.6 from the run and the rest from the block's own metal), and reported
the pin. With a copy of the view without the gate area it reported no
violation and left the pin out as no gate. With the gate area raised to 10
um^2 the first check found no violation and the target failed, as it must.

Shift-mode timing views
-----------------------

Each revision has ``dlmap_shift_<corner>.lib`` at every corner, written
with one corner loaded from the shift constraints less their input drive, in
about 4 s each. ``scan_in[k]`` carries setup and hold and ``scan_out[k]``
clock to output against the clock of its chain (``clk_core`` for 0 to 13,
``clk_ifft`` for 14, ``clk_reg`` for 15). ``scan_en`` and ``scan_mode``
carry no arc, being constant in each mode. The functional inputs keep their
functional checks in the shift views, because a scan flop's data checks
hold whatever its scan enable, and the minimum period of each clock equals
the functional view's for the same reason.

``make timing_view_check`` times each of the 24 views in a one-instance
wrapper and the flat layout at the same corner and mode, with the same
parasitics, clocks, case analysis, derates and exceptions and plain port
constraints (0 ns against the port's clock, 20 fF), and compares setup, hold
and both clock to output times port by port. The view is judged against the
timer that wrote it, within 5 ps, and sign-off's timer is reported beside it.

.. list-table::
   :header-rows: 1

   * - Views
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - A0, A1 functional
     - 1.4 / 30.3
     - 1.0 / 18.1
     - 0.5 / 13.7
   * - A0, A1 shift
     - 1.9 / 6.4
     - 2.0 / 3.0
     - 0.6 / 0.7
   * - B0, ECO 1 functional
     - 1.9 / 32.6
     - 0.5 / 19.9
     - 0.4 / 14.5
   * - B0, ECO 1 shift
     - 3.5 / 7.5
     - 1.1 / 4.9
     - 0.7 / 2.1

Each cell gives the worst difference from the layout tool's flat timing and
then from sign-off's timer. The functional column's gap to sign-off's timer
is the hold of ``tone_ready``, where the two timers differ on one
``sg13g2_a22oi_1`` arc of the path (74.6 against 100.7 ps on A0 at the slow
corner), so the view is that much more pessimistic than sign-off. In shift
mode the view's early clock to output of ``scan_out[14]`` on B0 and ECO 1 at
the slow corner is 7.5 ps later than sign-off's timer gives it, which is
optimistic for hold at the chip. The check failed on a fast view written
with the slow and fast corners loaded ("desc_ready clock_to_output_late
against clk_core: view 2.4700 ns, flat 1.0206 ns, +1449.4 ps"), on a slow
view relabelled as fast (1,409.8 ps off), on a functional view given as the
shift view ("scan_in[0] setup against clk_core: no path in the view") and on
a missing view.

The setup and hold arcs include the block's 5% derates and the clock to
output arcs none. With the derates off on both sides the checks came out 38
to 109 ps tighter in the view, while clock to output stayed within 1.5 ps.

ECO 1's reset runs
------------------

Two directed runs were added to ECO 1's testbench patch and played on its
RTL (``make eco1_benches``, 31 of 32 runs pass and one listed miss) and on
its final netlist (``make eco1_benches_final``, zero-delay from a random
two-state start).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Final netlist
   * - ``eco1_zone_abandon``
     - pass, 13 s
     - pass, 427 s
   * - ``eco1_limit_reset``
     - fails, listed miss, 0.5 s
     - fails, listed miss, 12 s

``eco1_zone_abandon`` asserts ``rst_ifft_n`` at its minimum length at
eleven points of a zone with ``ZONE_LIMIT`` at 1 and one below the zone's
456-cycle total, the flag clear and set. An abandoned zone never set the
flag and left ``ZONE_TOTAL_CYCLES`` and ``ZONE_LIMIT`` as they were, and the
next zone set the flag. It failed on a copy of ``regs`` that sets the flag
from the partial total of an aborted zone ("register 0x02 reads 0x00000040,
expected 0x00000000 under mask 0x00000040").

``eco1_limit_reset`` cuts a ``ZONE_LIMIT`` write with ``rst_reg_n`` at its
minimum of 80 ns after each rising ``clk_core`` edge from the request to
past ``reg_ack``, at five register clock phases, 140 trials on the RTL. No
``reg_ack`` followed a cut access, every read returned exactly the old or
the new limit, and the port served the next access. The write landed,
though, whenever the pin fell after the first core edge from the
registration of ``reg_req``, where the specification takes the request at
the third:

.. code-block:: text

   rst_reg_n phase 1, first core edge 4.750 ns after registration: old limit with the pin after edges 0 to 0, new from edge 1
   rst_reg_n on a ZONE_LIMIT write: 140 trials, 6 ahead of registration, 12 registered but not taken, 39 taken without reg_ack, 83 acknowledged
   phase 0: 2 trials against the specification, the write lands once the pin falls after core edge 1 from the registration, where the core takes it at edge 3

Of the 12 trials between registration and the third edge, 9 landed on the
RTL and 10 of 12 on the netlist. The cause is in the register port that
every revision shares: ``rst_reg_n`` clears the request level at once, but
the core's request synchronizer is cleared by ``rst_core_n`` alone, so a
level it has caught at the first edge is performed two edges later. The run
stays in as a listed miss (``signoff/pending``), and the two ways to close
it are given in Riverside-DLMAP verification, section ECO 1 of B0. It failed
on a copy of ``regs`` whose ``zone_limit`` the register reset also clears
("reads 0x00000000"), the outcome that is neither value.

Not run: a design that performs a write twice, the other ``eco1_*`` runs on
the final netlist, and ``make handoff`` from a clean clone (release 1.5).

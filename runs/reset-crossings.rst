Reset-domain crossings
======================

Each of the three resets may fall alone and asynchronously, and in A0, A1
and B0 every synchronizer that carries one domain's reset into another
asserts its output at once. ``checks/reset_crossings.py`` finds every flop
that a reset clears at once and every path from it, in functional mode,
to a flop, clock gate enable, SRAM pin or output port that the same
assertion does not clear. It ran on the four final netlists of release 1.5
and then on ECO 1's new layout (run eco1-resets).

.. code-block:: text

   a0: 92701 crossings, rst_core_n 48345, rst_ifft_n 44353, rst_reg_n 3; synchronizer 1, held 92606, hazard 94; 13 s
   a1: 92701 crossings, rst_core_n 48345, rst_ifft_n 44353, rst_reg_n 3; synchronizer 1, held 92606, hazard 94; 15 s
   b0: 92187 crossings, rst_core_n 48068, rst_ifft_n 44116, rst_reg_n 3; synchronizer 1, held 92085, hazard 101; 12 s
   eco1: 48046 crossings, rst_core_n 47931, rst_ifft_n 112, rst_reg_n 3; synchronizer 9, held 48037, hazard 0; 11 s
   PASS

Almost every crossing lies inside one domain: registers without reset,
loaded every cycle or read only beside a valid, count or pointer that the
same reset clears. These are listed by unit as held. The hazards are the
four that the plan named, and the analysis added their exact destinations.
``u_reg_if.u_gate_request`` and ``u_gate_ack`` of B0's gating are among
the readers of the acknowledge, and ``u_encoder.u_buffer_gate`` among the
encoder's readers of the zone abort. Three paths were not expected: the
synchronizer outputs reach clock gate enables through the ``| !rst_n``
terms of the gated registers' enables, which hold those gates open for
the whole reset; ``tone_valid`` is decoded from ``skid_count`` straight to
the port; and the register reset alone reopens the request fields' gate
while ``reg_req`` is high, which reloads the fields that the host holds.
The bank ports are held in every revision: only the bank write enable has a
reset, so a cut write lands whole or not at all at a stable address.

Bad inputs: with entry ``register_acknowledge`` removed the check on A0
failed with ``FAIL unlisted crossing rst_core_n:
u_reg_if.u_sync_acknowledge.bits_sync -> u_reg_if.reg_ack (cleared by
rst_reg_n)``, an added entry that matched nothing failed with ``FAIL entry
stale_entry matches no crossing on b0``, and a netlist cut at 8 MB with
``netlist ends early``. On ECO 1's new layout, before its entries were
written, the check failed on 19 unlisted crossings and four ECO 1 hazard
entries that matched nothing, which is the fix seen from the netlist.

Runs
----

The reset testbench plays each reset at its minimum length on the RTL of
all four revisions (Riverside-DLMAP verification, section Reset runs).

.. list-table::
   :header-rows: 1

   * - Run
     - A0
     - A1
     - B0
     - ECO 1
   * - ``reset_reg_commit``
     - pass
     - pass
     - pass
     - pass
   * - ``core_reset_access``
     - pass
     - pass
     - pass
     - pass
   * - ``core_reset_tones``
     - pass
     - pass
     - pass
     - pass
   * - ``ifft_reset_tones``
     - pass
     - pass
     - pass
     - pass
   * - ``handoff_resets``
     - pass
     - pass
     - pass
     - pass
   * - ``ifft_reset_zone_end``
     - pass
     - pass
     - pass
     - pass
   * - ``coded_buffer_resets``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_hold_rdata``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_read_side``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_request_fields``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_message_assembly``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_encoder_datapath``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_core_buffers``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_zone_fields``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_zone_sweep``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_coded_buffer_reads``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_bank_write_port``
     - pass
     - pass
     - pass
     - pass
   * - ``forced_bank_read_port``
     - pass
     - pass
     - pass
     - pass
   * - ``hazard_zone_end``
     - listed miss
     - listed miss
     - listed miss
     - not played
   * - ``hazard_reg_ack``
     - listed miss
     - listed miss
     - listed miss
     - not played
   * - ``hazard_tone``
     - listed miss
     - listed miss
     - listed miss
     - not played

Zero-delay RTL simulation shows a clear between edges only as a clear at
an edge, so on A0, A1 and B0 the sweeps pass, and the hazards are shown by
forcing the mixed capture that the window allows. ``hazard_zone_end`` reads
``ZONE_COUNT`` 1 with ``ZONE_TOTAL_CYCLES`` and ``ZONE_CYCLES`` 0,
``hazard_reg_ack`` gives ``reg_ack`` for one cycle with read data
0x6A5A0000 for a ``BSID_LO`` of 0x6A5AA5A6 and then again after the reset
with no request, and ``hazard_tone`` moves tone 1124 as 0x0000 where the
zone holds 0xE9E9. Each stays in ``signoff/pending`` as an erratum of its
revision.

On ECO 1 the register access table's row of an acknowledge across the core
reset appears 11 times in the read and write sweep, and never on A0, A1 or
B0. A zone is counted when ``rst_ifft_n`` falls up to two core edges ahead
of its counting edge, and a lone coded buffer's frame is lost from one edge
ahead of its take, where A0 counts and loses from the pin's own edge. The
bench copy of ECO 1 failed ``reset_core``, ``reset_core_sweep``,
``context_write`` and ``handoff_clear`` on the new RTL against B0's rules
(``tone_valid high while rst_core_n or rst_ifft_n is low``) and passes 32 of
32 under ECO 1's.

The register port's commit point
--------------------------------

``eco1_limit_reset`` failed in release 1.5 against the statement that the
core takes a request two to three core cycles after its registration (run
handoff-views). The specification now commits at the first core edge that
catches the request level, and the run passes on ECO 1's RTL, as does
``reset_reg_commit`` with a ``BSID_LO`` write on all four revisions. Its
pending row is gone.

Each held entry of the crossing list has a forced run, which forces a
representative register or SRAM access of the entry at the edge at which
the reset reaches it. With the same values forced and no reset behind them,
each of these runs fails (for example ``zone 3 tone 552 got ffff expected
0000`` for the bank write port), so each would see the fault that it
models. Not run: the forced runs on a netlist, forced values in the other
lanes, crossbar queues and the second message buffer, ``zone_fields`` under
``rst_ifft_n``, and descriptor traffic in the reset runs.

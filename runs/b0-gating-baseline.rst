B0 gating baseline (release 1.1)
================================

The gating report (``checks/gating_report.py``) was run on B0's final
netlist and on the power check's table by instance from the release run of
release 1.1 (clean clone of commit e25d7b0, ``make signoff
SIGNOFF_FLAGS=--release``, run release-1.1). It traces the clock pin of
every flop, clock gate and SRAM back through buffers and inverters to its
port, and sums the workload power of each part at the typical corner.

In that layout 1,821 of the 10,405 flops (17.5%) take their clock with no
gate between them and the port. They draw 8.85 mW of the block's 18.28 mW,
about 4.9 uW each whether they load or not, where the 8,584 gated flops
draw 1.24 mW together. The 380 buffers and inverters above the gates draw
another 5.54 mW, because they carry the ungated flops' clock in every
cycle. The SRAMs draw 0.99 mW and all data-path logic 0.86 mW, so the clock
of the ungated flops is where the power goes.

.. code-block:: text

   netlist build/b0/final/dlmap.v
   power table build/signoff/dlmap_b0/power/instances.tsv
   flops 10405: gated 8584 (82.5%), ungated 1821
   power of all cells 18.279 mW
   part                             cells       mW
   gated flops                       8584    1.240
   ungated flops                     1821    8.847
   clock tree above the gates         380    5.538
   clock tree below the gates        1986    0.258
   clock gates                        273    0.541
   SRAMs                               13    0.994
   other cells                     272379    0.861
   unit                     gated  ungated  gated mW  ungated mW
   SRAM wrappers                0      258     0.000       1.014
   g_lane                     896        8     0.305       0.042
   top                          0      106     0.000       0.586
   u_coded_reader             196      154     0.020       0.831
   u_desc_in                  156       48     0.001       0.221
   u_encoder                 1154      481     0.504       2.360
   u_msg_asm                  477      316     0.006       1.643
   u_read_side                  0      152     0.000       0.584
   u_reg_if                   105       10     0.000       0.035
   u_regs                     304       14     0.002       0.077
   u_rst_core                   0        2     0.000       0.011
   u_rst_ifft_zone              0        2     0.000       0.008
   u_rst_reg                    0        2     0.000       0.004
   u_rst_zone                   0        2     0.000       0.011
   u_xbar                    5296      266     0.402       1.418
   ungated register groups: 328, largest by power:
       105   0.580 mW  spare flops  (clk_core)
       128   0.416 mW  u_bank*.b_rdata  (clk_ifft)
        64   0.297 mW  u_msg_buf*.rdata  (clk_core)
        64   0.292 mW  u_coded_buf*.rdata  (clk_core)
        32   0.179 mW  u_msg_asm.port_bmask  (clk_core)
        32   0.179 mW  u_msg_asm.u_crc.state  (clk_core)
        39   0.176 mW  u_desc_in.skid_word  (clk_core)
        32   0.174 mW  u_encoder.ctc_wdata  (clk_core)
        32   0.158 mW  u_msg_asm.port_wdata  (clk_core)
        32   0.145 mW  u_msg_asm.read_data  (clk_core)
        24   0.132 mW  u_msg_asm.byte_shift  (clk_core)
        24   0.124 mW  u_msg_asm.u_prefix.prefix  (clk_core)

The remaining 316 ungated groups are smaller than 24 flops each. The same
release run gives A0 1,823 ungated flops at 8.86 mW and 391 buffers above
the gates at 5.69 mW of its 18.41 mW, and A1 1,823 ungated flops at
8.86 mW of its 18.42 mW. A0 and A1 keep these figures, since their layouts
stay as released.

Release 1.1's B0 figures from its sign-off run (b0-signoff) stand beside
the table for the comparison with release 1.2: setup slack +0.210 ns, TNS
0, hold slack +0.093 ns, clock insertion and skew 1.963 and 0.480 ns at the
slow corner and 0.851 and 0.212 ns at the fast one.

The report was seen to fail on bad inputs: a netlist statement it cannot
parse, a power row missing for a cell, a power value it cannot read and a
clock net with no driver each end in ``GATING REPORT FAIL`` and exit
status 1 (``tests/checks/test_gating_report.py``, run by ``make test``).

--- a/rtl/dlmap.sv
+++ b/rtl/dlmap.sv
@@ -134,6 +134,7 @@
   logic [31:0] alloc_start;
   logic [6:0]  pilot_seed;
   logic        handoff_clear;
+  logic        msg_overflow;
 
   regs u_regs (
     .clk                 (clk_core),
@@ -154,6 +155,7 @@
     .sweeping            (sweeping),
     .encoding            (encoding),
     .assembling          (assembling),
+    .msg_overflow        (msg_overflow),
     .zone_cycles         (zone_cycles),
     .zone_total_cycles   (zone_total_cycles),
     .handoff_max         (handoff_max),
@@ -216,7 +218,6 @@
   logic [9:0]  msg_dl_bytes1;
   logic [9:0]  msg_ul_bytes0;
   logic [9:0]  msg_ul_bytes1;
-  logic        msg_overflow;
 
   msg_asm u_msg_asm (
     .clk                 (clk_core),
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -280,8 +280,8 @@
   assign allocated = !control || s0_slot < zone_cb_end;
 
   // pilot parity
-  // pilot_odd holds the parity of the group in S1. Revision A1 feeds its D input through
-  // an XOR with first_symbol_odd, so both registers and symbol_parity keep their names.
+  // pilot_odd holds the parity of the group's absolute symbol index in S1. Both registers
+  // and symbol_parity keep their names, because the A1 change is wired to them in metal.
   logic symbol_parity;
   logic pilot_odd;
 
@@ -301,7 +301,7 @@
     if (!rst_n) begin
       pilot_odd <= 1'b0;
     end else begin
-      pilot_odd <= symbol_parity;
+      pilot_odd <= symbol_parity ^ first_symbol_odd;
     end
   end
 
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -19,6 +19,7 @@
   input  logic        sweeping,
   input  logic        encoding,
   input  logic        assembling,
+  input  logic        msg_overflow,
   input  logic [15:0] zone_cycles,
   input  logic [15:0] zone_total_cycles,
   input  logic [4:0]  handoff_max,
@@ -67,6 +68,7 @@
   logic        frame_dropped;
   logic        zone_truncated;
   logic        descriptor_unknown;
+  logic        overflow_flag;
   logic [31:0] zone_cycle_pair;
   logic [24:0] zone_fields;
   logic [15:0] frames_accepted;
@@ -90,11 +92,8 @@
   assign status_wr = write & (cfg_addr == ADDR_STATUS);
   assign write_frame_number = write & (cfg_addr == ADDR_FRAME_NUMBER);
 
-  // reserved status bit, a tie cell in A0 so that the net stays for the
-  // overflow flag of A1
-  sg13g2_tielo u_status_rsvd (
-    .L_LO (status_rsvd)
-  );
+  // overflow flag on status bit 7
+  assign status_rsvd = overflow_flag;
 
   // control
   always_ff @(posedge clk or negedge rst_n) begin
@@ -111,10 +110,12 @@
       frame_dropped      <= 1'b0;
       zone_truncated     <= 1'b0;
       descriptor_unknown <= 1'b0;
+      overflow_flag      <= 1'b0;
     end else begin
       frame_dropped      <= frame_drop | (frame_dropped & ~(status_wr & cfg_wdata[0]));
       zone_truncated     <= zone_trunc | (zone_truncated & ~(status_wr & cfg_wdata[1]));
       descriptor_unknown <= desc_unknown | (descriptor_unknown & ~(status_wr & cfg_wdata[2]));
+      overflow_flag      <= msg_overflow | (overflow_flag & ~(status_wr & cfg_wdata[7]));
     end
   end
 

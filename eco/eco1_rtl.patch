diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -54,8 +54,10 @@
   localparam logic [7:0] ADDR_FRAME_COUNTS      = 8'h13;
   localparam logic [7:0] ADDR_ZONE_INFO         = 8'h14;
   localparam logic [7:0] ADDR_ZONE_COUNT        = 8'h15;
+  localparam logic [7:0] ADDR_ZONE_LIMIT        = 8'h16;
 
-  localparam logic [31:0] ID_VALUE = {16'hD160, 8'(LANES), 8'h00};
+  // ECO 1 of revision B0
+  localparam logic [31:0] ID_VALUE = {16'hD160, 8'(LANES), 8'h01};
 
   logic        write;
   logic [31:0] bs_id_low;
@@ -74,6 +76,10 @@
   logic [15:0] frames_accepted;
   logic [15:0] frames_dropped;
   logic [15:0] zone_count;
+  logic [15:0] zone_limit;
+  logic        zone_late;
+  logic        zone_late_set;
+  logic        zone_late_clear;
   logic [31:0] read_value;
   logic        clk_frame_ctx;
   logic        clk_frame_number;
@@ -91,6 +97,8 @@
   logic        clk_control;
   logic        clk_status;
   logic        clk_answer;
+  logic        clk_zone_limit;
+  logic        clk_zone_late;
 
   assign write = cfg_req & cfg_we;
   assign status_wr = write & (cfg_addr == ADDR_STATUS);
@@ -316,6 +324,41 @@
     end
   end
 
+  // zone time limit
+  clock_gate u_gate_zone_limit (
+    .clk         (clk),
+    .enable      ((write && cfg_addr == ADDR_ZONE_LIMIT) | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_zone_limit)
+  );
+
+  always_ff @(posedge clk_zone_limit or negedge rst_n) begin
+    if (!rst_n) begin
+      zone_limit <= '0;
+    end else begin
+      zone_limit <= cfg_wdata[15:0];
+    end
+  end
+
+  // the total being loaded is compared with the limit from before any write in the same cycle
+  assign zone_late_set = zone_done && zone_limit != 16'd0 && zone_total_cycles > zone_limit;
+  assign zone_late_clear = status_wr & cfg_wdata[6];
+
+  clock_gate u_gate_zone_late (
+    .clk         (clk),
+    .enable      (zone_late_set | zone_late_clear | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_zone_late)
+  );
+
+  always_ff @(posedge clk_zone_late or negedge rst_n) begin
+    if (!rst_n) begin
+      zone_late <= 1'b0;
+    end else begin
+      zone_late <= zone_late_set;
+    end
+  end
+
   // frame counters
   clock_gate u_gate_accepted (
     .clk         (clk),
@@ -371,7 +414,7 @@
     case (cfg_addr)
       ADDR_ID:                read_value = ID_VALUE;
       ADDR_CONTROL:           read_value[0] = ctl_enable;
-      ADDR_STATUS:            read_value[7:0] = {status_rsvd, 1'b0, assembling, encoding, sweeping,
+      ADDR_STATUS:            read_value[7:0] = {status_rsvd, zone_late, assembling, encoding, sweeping,
                                                  descriptor_unknown, zone_truncated, frame_dropped};
       ADDR_FRAME_CTX:         read_value[23:0] = {frame_ctx[22:15], 1'b0, frame_ctx[14:0]};
       ADDR_FRAME_NUMBER:      read_value[23:0] = frame_number;
@@ -388,6 +431,7 @@
       ADDR_ZONE_INFO:         read_value = {2'b00, zone_fields[24:19], 2'b00, zone_fields[18:13],
                                             3'b000, zone_fields[12:0]};
       ADDR_ZONE_COUNT:        read_value[15:0] = zone_count;
+      ADDR_ZONE_LIMIT:        read_value[15:0] = zone_limit;
       default:                read_value = '0;
     endcase
   end

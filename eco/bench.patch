--- a/tb/dlmap_tb.sv
+++ b/tb/dlmap_tb.sv
@@ -465,8 +465,8 @@
 
     for (int i = 0; i < EVENT_WORDS; i++)
       events[i] = 32'hFFFFFFFF;
-    $readmemh($sformatf("tests/cases/%s/events.hex", test_name), events);
-    u_tones.load($sformatf("tests/cases/%s/tones.hex", test_name));
+    $readmemh($sformatf("build/a1/src/tests/cases/%s/events.hex", test_name), events);
+    u_tones.load($sformatf("build/a1/src/tests/cases/%s/tones.hex", test_name));
 
     // A run that opens with its own reset of all three domains starts from
     // the state the simulator gives. Every other run starts from a reset.
--- a/tb/dlmap_directed_tb.sv
+++ b/tb/dlmap_directed_tb.sv
@@ -630,6 +630,149 @@
       fail("the write sweep did not cross the zone's last handoff");
   endtask
 
+  // Revision A1 overflow flag against a STATUS access that meets its set.
+  // The flag sets at the fourth rising clk_core edge after an overflowing IE
+  // moves on an idle descriptor link. The core performs an access in the
+  // cycle that ends at the third rising clk_core edge after the clk_reg edge
+  // that registers reg_req. A read there returns the flag from before that
+  // edge, and a write of one there leaves the flag set.
+  localparam int ACCESS_EDGES = 3;
+  localparam int OVERFLOW_EDGES = 4;
+  localparam int DL_IES_MAX = 215;
+  localparam logic [63:0] DESCRIPTOR_DL_IE = 64'h4000_0000_0001_2345;
+
+  // Rising clk_core edges are numbered from 0. An edge of the core clock is
+  // numbered from the falling edges before it and a clk_reg edge from the
+  // rising ones, so that no count is read in the time step that changes it.
+  int core_rises = 0;
+  int core_falls = 0;
+
+  always @(posedge clk_core)
+    core_rises++;
+
+  always @(negedge clk_core)
+    core_falls++;
+
+  task automatic send_ie(output int transfer_edge);
+    int cycles;
+
+    @(negedge clk_core);
+    desc_valid = 1'b1;
+    desc_data = DESCRIPTOR_DL_IE;
+    desc_last = 1'b0;
+    cycles = 0;
+    do begin
+      @(posedge clk_core);
+      cycles++;
+    end while (desc_ready !== 1'b1 && cycles < POLL_LIMIT);
+    if (desc_ready !== 1'b1)
+      fail("overflowing IE not taken");
+    transfer_edge = core_falls;
+    @(negedge clk_core);
+    desc_valid = 1'b0;
+  endtask
+
+  task automatic status_access(input logic write, output logic [31:0] data, output int access_edge);
+    bit acknowledged;
+
+    fork
+      register_access(write, ADDR_STATUS, 32'h80, data, acknowledged);
+      begin
+        @(request_raised);
+        @(posedge clk_reg);
+        access_edge = core_rises + ACCESS_EDGES - 1;
+      end
+    join
+  endtask
+
+  task automatic overflow_flag_sweep();
+    localparam int LEAD = 12;
+    localparam int REACH = 2;
+    localparam int PHASES = 4;
+    logic [31:0]                     data;
+    logic                            expected;
+    int                              transfer_edge;
+    int                              access_edge;
+    int                              distance;
+    bit [PHASES-1:0][1:0][2*REACH:0] seen;
+    int                              polls;
+    int                              met;
+    string                           access;
+
+    fresh_core();
+    frame_pulse();
+    repeat (DL_IES_MAX)
+      send_descriptor(DESCRIPTOR_DL_IE, 1'b0);
+    repeat (40)
+      @(negedge clk_core);
+    expect_register(ADDR_STATUS, 32'hA0, 32'h20, "DL-MAP full without overflow");
+
+    // each phase delays the trial by a register cycle, which moves the
+    // register clock 4.6 ns against the core clock
+    seen = '0;
+    met = 0;
+    for (int phase = 0; phase < PHASES; phase++) begin
+      for (int offset = 0; offset <= LEAD + 8; offset++) begin
+        for (int write = 0; write < 2; write++) begin
+          register_write(ADDR_STATUS, 32'h80);
+          expect_register(ADDR_STATUS, 32'h80, 32'h0, "flag cleared ahead of the trial");
+          repeat (phase)
+            @(negedge clk_reg);
+
+          fork
+            begin
+              repeat (offset)
+                @(negedge clk_core);
+              send_ie(transfer_edge);
+            end
+            begin
+              repeat (LEAD)
+                @(negedge clk_core);
+              status_access(write[0], data, access_edge);
+            end
+          join
+          repeat (8)
+            @(negedge clk_core);
+
+          // distance of the access from the setting edge, in core cycles
+          distance = access_edge - (transfer_edge + OVERFLOW_EDGES);
+          if (write[0]) begin
+            register_read(ADDR_STATUS, data);
+            expected = distance <= 0;
+            access = "write of one to STATUS";
+          end else begin
+            expected = distance > 0;
+            access = "read of STATUS";
+          end
+          if (data[7] !== expected)
+            fail($sformatf("%s %0d core cycles from the overflow: bit 7 is %b, expected %b",
+                           access, distance, data[7], expected));
+          if (distance >= -REACH && distance <= REACH)
+            seen[phase][write][distance + REACH] = 1'b1;
+          met += int'(distance == 0);
+        end
+      end
+    end
+    for (int phase = 1; phase < PHASES; phase++)
+      seen[0] |= seen[phase];
+    if (seen[0][0] !== '1 || seen[0][1] !== '1)
+      fail($sformatf("the sweep missed some of %0d to %0d cycles from the overflow (reads %b, writes %b)",
+                     -REACH, REACH, seen[0][0], seen[0][1]));
+    $display("overflow flag: %0d trials at %0d register clock phases, %0d with the access in the setting cycle",
+             PHASES * (LEAD + 9) * 2, PHASES, met);
+
+    // nothing sets the flag once the frame is closed and gone
+    register_write(ADDR_STATUS, 32'h80);
+    send_descriptor(DESCRIPTOR_EMPTY, 1'b1);
+    polls = 0;
+    do begin
+      register_read(ADDR_STATUS, data);
+      polls++;
+    end while (data[5:3] !== 3'b000 && polls < POLL_LIMIT);
+    if (data[7:3] !== 5'b00000)
+      fail($sformatf("STATUS reads 0x%08h once the frame has gone", data));
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -660,6 +803,7 @@
       "context_write": context_write_sweep();
       "status_clear": status_clear_sweep();
       "handoff_clear": handoff_clear_sweep();
+      "a1_flag_sweep": overflow_flag_sweep();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 

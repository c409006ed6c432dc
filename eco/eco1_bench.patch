--- a/tb/dlmap_tb.sv
+++ b/tb/dlmap_tb.sv
@@ -264,7 +264,7 @@
     logic [31:0] id;
 
     register_read(ADDR_ID, id);
-    if (id[31:16] !== 16'hD160 || id[7:0] !== 8'h00 ||
+    if (id[31:16] !== 16'hD160 || id[7:0] !== 8'h01 ||
         !(id[15:8] === 8'd4 || id[15:8] === 8'd6 || id[15:8] === 8'd8))
       fail($sformatf("ID reads 0x%08h", id));
   endtask
@@ -465,8 +465,8 @@
 
     for (int i = 0; i < EVENT_WORDS; i++)
       events[i] = 32'hFFFFFFFF;
-    $readmemh($sformatf("build/a1/src/tests/cases/%s/events.hex", test_name), events);
-    u_tones.load($sformatf("build/a1/src/tests/cases/%s/tones.hex", test_name));
+    $readmemh($sformatf("build/eco1/src/tests/cases/%s/events.hex", test_name), events);
+    u_tones.load($sformatf("build/eco1/src/tests/cases/%s/tones.hex", test_name));
 
     // A run that opens with its own reset of all three domains starts from
     // the state the simulator gives. Every other run starts from a reset.
diff -ruN a/tb/dlmap_directed_tb.sv b/tb/dlmap_directed_tb.sv
--- a/tb/dlmap_directed_tb.sv
+++ b/tb/dlmap_directed_tb.sv
@@ -10,15 +10,18 @@
   localparam int CORE_RESET_PS = 44640;
   localparam int REG_RESET_PS = 80000;
 
+  localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_FRAME_CTX = 8'h04;
   localparam logic [7:0] ADDR_FRAME_NUMBER = 8'h05;
   localparam logic [7:0] ADDR_BSID_LO = 8'h06;
+  localparam logic [7:0] ADDR_ZONE_TOTAL_CYCLES = 8'h11;
   localparam logic [7:0] ADDR_HANDOFF_MAX = 8'h12;
   localparam logic [7:0] ADDR_FRAME_COUNTS = 8'h13;
   localparam logic [7:0] ADDR_ZONE_INFO = 8'h14;
   localparam logic [7:0] ADDR_ZONE_COUNT = 8'h15;
+  localparam logic [7:0] ADDR_ZONE_LIMIT = 8'h16;
 
   // Two frame contexts with no descriptors, and the ZONE_INFO that each
   // gives: a 23-byte DL-MAP and an 18-byte UL-MAP, so the ends differ too.
@@ -372,16 +375,26 @@
     end
   endtask
 
-  // rst_core_n at every core cycle of an access
+  // rst_core_n at every core cycle of an access. In ECO 1 an acknowledge
+  // that the register side has taken by its second clk_reg edge after the
+  // pin falls still reaches the port, for an access that the core performed
+  // before the reset.
+  localparam realtime CUT_ACK_WINDOW = 70ns;
+
   task automatic reset_core_sweep();
     logic [31:0] previous;
     logic [31:0] value;
     logic [31:0] data;
     bit          acknowledged;
     bit          early_ack;
+    bit          cut_ack;
     int          undone;
+    int          cut;
+    int          after;
 
     undone = 0;
+    cut = 0;
+    after = 0;
     for (int offset = 0; offset <= access_core_cycles + 1; offset++) begin
       for (int write = 0; write < 2; write++) begin
         previous = 32'h6000_0000 | offset;
@@ -395,20 +408,27 @@
           core_reset_after_request(offset);
         join
         early_ack = acknowledged && ack_rose_at < core_reset_at;
+        cut_ack = acknowledged && !early_ack && ack_rose_at < core_reset_at + CUT_ACK_WINDOW;
         undone += int'(early_ack);
+        cut += int'(cut_ack);
+        after += int'(acknowledged && !early_ack && !cut_ack);
         if (!acknowledged)
           fail($sformatf("access cut by rst_core_n at core cycle %0d never acknowledged", offset));
 
-        // A write acknowledged at the port before the reset is undone by
-        // it. Any other lands exactly once, on the reset values.
+        // An access acknowledged before the reset or across it was performed
+        // before it, so a write is undone and a read returns the old value.
+        // Any other lands exactly once, on the reset values.
         if (write[0]) begin
           register_read(ADDR_BSID_LO, data);
-          if (data !== (early_ack ? 32'h0 : value))
-            fail($sformatf("write cut by rst_core_n at core cycle %0d: BSID_LO reads 0x%08h, wrote 0x%08h",
-                           offset, data, value));
+          if (data !== (early_ack || cut_ack ? 32'h0 : value))
+            fail($sformatf("write cut by rst_core_n at core cycle %0d (reg_ack %0s): BSID_LO reads 0x%08h, wrote 0x%08h",
+                           offset, early_ack ? "before the pin" : cut_ack ? "across the reset" : "after the reset",
+                           data, value));
         end else begin
-          if (acknowledged && data !== (early_ack ? previous : 32'h0))
-            fail($sformatf("read cut by rst_core_n at core cycle %0d returned 0x%08h", offset, data));
+          if (acknowledged && data !== (early_ack || cut_ack ? previous : 32'h0))
+            fail($sformatf("read cut by rst_core_n at core cycle %0d (reg_ack %0s) returned 0x%08h",
+                           offset, early_ack ? "before the pin" : cut_ack ? "across the reset" : "after the reset",
+                           data));
           register_read(ADDR_BSID_LO, data);
           if (data !== 32'h0)
             fail($sformatf("BSID_LO reads 0x%08h after rst_core_n at core cycle %0d", data, offset));
@@ -416,8 +436,10 @@
         expect_register(ADDR_CONTROL, 32'hFFFFFFFF, 32'h0, "CONTROL after rst_core_n");
       end
     end
-    $display("rst_core_n at %0d offsets, %0d accesses acknowledged before it", access_core_cycles + 2,
-             undone);
+    $display("rst_core_n at %0d offsets: %0d accesses acknowledged before it, %0d across it, %0d after it",
+             access_core_cycles + 2, undone, cut, after);
+    if (undone == 0 || cut == 0 || after == 0)
+      fail("the reset sweep missed an acknowledge before, across or after the reset");
   endtask
 
   // A register write and a frame strobe that meet: FRAME_NUMBER keeps the
@@ -773,6 +795,817 @@
       fail($sformatf("STATUS reads 0x%08h once the frame has gone", data));
   endtask
 
+  // ECO 1 of revision B0: ZONE_LIMIT and STATUS.zone_late. The flag sets at
+  // the rising clk_core edge that loads ZONE_TOTAL_CYCLES, which comes a
+  // fixed number of edges after the last descriptor of an empty frame moves
+  // when the zone runs straight after a core reset. That number is measured
+  // by reads of ZONE_TOTAL_CYCLES, which return the value from before the
+  // load when they meet it, so the flag is never used to time itself.
+  localparam logic [31:0] ID_ECO1 = 32'hD160_0801;
+  localparam logic [31:0] ZONE_LATE = 32'h40;
+  localparam int IFFT_RESET_PS = 44640;
+  localparam int ZONE_REACH = 2;
+
+  // 13 core cycles take 5 register cycles to within 4 ps, so delays of 0 to 4
+  // register cycles give the register clock each of its positions against
+  // the core clock
+  localparam int ZONE_PHASES = 5;
+
+  int zone_total = 0;
+  int zone_end_edges = 0;
+  int access_lag_min = 0;
+  int access_lag_max = 0;
+
+  function automatic bit zone_late_expected(input int total, input logic [15:0] limit);
+    return limit != 16'h0 && total > int'(limit);
+  endfunction
+
+  task automatic send_last_descriptor(output int transfer_edge);
+    int cycles;
+
+    @(negedge clk_core);
+    desc_valid = 1'b1;
+    desc_data = DESCRIPTOR_EMPTY;
+    desc_last = 1'b1;
+    cycles = 0;
+    do begin
+      @(posedge clk_core);
+      cycles++;
+    end while (desc_ready !== 1'b1 && cycles < POLL_LIMIT);
+    if (desc_ready !== 1'b1)
+      fail("last descriptor not taken");
+    transfer_edge = core_falls;
+    @(negedge clk_core);
+    desc_valid = 1'b0;
+    desc_last = 1'b0;
+  endtask
+
+  task automatic timed_access(input logic write, input logic [7:0] address, input logic [31:0] value,
+                              output logic [31:0] data, output int access_edge);
+    bit acknowledged;
+
+    fork
+      register_access(write, address, value, data, acknowledged);
+      begin
+        @(request_raised);
+        @(posedge clk_reg);
+        access_edge = core_rises + ACCESS_EDGES - 1;
+      end
+    join
+  endtask
+
+  // a core reset, the limit, then an empty frame
+  task automatic zone_start(input logic [15:0] limit, input int phase, output int transfer_edge);
+    fresh_core();
+    register_write(ADDR_ZONE_LIMIT, {16'h0, limit});
+    repeat (phase)
+      @(negedge clk_reg);
+    frame_pulse();
+    send_last_descriptor(transfer_edge);
+  endtask
+
+  task automatic wait_zones(input int count);
+    logic [31:0] data;
+    int          polls;
+
+    polls = 0;
+    do begin
+      register_read(ADDR_ZONE_COUNT, data);
+      polls++;
+    end while (int'(data[15:0]) < count && polls < POLL_LIMIT);
+    if (int'(data[15:0]) != count)
+      fail($sformatf("ZONE_COUNT reads %0d, waiting for %0d", data[15:0], count));
+  endtask
+
+  // one read of ZONE_TOTAL_CYCLES a number of core cycles after the last
+  // descriptor, kept in the bounds of the load edge and of the access lag
+  int zone_old_until;
+  int zone_new_from;
+
+  task automatic zone_total_trial(input int lead, input int phase, output bit loaded);
+    logic [31:0] data;
+    int          transfer_edge;
+    int          access_edge;
+    int          offset;
+
+    zone_start(16'h0, phase, transfer_edge);
+    repeat (lead)
+      @(negedge clk_core);
+    timed_access(1'b0, ADDR_ZONE_TOTAL_CYCLES, 32'h0, data, access_edge);
+    offset = access_edge - transfer_edge;
+    access_lag_min = offset - lead < access_lag_min ? offset - lead : access_lag_min;
+    access_lag_max = offset - lead > access_lag_max ? offset - lead : access_lag_max;
+    loaded = data !== 32'h0;
+    if (!loaded)
+      zone_old_until = offset > zone_old_until ? offset : zone_old_until;
+    else if (data === zone_total)
+      zone_new_from = offset < zone_new_from ? offset : zone_new_from;
+    else
+      fail($sformatf("ZONE_TOTAL_CYCLES reads 0x%08h %0d edges after the transfer", data, offset));
+    wait_zones(1);
+  endtask
+
+  task automatic find_zone_end();
+    logic [31:0] data;
+    int          transfer_edge;
+    int          access_edge;
+    int          last_old;
+    int          first_new;
+    int          early;
+    int          late;
+    int          middle;
+    int          polls;
+    bit          loaded;
+
+    // coarse, by polling
+    zone_start(16'h0, 0, transfer_edge);
+    last_old = 0;
+    polls = 0;
+    do begin
+      timed_access(1'b0, ADDR_ZONE_TOTAL_CYCLES, 32'h0, data, access_edge);
+      if (data === 32'h0)
+        last_old = access_edge - transfer_edge;
+      polls++;
+    end while (data === 32'h0 && polls < POLL_LIMIT);
+    first_new = access_edge - transfer_edge;
+    if (data === 32'h0 || data[31:16] !== 16'h0) begin
+      fail($sformatf("ZONE_TOTAL_CYCLES reads 0x%08h after an empty frame", data));
+      return;
+    end
+    zone_total = int'(data[15:0]);
+    expect_register(ADDR_STATUS, ZONE_LATE, 32'h0, "zone_late with no limit");
+
+    // bisect the lead at one phase, then read at every cycle near it at all phases
+    zone_old_until = -1;
+    zone_new_from = 1 << 30;
+    access_lag_min = 1 << 30;
+    access_lag_max = -1;
+    early = last_old - 10;
+    late = first_new;
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      zone_total_trial(middle, 0, loaded);
+      if (loaded)
+        late = middle;
+      else
+        early = middle;
+    end
+    for (int phase = 0; phase < ZONE_PHASES; phase++)
+      for (int lead = late - 4; lead <= late + 1; lead++)
+        zone_total_trial(lead, phase, loaded);
+
+    zone_end_edges = zone_old_until;
+    if (zone_new_from != zone_old_until + 1)
+      fail($sformatf("ZONE_TOTAL_CYCLES reads the old value up to %0d edges after the transfer and the new from %0d",
+                     zone_old_until, zone_new_from));
+    $display("zone end: total %0d cycles, loaded %0d core edges after the last descriptor, access lag %0d to %0d",
+             zone_total, zone_end_edges, access_lag_min, access_lag_max);
+  endtask
+
+  task automatic zone_limit_registers();
+    logic [31:0] data;
+
+    expect_register(ADDR_ID, 32'hFFFFFFFF, ID_ECO1, "ID of ECO 1");
+    expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, 32'h0, "ZONE_LIMIT after reset");
+
+    register_write(ADDR_ZONE_LIMIT, 32'hFFFFFFFF);
+    expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, 32'h0000_FFFF, "ZONE_LIMIT after writing all ones");
+    register_write(ADDR_ZONE_LIMIT, 32'h0001_2345);
+    expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, 32'h0000_2345, "ZONE_LIMIT after writing 0x00012345");
+    register_write(ADDR_ZONE_LIMIT, 32'hA5A5_0000);
+    expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, 32'h0, "ZONE_LIMIT after writing 0xA5A50000");
+
+    // neighbours untouched
+    register_write(ADDR_ZONE_LIMIT, 32'h0000_5AA5);
+    expect_register(ADDR_ZONE_COUNT, 32'hFFFFFFFF, 32'h0, "ZONE_COUNT after a ZONE_LIMIT write");
+    expect_register(ADDR_ZONE_TOTAL_CYCLES, 32'hFFFFFFFF, 32'h0, "ZONE_TOTAL_CYCLES after a ZONE_LIMIT write");
+    expect_register(8'h17, 32'hFFFFFFFF, 32'h0, "unmapped 0x17");
+    expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, 32'h0000_5AA5, "ZONE_LIMIT");
+
+    register_write(ADDR_STATUS, ZONE_LATE);
+    expect_register(ADDR_STATUS, 32'hFF, 32'h0, "STATUS after writing one to zone_late");
+    expect_register(ADDR_ID, 32'hFFFFFFFF, ID_ECO1, "ID of ECO 1 at the end");
+  endtask
+
+  task automatic zone_limit_threshold();
+    logic [31:0] data;
+    logic [15:0] limit;
+    logic [15:0] limits [7];
+    int          transfer_edge;
+    bit          expected;
+
+    zone_start(16'h0, 0, transfer_edge);
+    wait_zones(1);
+    register_read(ADDR_ZONE_TOTAL_CYCLES, data);
+    zone_total = int'(data[15:0]);
+    if (data[31:16] !== 16'h0 || zone_total < 2)
+      fail($sformatf("ZONE_TOTAL_CYCLES reads 0x%08h after an empty frame", data));
+    expect_register(ADDR_STATUS, ZONE_LATE, 32'h0, "zone_late with no limit");
+    $display("empty frame: ZONE_TOTAL_CYCLES %0d", zone_total);
+
+    limits = '{16'(zone_total - 1), 16'(zone_total), 16'(zone_total + 1), 16'h1, 16'hFFFF, 16'h0,
+               16'(zone_total - 1)};
+    foreach (limits[index]) begin
+      limit = limits[index];
+      expected = zone_late_expected(zone_total, limit);
+      zone_start(limit, 0, transfer_edge);
+      wait_zones(1);
+      expect_register(ADDR_ZONE_TOTAL_CYCLES, 32'hFFFFFFFF, zone_total, "ZONE_TOTAL_CYCLES of the empty frame");
+      expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, limit, "ZONE_LIMIT");
+      expect_register(ADDR_STATUS, ZONE_LATE, expected ? ZONE_LATE : 32'h0,
+                      $sformatf("zone_late with total %0d and limit %0d", zone_total, limit));
+
+      // zeros leave the flag, a one clears it
+      register_write(ADDR_STATUS, 32'h0);
+      expect_register(ADDR_STATUS, ZONE_LATE, expected ? ZONE_LATE : 32'h0, "zone_late after writing 0");
+      register_write(ADDR_STATUS, 32'hFFFF_FFBF);
+      expect_register(ADDR_STATUS, ZONE_LATE, expected ? ZONE_LATE : 32'h0,
+                      "zone_late after writing 0 to bit 6 and ones elsewhere");
+      register_write(ADDR_STATUS, ZONE_LATE);
+      expect_register(ADDR_STATUS, ZONE_LATE, 32'h0, "zone_late after writing 1");
+    end
+
+    // sticky across a zone within the limit
+    zone_start(16'(zone_total - 1), 0, transfer_edge);
+    wait_zones(1);
+    expect_register(ADDR_STATUS, ZONE_LATE, ZONE_LATE, "zone_late after a late zone");
+    register_write(ADDR_ZONE_LIMIT, zone_total + 1);
+    frame_pulse();
+    send_last_descriptor(transfer_edge);
+    wait_zones(2);
+    expect_register(ADDR_STATUS, ZONE_LATE, ZONE_LATE, "zone_late after a later zone within the limit");
+    register_write(ADDR_STATUS, ZONE_LATE);
+    expect_register(ADDR_STATUS, ZONE_LATE, 32'h0, "zone_late after writing 1");
+  endtask
+
+  // A STATUS access swept across the load of ZONE_TOTAL_CYCLES in a late
+  // zone: a write of one clears the flag only after the setting cycle, and
+  // a read sees it only after that cycle.
+  task automatic zone_late_sweep();
+    logic [31:0]                               data;
+    logic                                      expected;
+    int                                        transfer_edge;
+    int                                        access_edge;
+    int                                        distance;
+    bit [ZONE_PHASES-1:0][1:0][2*ZONE_REACH:0] seen;
+    int                                        met [2];
+    int                                        trials;
+    string                                     access;
+
+    find_zone_end();
+    seen = '0;
+    met = '{0, 0};
+    trials = 0;
+    for (int phase = 0; phase < ZONE_PHASES; phase++) begin
+      for (int lead = zone_end_edges - access_lag_max - ZONE_REACH - 1;
+           lead <= zone_end_edges - access_lag_min + ZONE_REACH + 1; lead++) begin
+        for (int write = 0; write < 2; write++) begin
+          zone_start(16'h1, phase, transfer_edge);
+          repeat (lead)
+            @(negedge clk_core);
+          timed_access(write[0], ADDR_STATUS, ZONE_LATE, data, access_edge);
+          wait_zones(1);
+          expect_register(ADDR_ZONE_TOTAL_CYCLES, 32'hFFFFFFFF, zone_total, "ZONE_TOTAL_CYCLES of the trial");
+
+          distance = access_edge - (transfer_edge + zone_end_edges);
+          if (write[0]) begin
+            register_read(ADDR_STATUS, data);
+            expected = distance <= 0;
+            access = "write of one to STATUS.zone_late";
+          end else begin
+            expected = distance > 0;
+            access = "read of STATUS";
+          end
+          if (data[6] !== expected)
+            fail($sformatf("%s %0d core cycles from the zone end: bit 6 is %b, expected %b",
+                           access, distance, data[6], expected));
+          if (distance >= -ZONE_REACH && distance <= ZONE_REACH)
+            seen[phase][write][distance + ZONE_REACH] = 1'b1;
+          met[write] += int'(distance == 0);
+          trials++;
+        end
+      end
+    end
+    for (int phase = 1; phase < ZONE_PHASES; phase++)
+      seen[0] |= seen[phase];
+    if (seen[0][0] !== '1 || seen[0][1] !== '1)
+      fail($sformatf("the sweep missed some of %0d to %0d cycles from the zone end (reads %b, writes %b)",
+                     -ZONE_REACH, ZONE_REACH, seen[0][0], seen[0][1]));
+    if (met[0] == 0 || met[1] == 0)
+      fail($sformatf("%0d reads and %0d writes of STATUS landed in the setting cycle", met[0], met[1]));
+    $display("zone_late: %0d trials at %0d register clock phases, %0d reads and %0d writes in the setting cycle",
+             trials, ZONE_PHASES, met[0], met[1]);
+  endtask
+
+  // A ZONE_LIMIT write swept across the zone end. The zone is judged by
+  // the new limit only when the write lands before the setting cycle, and
+  // the new limit holds for the next zone in any case.
+  task automatic zone_limit_sweep();
+    logic [31:0]         data;
+    logic [15:0]         old_limit;
+    logic [15:0]         new_limit;
+    logic [15:0]         pairs [3][2];
+    logic                expected;
+    int                  transfer_edge;
+    int                  access_edge;
+    int                  distance;
+    int                  next_total;
+    bit [2*ZONE_REACH:0] seen;
+    int                  met;
+    int                  trials;
+
+    find_zone_end();
+    pairs = '{'{16'(zone_total - 1), 16'(zone_total + 1)},
+              '{16'(zone_total + 1), 16'(zone_total - 1)},
+              '{16'(zone_total - 1), 16'h0}};
+    foreach (pairs[pair]) begin
+      old_limit = pairs[pair][0];
+      new_limit = pairs[pair][1];
+      seen = '0;
+      met = 0;
+      trials = 0;
+      for (int phase = 0; phase < ZONE_PHASES; phase++) begin
+        for (int lead = zone_end_edges - access_lag_max - ZONE_REACH - 1;
+             lead <= zone_end_edges - access_lag_min + ZONE_REACH + 1; lead++) begin
+          zone_start(old_limit, phase, transfer_edge);
+          repeat (lead)
+            @(negedge clk_core);
+          timed_access(1'b1, ADDR_ZONE_LIMIT, {16'h0, new_limit}, data, access_edge);
+          wait_zones(1);
+          expect_register(ADDR_ZONE_TOTAL_CYCLES, 32'hFFFFFFFF, zone_total, "ZONE_TOTAL_CYCLES of the trial");
+          expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, new_limit, "ZONE_LIMIT after the swept write");
+
+          distance = access_edge - (transfer_edge + zone_end_edges);
+          expected = distance < 0 ? zone_late_expected(zone_total, new_limit)
+                                  : zone_late_expected(zone_total, old_limit);
+          register_read(ADDR_STATUS, data);
+          if (data[6] !== expected)
+            fail($sformatf("ZONE_LIMIT %0d written over %0d %0d core cycles from the zone end: zone_late is %b, expected %b",
+                           new_limit, old_limit, distance, data[6], expected));
+
+          // the next zone takes the written limit
+          if (distance == 0) begin
+            register_write(ADDR_STATUS, ZONE_LATE);
+            frame_pulse();
+            send_last_descriptor(transfer_edge);
+            wait_zones(2);
+            register_read(ADDR_ZONE_TOTAL_CYCLES, data);
+            next_total = int'(data[15:0]);
+            expected = zone_late_expected(next_total, new_limit);
+            register_read(ADDR_STATUS, data);
+            if (data[6] !== expected)
+              fail($sformatf("zone after ZONE_LIMIT %0d was written %0d core cycles from a zone end: zone_late is %b, total %0d",
+                             new_limit, distance, data[6], next_total));
+          end
+
+          if (distance >= -ZONE_REACH && distance <= ZONE_REACH)
+            seen[distance + ZONE_REACH] = 1'b1;
+          met += int'(distance == 0);
+          trials++;
+        end
+      end
+      if (seen !== '1)
+        fail($sformatf("the limit sweep from %0d to %0d missed some of %0d to %0d cycles from the zone end (%b)",
+                       old_limit, new_limit, -ZONE_REACH, ZONE_REACH, seen));
+      if (met == 0)
+        fail($sformatf("no ZONE_LIMIT write from %0d to %0d landed in the zone end cycle", old_limit, new_limit));
+      $display("ZONE_LIMIT %0d to %0d: %0d trials at %0d register clock phases, %0d in the zone end cycle",
+               old_limit, new_limit, trials, ZONE_PHASES, met);
+    end
+  endtask
+
+  // Each reset pin alone while a tone stream runs and the next frame waits,
+  // with ZONE_LIMIT and zone_late set. The first register access is raised
+  // in the first clk_reg cycle after the pin rises.
+  task automatic pin_reset(input int kind);
+    case (kind)
+      0: begin
+        @(negedge clk_core);
+        #(PIN_DELAY);
+        rst_core_n = 1'b0;
+        core_reset_at = $realtime;
+        #(CORE_RESET_PS * 1ps);
+        rst_core_n = 1'b1;
+      end
+      1: begin
+        @(negedge clk_ifft);
+        #(PIN_DELAY);
+        rst_ifft_n = 1'b0;
+        #(IFFT_RESET_PS * 1ps);
+        rst_ifft_n = 1'b1;
+      end
+      default: begin
+        @(negedge clk_reg);
+        #(PIN_DELAY);
+        rst_reg_n = 1'b0;
+        #(REG_RESET_PS * 1ps);
+        rst_reg_n = 1'b1;
+      end
+    endcase
+  endtask
+
+  task automatic zone_limit_resets();
+    string       names [3] = '{"rst_core_n", "rst_ifft_n", "rst_reg_n"};
+    logic [31:0] data;
+    logic [31:0] limit_expected;
+    logic [31:0] late_expected;
+    int          transfer_edge;
+    int          polls;
+
+    zone_start(16'h0, 0, transfer_edge);
+    wait_zones(1);
+    register_read(ADDR_ZONE_TOTAL_CYCLES, data);
+    zone_total = int'(data[15:0]);
+
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int limit_first = 0; limit_first < 2; limit_first++) begin
+        zone_start(16'(zone_total - 1), 0, transfer_edge);
+        wait_zones(1);
+        expect_register(ADDR_STATUS, ZONE_LATE, ZONE_LATE, "zone_late ahead of the reset");
+        register_write(ADDR_ZONE_LIMIT, 32'hFFFF_FFFF);
+        frame_pulse();
+        send_last_descriptor(transfer_edge);
+
+        polls = 0;
+        while (tone_valid !== 1'b1 && polls < POLL_LIMIT * 40) begin
+          @(posedge clk_ifft);
+          polls++;
+        end
+        if (tone_valid !== 1'b1)
+          fail("no tone stream ahead of the reset");
+        repeat (200)
+          @(negedge clk_core);
+
+        pin_reset(kind);
+        limit_expected = kind == 0 ? 32'h0 : 32'h0000_FFFF;
+        late_expected = kind == 0 ? 32'h0 : ZONE_LATE;
+        if (limit_first) begin
+          expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, limit_expected,
+                          $sformatf("ZONE_LIMIT first read after %s", names[kind]));
+          expect_register(ADDR_STATUS, ZONE_LATE, late_expected, $sformatf("zone_late after %s", names[kind]));
+        end else begin
+          expect_register(ADDR_STATUS, ZONE_LATE, late_expected,
+                          $sformatf("zone_late first read after %s", names[kind]));
+          expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, limit_expected,
+                          $sformatf("ZONE_LIMIT after %s", names[kind]));
+        end
+
+        // traffic goes on, and no zone is late against a cleared or high limit
+        if (kind == 0) begin
+          register_write(ADDR_CONTROL, 32'h1);
+          frame_pulse();
+          send_last_descriptor(transfer_edge);
+          wait_zones(1);
+        end else begin
+          wait_zones(2);
+        end
+        expect_register(ADDR_STATUS, ZONE_LATE, late_expected,
+                        $sformatf("zone_late once traffic has gone on after %s", names[kind]));
+        expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, limit_expected,
+                        $sformatf("ZONE_LIMIT once traffic has gone on after %s", names[kind]));
+      end
+    end
+  endtask
+
+  // rst_ifft_n at its minimum length in a zone whose total passes ZONE_LIMIT. The pin falls 1 ns after
+  // the falling clk_core edge ahead of a given rising edge, so the zone is abandoned when that edge is the
+  // one that counts the zone or an earlier one.
+  task automatic ifft_reset_before(input int edge_number);
+    if (core_falls >= edge_number) begin
+      fail($sformatf("rst_ifft_n ahead of core edge %0d comes too late (edge %0d)", edge_number, core_falls));
+      return;
+    end
+    wait (core_falls == edge_number);
+    #(PIN_DELAY);
+    rst_ifft_n = 1'b0;
+    #(IFFT_RESET_PS * 1ps);
+    rst_ifft_n = 1'b1;
+  endtask
+
+  // An empty frame after a core reset, or with the flag set, after a first zone that set it and a
+  // reset of the IFFT domain that cut its tone stream, so the read side starts from reset in both.
+  task automatic abandon_setup(input logic [15:0] limit, input bit late_before, input int phase,
+                               output int transfer_edge);
+    if (!late_before) begin
+      zone_start(limit, phase, transfer_edge);
+      return;
+    end
+    zone_start(limit, 0, transfer_edge);
+    wait_zones(1);
+    expect_register(ADDR_STATUS, ZONE_LATE, ZONE_LATE, "zone_late after the first zone");
+    pin_reset(1);
+    repeat (20 + phase)
+      @(negedge clk_reg);
+    frame_pulse();
+    send_last_descriptor(transfer_edge);
+  endtask
+
+  // one read of ZONE_COUNT a number of core cycles after the last descriptor, which returns the count
+  // from before the counting edge when it meets it
+  int abandon_old_until;
+  int abandon_new_from;
+
+  task automatic abandon_count_trial(input bit late_before, input int lead, input int phase, output bit counted);
+    logic [31:0] data;
+    int          transfer_edge;
+    int          access_edge;
+    int          offset;
+
+    abandon_setup(16'h1, late_before, phase, transfer_edge);
+    repeat (lead)
+      @(negedge clk_core);
+    timed_access(1'b0, ADDR_ZONE_COUNT, 32'h0, data, access_edge);
+    offset = access_edge - transfer_edge;
+    counted = data === late_before + 1;
+    if (data === late_before)
+      abandon_old_until = offset > abandon_old_until ? offset : abandon_old_until;
+    else if (counted)
+      abandon_new_from = offset < abandon_new_from ? offset : abandon_new_from;
+    else
+      fail($sformatf("ZONE_COUNT reads 0x%08h %0d edges after the transfer", data, offset));
+    wait_zones(late_before + 1);
+  endtask
+
+  // the rising clk_core edge that counts the zone, as an offset from the last descriptor's edge
+  task automatic abandon_locate(input bit late_before, output int end_edges, output int spread, output int total);
+    logic [31:0] data;
+    int          transfer_edge;
+    int          access_edge;
+    int          early;
+    int          late;
+    int          middle;
+    int          polls;
+    bit          counted;
+
+    spread = 1;
+
+    // coarse, by polling
+    abandon_setup(16'h1, late_before, 0, transfer_edge);
+    early = 0;
+    polls = 0;
+    do begin
+      timed_access(1'b0, ADDR_ZONE_COUNT, 32'h0, data, access_edge);
+      if (data === late_before)
+        early = access_edge - transfer_edge;
+      polls++;
+    end while (data === late_before && polls < POLL_LIMIT);
+    late = access_edge - transfer_edge;
+    if (data !== late_before + 1) begin
+      fail($sformatf("ZONE_COUNT reads 0x%08h after an empty frame", data));
+      return;
+    end
+    register_read(ADDR_ZONE_TOTAL_CYCLES, data);
+    total = int'(data[15:0]);
+
+    // bisect the lead, then read at every cycle near it
+    abandon_old_until = -1;
+    abandon_new_from = 1 << 30;
+    early -= 10;
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      abandon_count_trial(late_before, middle, 0, counted);
+      if (counted)
+        late = middle;
+      else
+        early = middle;
+    end
+    for (int lead = late - 3; lead <= late + 1; lead++)
+      abandon_count_trial(late_before, lead, 0, counted);
+
+    end_edges = abandon_old_until;
+    spread = abandon_new_from - abandon_old_until;
+    if (spread < 1 || spread > 4)
+      fail($sformatf("ZONE_COUNT reads the old count up to %0d edges after the transfer and the new from %0d",
+                     abandon_old_until, abandon_new_from));
+    $display("%s: total %0d cycles, counted %0d to %0d core edges after the last descriptor",
+             late_before ? "zone after a late zone" : "zone after a core reset", total, end_edges,
+             abandon_new_from - 1);
+  endtask
+
+  // The sweep runs on to the third rising clk_core edge after the pin, so a zone whose counting edge is
+  // that edge or an earlier one is counted. The counting edge is located to within a few edges, and after
+  // a reset of the IFFT domain it moves by one edge with the phase of clk_ifft, so near it the outcome is
+  // read from ZONE_COUNT.
+  localparam int SWEEP_ON_EDGES = 2;
+  localparam int ABANDON_SPREAD = 2;
+  localparam int ABANDON_WAIT = 300;
+
+  task automatic zone_abandon_sweep();
+    logic [31:0] data;
+    logic [15:0] limit;
+    logic [15:0] limits [2];
+    int          distances [11];
+    int          end_edges;
+    int          spread;
+    int          total;
+    int          first_total;
+    int          transfer_edge;
+    int          next_total;
+    int          zones;
+    int          abandoned [2];
+    int          completed [2];
+    bit          complete;
+    string       trial;
+
+    first_total = 0;
+    for (int late_before = 0; late_before < 2; late_before++) begin
+      abandon_locate(late_before[0], end_edges, spread, total);
+      if (late_before == 0)
+        first_total = total;
+      limits = '{16'h1, 16'(total - 1)};
+      distances = '{-(total * 7) / 8, -total / 2, -total / 4, -8, -2, -1, 0, 1, 2, 3, 8};
+      abandoned[late_before] = 0;
+      completed[late_before] = 0;
+      foreach (limits[index]) begin
+        limit = limits[index];
+        foreach (distances[point]) begin
+          trial = $sformatf("rst_ifft_n ahead of core edge %0d from the zone's count with ZONE_LIMIT %0d and zone_late %0d",
+                            distances[point], limit, late_before);
+          abandon_setup(limit, late_before[0], 0, transfer_edge);
+          ifft_reset_before(transfer_edge + end_edges + distances[point]);
+          repeat (ABANDON_WAIT)
+            @(negedge clk_core);
+
+          // the flag follows the count, which is port-visible and loads at the same edge
+          register_read(ADDR_ZONE_COUNT, data);
+          complete = data === late_before + 1;
+          if (data !== late_before && !complete)
+            fail($sformatf("ZONE_COUNT reads 0x%08h, %s", data, trial));
+          if (complete ? distances[point] <= -SWEEP_ON_EDGES - ABANDON_SPREAD
+                       : distances[point] > spread - SWEEP_ON_EDGES + ABANDON_SPREAD - 1)
+            fail($sformatf("zone %s with %s", complete ? "counted" : "abandoned", trial));
+          zones = late_before + int'(complete);
+          abandoned[late_before] += int'(!complete);
+          completed[late_before] += int'(complete);
+          expect_register(ADDR_ZONE_TOTAL_CYCLES, 32'hFFFFFFFF,
+                          complete ? total : (late_before ? first_total : 0),
+                          $sformatf("ZONE_TOTAL_CYCLES, %s", trial));
+          expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, limit, $sformatf("ZONE_LIMIT, %s", trial));
+          expect_register(ADDR_STATUS, ZONE_LATE, (late_before || complete) ? ZONE_LATE : 32'h0,
+                          $sformatf("zone_late, %s", trial));
+
+          // the limit still acts on the next zone
+          register_write(ADDR_STATUS, ZONE_LATE);
+          expect_register(ADDR_STATUS, ZONE_LATE, 32'h0, "zone_late after writing 1");
+          frame_pulse();
+          send_last_descriptor(transfer_edge);
+          wait_zones(zones + 1);
+          register_read(ADDR_ZONE_TOTAL_CYCLES, data);
+          next_total = int'(data[15:0]);
+          if (!zone_late_expected(next_total, limit))
+            fail($sformatf("zone after the reset runs %0d cycles, not over ZONE_LIMIT %0d", next_total, limit));
+          expect_register(ADDR_STATUS, ZONE_LATE, ZONE_LATE, $sformatf("zone_late of the zone after %s", trial));
+          expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, limit, "ZONE_LIMIT after the next zone");
+        end
+      end
+      $display("rst_ifft_n with zone_late %0d: %0d zones abandoned and %0d counted at %0d points from %0d to %0d edges about the count",
+               late_before, abandoned[late_before], completed[late_before], $size(distances), distances[0],
+               distances[$size(distances) - 1]);
+      if (abandoned[late_before] == 0 || completed[late_before] == 0)
+        fail("the reset sweep did not cross the zone's count");
+    end
+  endtask
+
+  // A ZONE_LIMIT write cut by rst_reg_n at its minimum length, the pin falling 1 ns after each falling
+  // clk_core edge from the request to well past reg_ack. The core commits to the write at the first
+  // rising clk_core edge after the clk_reg edge that registers reg_req, so the write lands exactly when
+  // the pin falls after that edge, and reg_ack never follows once the pin has fallen ahead of it. A pin
+  // that falls at the commit edge itself may go either way, and the sweep never places one there.
+  localparam int COMMIT_EDGES = 1;
+
+  int ack_rises = 0;
+
+  always @(posedge reg_ack)
+    ack_rises++;
+
+  task automatic limit_reset_sweep();
+    logic [31:0] data;
+    logic [15:0] old_limit;
+    logic [15:0] new_limit;
+    logic [15:0] expected;
+    bit          acknowledged;
+    bit          registered;
+    bit          lands;
+    int          first_edge;
+    int          fall_edge;
+    int          taken;
+    int          acks_start;
+    int          acks_at_pin;
+    int          trial;
+    int          unregistered;
+    int          untaken;
+    int          landed;
+    int          answered;
+    int          misplaced [ZONE_PHASES];
+    int          last_old [ZONE_PHASES];
+    int          first_new [ZONE_PHASES];
+    real         reg_phase;
+    realtime     registered_at;
+    realtime     gap [ZONE_PHASES];
+
+    trial = 0;
+    unregistered = 0;
+    untaken = 0;
+    landed = 0;
+    answered = 0;
+    for (int phase = 0; phase < ZONE_PHASES; phase++) begin
+      last_old[phase] = -1;
+      first_new[phase] = 1 << 30;
+      misplaced[phase] = 0;
+      gap[phase] = 0;
+      for (int step = 0; step <= access_core_cycles + 2; step++) begin
+        trial++;
+        old_limit = 16'h1000 | 16'(trial);
+        new_limit = ~old_limit;
+        register_write(ADDR_ZONE_LIMIT, {16'h0, old_limit});
+        expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, old_limit, "ZONE_LIMIT ahead of the trial");
+        repeat (phase)
+          @(negedge clk_reg);
+
+        acks_start = ack_rises;
+        registered = 0;
+        first_edge = 0;
+        fork
+          register_access(1'b1, ADDR_ZONE_LIMIT, {16'h0, new_limit}, data, acknowledged);
+          begin
+            @(request_raised);
+            fork
+              begin
+                @(posedge clk_reg);
+                registered = rst_reg_n === 1'b1;
+                first_edge = core_rises;
+                registered_at = $realtime;
+                @(posedge clk_core);
+                gap[phase] = $realtime - registered_at;
+              end
+              begin
+                repeat (step + 1)
+                  @(negedge clk_core);
+                #(PIN_DELAY);
+                // keep the pin off the clk_reg edges, which fall on multiples of 10 ns
+                reg_phase = $realtime - 10.0 * $floor($realtime / 10.0);
+                if (reg_phase < 0.25 || reg_phase > 9.75)
+                  #0.5ns;
+                fall_edge = core_falls;
+                acks_at_pin = ack_rises;
+                rst_reg_n = 1'b0;
+                #(REG_RESET_PS * 1ps);
+                rst_reg_n = 1'b1;
+              end
+            join
+          end
+        join
+
+        // what the specification gives for the cycle of the pin, from the port's clocks alone
+        taken = first_edge + COMMIT_EDGES - 1;
+        lands = registered && fall_edge > taken;
+        expected = lands ? new_limit : old_limit;
+        if (acks_at_pin != acks_start) begin
+          answered++;
+          if (!lands)
+            fail($sformatf("reg_ack rose ahead of the core's commit edge (pin after edge %0d, committed at %0d)",
+                           fall_edge, taken));
+        end else begin
+          if (acknowledged || ack_rises != acks_at_pin)
+            fail($sformatf("reg_ack for a write cut by rst_reg_n after core edge %0d from the registration",
+                           fall_edge - first_edge));
+          if (!registered)
+            unregistered++;
+          else if (lands)
+            landed++;
+          else
+            untaken++;
+        end
+
+        // first access after the reset, then the port as usual
+        register_read(ADDR_ZONE_LIMIT, data);
+        if (registered && data === {16'h0, old_limit})
+          last_old[phase] = fall_edge - first_edge > last_old[phase] ? fall_edge - first_edge : last_old[phase];
+        if (registered && data === {16'h0, new_limit})
+          first_new[phase] = fall_edge - first_edge < first_new[phase] ? fall_edge - first_edge : first_new[phase];
+        if (data === {16'h0, ~expected}) begin
+          misplaced[phase]++;
+          $display("ZONE_LIMIT write of 0x%04h over 0x%04h cut by rst_reg_n after core edge %0d from the registration (phase %0d): reads 0x%08h, expected 0x%04h",
+                   new_limit, old_limit, fall_edge - first_edge, phase, data, expected);
+        end else if (data !== {16'h0, expected}) begin
+          fail($sformatf("ZONE_LIMIT write of 0x%04h over 0x%04h cut by rst_reg_n after core edge %0d from the registration: reads 0x%08h",
+                         new_limit, old_limit, fall_edge - first_edge, data));
+        end
+        register_write(ADDR_ZONE_LIMIT, 32'h0000_5A5A);
+        expect_register(ADDR_ZONE_LIMIT, 32'hFFFFFFFF, 32'h0000_5A5A, "ZONE_LIMIT write after rst_reg_n");
+      end
+      $display("rst_reg_n phase %0d, first core edge %.3f ns after registration: old limit with the pin after edges 0 to %0d, new from edge %0d",
+               phase, gap[phase], last_old[phase], first_new[phase]);
+      if (misplaced[phase] != 0 || first_new[phase] != COMMIT_EDGES)
+        fail($sformatf("phase %0d: %0d trials against the specification, the write lands once the pin falls after core edge %0d from the registration, where the core commits at edge %0d",
+                       phase, misplaced[phase], first_new[phase], COMMIT_EDGES));
+    end
+    $display("rst_reg_n on a ZONE_LIMIT write: %0d trials, %0d ahead of registration, %0d registered but not taken, %0d taken without reg_ack, %0d acknowledged",
+             trial, unregistered, untaken, landed, answered);
+    if (untaken == 0 || landed == 0)
+      fail("the reset sweep missed the old or the new limit after registration");
+  endtask
+
   initial begin
     $timeformat(-9, 3, " ns", 0);
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -804,6 +1637,13 @@
       "status_clear": status_clear_sweep();
       "handoff_clear": handoff_clear_sweep();
       "a1_flag_sweep": overflow_flag_sweep();
+      "eco1_registers": zone_limit_registers();
+      "eco1_zone_limit": zone_limit_threshold();
+      "eco1_flag_sweep": zone_late_sweep();
+      "eco1_limit_sweep": zone_limit_sweep();
+      "eco1_resets": zone_limit_resets();
+      "eco1_zone_abandon": zone_abandon_sweep();
+      "eco1_limit_reset": limit_reset_sweep();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
diff -ruN a/tb/link_rules.sv b/tb/link_rules.sv
--- a/tb/link_rules.sv
+++ b/tb/link_rules.sv
@@ -52,11 +52,29 @@
     tone_valid |-> !$isunknown({tone_data, tone_first, tone_last}))
     else violation("tone_data, tone_first or tone_last unknown while tone_valid");
 
+  // The read side of ECO 1 takes rst_core_n through a synchronizer that
+  // drops tone_valid after the second rising clk_ifft edge, so the stream
+  // runs as usual at the first two edges after the pin falls.
+  int      core_reset_edges = 0;
+  realtime core_fell_at = 0;
+  logic    read_side_held;
+
+  always @(negedge rst_core_n)
+    core_fell_at = $realtime;
+
+  always @(posedge clk_ifft)
+    if (rst_core_n === 1'b1)
+      core_reset_edges <= 0;
+    else if ($realtime > core_fell_at)
+      core_reset_edges <= core_reset_edges + 1;
+
+  assign read_side_held = !rst_ifft_n || (!rst_core_n && core_reset_edges >= 2);
+
   tone_valid_in_reset: assert property (@(posedge clk_ifft) disable iff (!armed)
-    !rst_core_n || !rst_ifft_n |-> !tone_valid)
-    else violation("tone_valid high while rst_core_n or rst_ifft_n is low");
+    read_side_held |-> !tone_valid)
+    else violation("tone_valid high while rst_ifft_n is low or from the third clk_ifft edge after rst_core_n fell");
 
-  tone_held: assert property (@(posedge clk_ifft) disable iff (!armed || !rst_core_n || !rst_ifft_n)
+  tone_held: assert property (@(posedge clk_ifft) disable iff (!armed || read_side_held)
     tone_valid && !tone_ready |=>
       tone_valid && $stable(tone_data) && $stable(tone_first) && $stable(tone_last))
     else violation("tone changed or withdrawn before tone_ready");
diff -ruN a/tb/tone_scoreboard.sv b/tb/tone_scoreboard.sv
--- a/tb/tone_scoreboard.sv
+++ b/tb/tone_scoreboard.sv
@@ -29,6 +29,8 @@
   int          base = 0;
   bit          reported = 0;
   bit          start_reported = 0;
+  int          core_edges_left = 0;
+  realtime     core_fell_at = 0;
   bit          mismatch [CANDIDATES];
   int          bad_index [CANDIDATES];
   logic [15:0] bad_data [CANDIDATES];
@@ -173,14 +175,30 @@
       start_reported = 0;
       accept();
     end
+    if (core_edges_left > 0 && $realtime > core_fell_at) begin
+      core_edges_left--;
+      if (core_edges_left == 0 && armed && index != 0)
+        resolve(1);
+    end
   end
 
-  // a reset ends the zone on the air at once
-  always @(negedge rst_core_n or negedge rst_ifft_n) begin
+  // rst_ifft_n ends the zone on the air at once. After rst_core_n the IFFT
+  // can still take the next tones of the zone at the first two rising
+  // clk_ifft edges, and the zone ends after the second.
+  always @(negedge rst_ifft_n) begin
+    core_edges_left = 0;
     if (armed && index != 0)
       resolve(1);
   end
 
+  always @(negedge rst_core_n) begin
+    core_fell_at = $realtime;
+    if (rst_ifft_n === 1'b1)
+      core_edges_left = 2;
+    else if (armed && index != 0)
+      resolve(1);
+  end
+
   function automatic void final_check();
     if (index != 0)
       report($sformatf("zone %0d incomplete at the end of the run after %0d tones", base, index));

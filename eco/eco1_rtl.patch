diff -ruN a/rtl/desc_in.sv b/rtl/desc_in.sv
--- a/rtl/desc_in.sv
+++ b/rtl/desc_in.sv
@@ -6,6 +6,8 @@
   output logic        desc_ready,
   input  logic [63:0] desc_data,
   input  logic        desc_last,
+  input  logic        frame_queued,
+  output logic        link_full,
   output logic        out_valid,
   input  logic        out_ready,
   output logic [63:0] out_data,
@@ -29,6 +31,9 @@
   logic        clk_skid_valid;
   logic        clk_ready;
   logic        clk_move;
+  logic [3:0]  open_frames;
+  logic        skid_open;
+  logic [64:0] entry_word;
 
   assign accept = desc_valid & desc_ready;
   assign pop = out_valid & out_ready;
@@ -65,6 +70,28 @@
     end
   end
 
+  // frames that await descriptors on the link: queued by a strobe, ended by
+  // their word with desc_last. The word in the skid register moved in the
+  // port cycle of the strobe that frame_queued shows, so a frame queued in
+  // this cycle is open for it.
+  assign skid_open = open_frames != 4'd0 || frame_queued;
+
+  // msg_asm queues a strobe only while fewer than eight frames are open, so
+  // the count never passes eight and bit 3 alone marks eight
+  assign link_full = open_frames[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      open_frames <= '0;
+    end else begin
+      open_frames <= open_frames + 4'(frame_queued) - 4'(skid_valid & skid_word[64] & skid_open);
+    end
+  end
+
+  // a word that moved with no frame open enters the fifo as a word of kind
+  // 00 without desc_last, which the assembler takes with no effect
+  assign entry_word = {skid_word[64] & skid_open, skid_word[63:62] & {2{skid_open}}, skid_word[61:0]};
+
   // fifo
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     clock_gate u_gate_entry (
@@ -77,7 +104,7 @@
     logic [64:0] word;
 
     always_ff @(posedge entry_clk[i]) begin
-      word <= skid_word;
+      word <= entry_word;
     end
 
     assign entry[i] = word;
diff -ruN a/rtl/dlmap.sv b/rtl/dlmap.sv
--- a/rtl/dlmap.sv
+++ b/rtl/dlmap.sv
@@ -34,6 +34,8 @@
   logic rst_zone_sync_n;
   logic rst_ifft_zone_sync_n;
   logic rst_reg_sync_n;
+  logic zone_hold_n;
+  logic tone_hold_n;
   logic zone_abort;
 
   reset_sync u_rst_core (
@@ -43,17 +45,23 @@
     .rst_out_n (rst_core_sync_n)
   );
 
-  reset_sync u_rst_zone (
+  // the IFFT reset reaches the zone sweep, and the core reset the read side,
+  // on an edge of their clocks
+  reset_sync_hold u_rst_zone (
     .clk       (clk_core),
-    .rst_in_n  (rst_core_n && rst_ifft_n),
+    .rst_in_n  (rst_core_n),
+    .level_n   (rst_core_n && rst_ifft_n),
     .scan_mode (scan_mode),
+    .hold_n    (zone_hold_n),
     .rst_out_n (rst_zone_sync_n)
   );
 
-  reset_sync u_rst_ifft_zone (
+  reset_sync_hold u_rst_ifft_zone (
     .clk       (clk_ifft),
-    .rst_in_n  (rst_ifft_n && rst_core_n),
+    .rst_in_n  (rst_ifft_n),
+    .level_n   (rst_ifft_n && rst_core_n),
     .scan_mode (scan_mode),
+    .hold_n    (tone_hold_n),
     .rst_out_n (rst_ifft_zone_sync_n)
   );
 
@@ -64,7 +72,7 @@
     .rst_out_n (rst_reg_sync_n)
   );
 
-  assign zone_abort = !rst_zone_sync_n;
+  assign zone_abort = !zone_hold_n;
 
   // scan chains are stitched in layout
   assign scan_out = '0;
@@ -178,6 +186,8 @@
   logic        desc_out_ready;
   logic [63:0] desc_out_data;
   logic        desc_out_last;
+  logic        frame_queued;
+  logic        link_full;
 
   desc_in u_desc_in (
     .clk        (clk_core),
@@ -187,6 +197,8 @@
     .desc_ready (desc_ready),
     .desc_data  (desc_data),
     .desc_last  (desc_last),
+    .frame_queued (frame_queued),
+    .link_full  (link_full),
     .out_valid  (desc_out_valid),
     .out_ready  (desc_out_ready),
     .out_data   (desc_out_data),
@@ -263,6 +275,8 @@
     .msg_ul_bytes1       (msg_ul_bytes1),
     .frame_accept        (frame_accept),
     .frame_drop          (frame_drop),
+    .frame_queued        (frame_queued),
+    .link_full           (link_full),
     .desc_unknown        (desc_unknown),
     .assembling          (assembling),
     .msg_overflow        (msg_overflow)
@@ -616,6 +630,7 @@
   read_side u_read_side (
     .clk             (clk_ifft),
     .rst_n           (rst_ifft_zone_sync_n),
+    .hold_n          (tone_hold_n),
     .scan_en         (scan_en),
     .sym_wr_ptr_gray (sym_wr_ptr_gray),
     .bank_rdata      (bank_rdata),
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -35,12 +35,6 @@
   localparam bit UPPER_PILOT = LANE_INDEX % 2 == 1;
 
   // per-lane constant tables, padded to a power of two so that no index passes the end
-  function automatic logic [31:0][5:0] rotations();
-    for (int permbase = 0; permbase < 32; permbase++) begin
-      rotations[permbase] = 6'(13 * permbase % 60);
-    end
-  endfunction
-
   function automatic logic [31:0][2:0] remainders6();
     for (int permbase = 0; permbase < 32; permbase++) begin
       remainders6[permbase] = 3'(permbase % 6);
@@ -114,7 +108,6 @@
     end
   endfunction
 
-  localparam logic [31:0][5:0] ROTATION = rotations();
   localparam logic [31:0][2:0] PERMBASE_MOD6 = remainders6();
   localparam logic [7:0][4:0] NK_START = nk_starts();
   localparam logic [7:0][2:0] BASE_START6 = base_starts(6);
@@ -129,7 +122,6 @@
   localparam logic [2**PILOT_WIDTH-1:0][10:0] PILOT_MASK_ODD = pilot_masks(1'b1);
 
   // zone constants
-  logic [5:0] zone_rotation;
   logic [2:0] zone_permbase_mod6;
   logic       first_symbol_odd;
 
@@ -146,11 +138,9 @@
 
   always_ff @(posedge clk_zone or negedge rst_n) begin
     if (!rst_n) begin
-      zone_rotation <= '0;
       zone_permbase_mod6 <= '0;
       first_symbol_odd <= 1'b0;
     end else begin
-      zone_rotation <= ROTATION[zone_permbase];
       zone_permbase_mod6 <= PERMBASE_MOD6[zone_permbase];
       first_symbol_odd <= zone_first_symbol_odd;
     end
@@ -328,15 +318,14 @@
     s1_pilot <= s0_pilot;
     s1_allocated <= allocated;
     s1_control <= control;
-    // pilots bring their physical cluster and skip the renumbering
+    // the physical cluster: a pilot's own, or the inverse renumbering of a data tone's
+    // logical cluster, which takes no offset of DL_PermBase in the first DL zone
     s1_cluster <= s0_pilot ? pilot_cluster : renumbered;
     s1_data_index <= data_index;
     s1_pilot_group <= s0_pilot_group;
   end
 
-  // S1 to S2: physical cluster, offset and pilot sign
-  logic [6:0]  cluster_difference;
-  logic [5:0]  physical_cluster;
+  // S1 to S2: offset and pilot sign
   logic [3:0]  data_offset;
   logic [3:0]  pilot_offset;
   logic [1:0]  segment_code;
@@ -344,8 +333,6 @@
   logic [10:0] pilot_taps;
   logic        pilot_sign;
 
-  assign cluster_difference = {1'b0, s1_cluster} - {1'b0, zone_rotation};
-  assign physical_cluster = cluster_difference[6] ? 6'(cluster_difference + 7'd60) : cluster_difference[5:0];
   assign data_offset = pilot_odd ? ODD_DATA_OFFSET[s1_data_index] : EVEN_DATA_OFFSET[s1_data_index];
   assign pilot_offset = pilot_odd ? PILOT_OFFSET_ODD[UPPER_PILOT] : PILOT_OFFSET_EVEN[UPPER_PILOT];
 
@@ -377,7 +364,7 @@
     s2_pilot <= s1_pilot;
     s2_allocated <= s1_allocated;
     s2_control <= s1_control;
-    s2_cluster <= s1_pilot ? s1_cluster : physical_cluster;
+    s2_cluster <= s1_cluster;
     s2_offset <= s1_pilot ? pilot_offset : data_offset;
     s2_pilot_sign <= pilot_sign;
   end
diff -ruN a/rtl/msg_asm.sv b/rtl/msg_asm.sv
--- a/rtl/msg_asm.sv
+++ b/rtl/msg_asm.sv
@@ -44,6 +44,8 @@
   output logic [9:0]  msg_ul_bytes1,
   output logic        frame_accept,
   output logic        frame_drop,
+  output logic        frame_queued,
+  input  logic        link_full,
   output logic        desc_unknown,
   output logic        assembling,
   (* keep *) output logic msg_overflow
@@ -89,7 +91,6 @@
   logic           next_buffer;
   logic           queue_push;
   logic           queue_pop;
-  logic           queue_full;
   logic           queue_empty;
   logic           head_drop;
   logic           head_buffer;
@@ -186,9 +187,13 @@
 
   // buffer states
   assign open_frame = frame_strobe & ctl_enable;
-  assign queue_push = open_frame & ~queue_full;
+  // a strobe is queued while fewer than eight frames await descriptors on
+  // the link (desc_in's count); frames whose descriptors have all moved
+  // stay in the queue until assembled and do not count
+  assign queue_push = open_frame & ~link_full;
   assign frame_accept = queue_push & ~taken[next_buffer];
   assign frame_drop = open_frame & ~frame_accept;
+  assign frame_queued = queue_push;
   assign capture[0] = frame_accept & ~next_buffer;
   assign capture[1] = frame_accept & next_buffer;
   assign finished[0] = (state == DONE) & ~work_buffer;
@@ -249,7 +254,6 @@
     .push_drop   (taken[next_buffer]),
     .push_buffer (next_buffer),
     .pop         (queue_pop),
-    .full        (queue_full),
     .empty       (queue_empty),
     .head_drop   (head_drop),
     .head_buffer (head_buffer)
diff -ruN a/rtl/msg_frames.sv b/rtl/msg_frames.sv
--- a/rtl/msg_frames.sv
+++ b/rtl/msg_frames.sv
@@ -6,38 +6,58 @@
   input  logic push_drop,
   input  logic push_buffer,
   input  logic pop,
-  output logic full,
   output logic empty,
   output logic head_drop,
   output logic head_buffer
 );
 
-  localparam int DEPTH = 8;
-
-  logic [DEPTH-1:0][1:0] entry;
-  logic [2:0] write_index;
-  logic [2:0] read_index;
+  // a frame leaves the queue when its desc_last leaves the descriptor FIFO
+  // (dropped) or when its messages are built (accepted). It holds up to eight
+  // frames that await descriptors on the link, four whose desc_last waits in
+  // the descriptor FIFO and the one being assembled: 13, in two banks of 8
+  localparam int BANK = 8;
+
+  logic [BANK-1:0][1:0] entry;
+  logic [BANK-1:0][1:0] entry_high;
+  logic [3:0] write_index;
+  logic [3:0] read_index;
   logic [3:0] count;
   logic       clk_push;
+  logic       clk_push_high;
   logic       clk_move;
 
-  // frames waiting for their descriptors, in strobe order
+  // frames in strobe order, each bank clocked only for its own pushes
   clock_gate u_gate_push (
     .clk         (clk),
-    .enable      (push | !rst_n),
+    .enable      ((push & ~write_index[3]) | !rst_n),
     .test_enable (scan_en),
     .gated_clk   (clk_push)
   );
 
+  clock_gate u_gate_push_high (
+    .clk         (clk),
+    .enable      ((push & write_index[3]) | !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (clk_push_high)
+  );
+
   always_ff @(posedge clk_push or negedge rst_n) begin
     if (!rst_n) begin
       entry <= '0;
     end else begin
-      entry[write_index] <= {push_drop, push_buffer};
+      entry[write_index[2:0]] <= {push_drop, push_buffer};
+    end
+  end
+
+  always_ff @(posedge clk_push_high or negedge rst_n) begin
+    if (!rst_n) begin
+      entry_high <= '0;
+    end else begin
+      entry_high[write_index[2:0]] <= {push_drop, push_buffer};
     end
   end
 
-  // pointers and count
+  // pointers and count; the count stays at 13 or below, so four bits hold it
   clock_gate u_gate_move (
     .clk         (clk),
     .enable      (push | pop | !rst_n),
@@ -51,15 +71,14 @@
       read_index  <= '0;
       count       <= '0;
     end else begin
-      write_index <= write_index + 3'(push);
-      read_index  <= read_index + 3'(pop);
+      write_index <= write_index + 4'(push);
+      read_index  <= read_index + 4'(pop);
       count       <= count + 4'(push) - 4'(pop);
     end
   end
 
-  assign full = count == 4'(DEPTH);
   assign empty = count == 4'd0;
-  assign head_drop = entry[read_index][1];
-  assign head_buffer = entry[read_index][0];
+  assign head_drop = read_index[3] ? entry_high[read_index[2:0]][1] : entry[read_index[2:0]][1];
+  assign head_buffer = read_index[3] ? entry_high[read_index[2:0]][0] : entry[read_index[2:0]][0];
 
 endmodule
diff -ruN a/rtl/read_side.sv b/rtl/read_side.sv
--- a/rtl/read_side.sv
+++ b/rtl/read_side.sv
@@ -3,6 +3,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         hold_n,
   input  logic         scan_en,
   input  logic [2:0]   sym_wr_ptr_gray,
   input  logic [127:0] bank_rdata,
@@ -58,13 +59,14 @@
   logic [2:0] pending;
   logic       issue;
   logic       move;
+  logic       tones_held;
   logic       guard;
   tag_t       issue_tag;
   logic [2:0] tag_valid;
   logic       clk_issue;
   logic       clk_bank;
 
-  assign move = tone_valid && tone_ready;
+  assign move = tones_held && tone_ready;
   assign issue = write_count != issue_symbol && (pending != 3'(SKID_DEPTH) || move);
   assign guard = subcarrier < 10'(FIRST_USED) || subcarrier > 10'(LAST_USED) || subcarrier == 10'(DC_SUBCARRIER);
 
@@ -269,7 +271,11 @@
   end
 
   assign head = skid[skid_read];
-  assign tone_valid = skid_count != '0;
+  assign tones_held = skid_count != '0;
+
+  // the stream stops on a clock edge when the core reset arrives, one edge
+  // before the read side clears, so no tone is offered half cleared
+  assign tone_valid = tones_held && hold_n;
   assign tone_data = head.data;
   assign tone_first = head.first;
   assign tone_last = head.last;
diff -ruN a/rtl/reg_if.sv b/rtl/reg_if.sv
--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -24,6 +24,8 @@
   logic        request_seen;
   logic        acknowledge_level;
   logic        acknowledge_sync;
+  logic        acknowledge_held;
+  logic        answer_hold_n;
   logic        both_resets_n;
   logic        rst_answer_n;
   logic        start;
@@ -39,7 +41,7 @@
 
   // register side
   assign start = reg_req & ~request_level & ~reg_ack;
-  assign finish = request_level & acknowledge_sync;
+  assign finish = request_level & acknowledge_held;
 
   clock_gate u_gate_request (
     .clk         (clk_reg),
@@ -62,7 +64,7 @@
   // dropped its level, so a new request never meets the old acknowledge
   clock_gate u_gate_ack (
     .clk         (clk_reg),
-    .enable      (finish | (reg_ack & !reg_req & !acknowledge_sync) | !rst_reg_n),
+    .enable      (finish | (reg_ack & !reg_req & !acknowledge_held) | !rst_reg_n),
     .test_enable (scan_en),
     .gated_clk   (clk_ack)
   );
@@ -72,7 +74,7 @@
       reg_ack <= 1'b0;
     end else if (finish) begin
       reg_ack <= 1'b1;
-    end else if (!reg_req && !acknowledge_sync) begin
+    end else if (!reg_req && !acknowledge_held) begin
       reg_ack <= 1'b0;
     end
   end
@@ -113,13 +115,19 @@
   // the reset undoes before the host has seen its ack is taken again
   assign both_resets_n = rst_reg_n & rst_core_n;
 
-  reset_sync u_reset_answer (
+  // the core reset reaches the register side on a register edge: the
+  // acknowledge is held first and its synchronizer cleared one edge later
+  reset_sync_hold u_reset_answer (
     .clk       (clk_reg),
-    .rst_in_n  (both_resets_n),
+    .rst_in_n  (rst_reg_n),
+    .level_n   (both_resets_n),
     .scan_mode (scan_mode),
+    .hold_n    (answer_hold_n),
     .rst_out_n (rst_answer_n)
   );
 
+  assign acknowledge_held = acknowledge_sync & answer_hold_n;
+
   sync_bits #(.WIDTH(1)) u_sync_acknowledge (
     .clk   (clk_reg),
     .rst_n (rst_answer_n),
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
diff -ruN a/rtl/reset_sync_hold.sv b/rtl/reset_sync_hold.sv
--- a/rtl/reset_sync_hold.sv
+++ b/rtl/reset_sync_hold.sv
@@ -0,0 +1,38 @@
+module reset_sync_hold (
+  input  logic clk,
+  input  logic rst_in_n,
+  input  logic level_n,
+  input  logic scan_mode,
+  output logic hold_n,
+  output logic rst_out_n
+);
+
+  logic stage_meta;
+  logic stage_sync;
+  logic stage_clear;
+  logic clear_n;
+
+  // only the domain's own reset clears these at once; the other reset is
+  // taken as a level, so it reaches this domain on a clock edge
+  always_ff @(posedge clk or negedge rst_in_n) begin
+    if (!rst_in_n) begin
+      stage_meta <= 1'b0;
+      stage_sync <= 1'b0;
+      stage_clear <= 1'b0;
+    end else begin
+      stage_meta <= level_n;
+      stage_sync <= stage_meta;
+      stage_clear <= stage_sync;
+    end
+  end
+
+  // destinations hold from the second stage and the cleared logic follows
+  // one edge later, so nothing it drives changes before they hold. both
+  // leave reset on the second stage, as the other synchronizers do.
+  assign hold_n = stage_sync;
+  assign clear_n = stage_sync | stage_clear;
+
+  // shift mode hands the pin level straight to the flops
+  assign rst_out_n = scan_mode ? level_n : clear_n;
+
+endmodule

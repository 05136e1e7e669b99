--- a/rtl/channel/deskew.v
+++ b/rtl/channel/deskew.v
@@ -182,6 +182,9 @@
     end
 
     // Track the flush
+    // A word arrives when a synchronized write pointer moves. The readers pass over the words
+    // one a cycle and at most a buffer depth (12) behind it, so they have caught up long before
+    // the quiet count, at least 80, ends the flush.
     reg        after_reset;
     reg  [8:0] quiet_cycles;
     wire       flush_cause;
@@ -190,7 +193,7 @@
     wire       flush_done;
 
     assign flush_cause = flush_request | (|writer_in_reset) | (|overflow_event) | kill_run_limit | missing_crc | alignment_lost;
-    assign word_moved = |lane_nonempty;
+    assign word_moved = a_arrival_level[0] | b_arrival_level[0] | edc_arrival_level[0];
     assign quiet_target = after_reset ? RESET_QUIET : {1'b0, cfg_flush_quiet} + 9'd16;
     assign flush_done = (quiet_cycles >= quiet_target) & ~flush_cause & ~word_moved;
 
--- a/rtl/channel/elastic_buffer.v
+++ b/rtl/channel/elastic_buffer.v
@@ -50,19 +50,6 @@
         end
     endfunction
 
-    function [DEPTH-1:0] entry_of;
-        input [4:0] code;
-        integer index;
-        begin
-            entry_of = {{(DEPTH-1){1'b0}}, 1'b1};
-            for (index = 0; index < CODES; index = index + 1) begin
-                if (code == pointer_code(index)) begin
-                    entry_of = {{(DEPTH-1){1'b0}}, 1'b1} << (index % DEPTH);
-                end
-            end
-        end
-    endfunction
-
     // Reset the writer
     wire phy_reset;
     wire core_reset_seen;
@@ -209,7 +196,10 @@
     );
 
     // Move the read pointer
+    // During a flush the reader follows the synchronized write pointer one code a cycle, so
+    // that the pointer that the writer synchronizes changes one bit at an edge.
     wire [4:0]       write_code_seen;
+    wire             read_step;
     reg  [DEPTH-1:0] read_select;
     reg  [4:0]       code_plus_one;
     reg  [4:0]       code_plus_two;
@@ -222,14 +212,13 @@
         .q     (write_code_seen)
     );
 
+    assign read_step = read_advance | (read_follow & read_nonempty);
+
     always @(posedge read_clk) begin
         if (read_reset) begin
             read_code <= pointer_code(0);
             read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
-        end else if (read_follow) begin
-            read_code <= write_code_seen;
-            read_select <= entry_of(write_code_seen);
-        end else if (read_advance) begin
+        end else if (read_step) begin
             read_code <= code_after(read_code, 1);
             read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
         end
--- a/rtl/top/consumer_queue.v
+++ b/rtl/top/consumer_queue.v
@@ -2,6 +2,7 @@
 module consumer_queue (
     input  wire         clk,
     input  wire         reset,
+    input  wire         port_reset,
     input  wire         scan_en,
     input  wire         reserve_valid,
     input  wire [9:0]   reserve_tag,
@@ -324,6 +325,7 @@
     queue_output_stage u_output_stage (
         .clk         (clk),
         .reset       (reset),
+        .port_reset  (port_reset),
         .scan_en     (scan_en),
         .read_issue  (release_head),
         .read_tag    (position_tag[pop_pointer]),
--- a/rtl/top/forktail.v
+++ b/rtl/top/forktail.v
@@ -89,6 +89,7 @@
     reg  [3:0]    channel_reset;
     reg           reset_stage;
     reg           reset;
+    wire          port_reset;
 
     wire [7:0]    sector_credit;
     wire [3:0]    sector_valid;
@@ -196,6 +197,11 @@
         reset <= reset_stage;
     end
 
+    // The registers that offer a transfer at the ports (sched_req_ready, sched_rsp_valid and
+    // cons_valid) clear one edge before the rest and leave reset with it, so that they read 0
+    // at the edge that clears the logic behind them.
+    assign port_reset = reset_stage | reset;
+
     // Channel 0
     read_channel u_channel0 (
         .dqa_clk               (ch0_dqa_clk),
@@ -406,6 +412,7 @@
     request_intake u_intake (
         .clk               (clk),
         .reset             (reset),
+        .port_reset        (port_reset),
         .scan_en           (scan_en),
         .sched_req_valid   (sched_req_valid),
         .sched_req_ready   (sched_req_ready),
@@ -665,6 +672,7 @@
     response_arbiter u_response (
         .clk               (clk),
         .reset             (reset),
+        .port_reset        (port_reset),
         .scan_en           (scan_en),
         .reissue_valid     (reissue_valid),
         .reissue_limit     (reissue_limit),
@@ -749,6 +757,7 @@
     consumer_queue u_queue0 (
         .clk                 (clk),
         .reset               (reset),
+        .port_reset          (port_reset),
         .scan_en             (scan_en),
         .reserve_valid       (reserve_valid[0]),
         .reserve_tag         (reserve_tag[9:0]),
@@ -774,6 +783,7 @@
     consumer_queue u_queue1 (
         .clk                 (clk),
         .reset               (reset),
+        .port_reset          (port_reset),
         .scan_en             (scan_en),
         .reserve_valid       (reserve_valid[1]),
         .reserve_tag         (reserve_tag[19:10]),
@@ -799,6 +809,7 @@
     consumer_queue u_queue2 (
         .clk                 (clk),
         .reset               (reset),
+        .port_reset          (port_reset),
         .scan_en             (scan_en),
         .reserve_valid       (reserve_valid[2]),
         .reserve_tag         (reserve_tag[29:20]),
@@ -824,6 +835,7 @@
     consumer_queue u_queue3 (
         .clk                 (clk),
         .reset               (reset),
+        .port_reset          (port_reset),
         .scan_en             (scan_en),
         .reserve_valid       (reserve_valid[3]),
         .reserve_tag         (reserve_tag[39:30]),
--- a/rtl/top/queue_output_stage.v
+++ b/rtl/top/queue_output_stage.v
@@ -2,6 +2,7 @@
 module queue_output_stage (
     input  wire         clk,
     input  wire         reset,
+    input  wire         port_reset,
     input  wire         scan_en,
     input  wire         read_issue,
     input  wire [9:0]   read_tag,
@@ -91,14 +92,22 @@
     wire       free_read = skid_read ^ ~skid_empty;
     wire       free_valid = ~skid_empty | landing_valid;
 
+    // The head's valid clears on the port reset, one edge before the rest, so that no entry is
+    // popped at the edge that clears the queue.
     always @(posedge clk) begin
-        if (reset) begin
+        if (port_reset) begin
             head_valid <= 1'b0;
+        end else if (head_free) begin
+            head_valid <= free_valid;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (reset) begin
             skid_count <= 2'd0;
             skid_read <= 1'b0;
             skid_write <= 1'b0;
         end else if (head_free) begin
-            head_valid <= free_valid;
             skid_count <= free_count;
             skid_read <= free_read;
             skid_write <= free_write;
--- a/rtl/top/request_intake.v
+++ b/rtl/top/request_intake.v
@@ -2,6 +2,7 @@
 module request_intake (
     input  wire         clk,
     input  wire         reset,
+    input  wire         port_reset,
     input  wire         scan_en,
 
     input  wire [3:0]   sched_req_valid,
@@ -73,6 +74,7 @@
             request_skid u_skid (
                 .clk        (clk),
                 .reset      (reset),
+                .port_reset (port_reset),
                 .scan_en    (scan_en),
                 .flushing   (flushing[lane]),
                 .in_valid   (sched_req_valid[lane]),
--- a/rtl/top/request_skid.v
+++ b/rtl/top/request_skid.v
@@ -2,6 +2,7 @@
 module request_skid (
     input  wire        clk,
     input  wire        reset,
+    input  wire        port_reset,
     input  wire        scan_en,
     input  wire        flushing,
 
@@ -59,17 +60,24 @@
         end
     endgenerate
 
-    // Ready is registered, so it looks at the occupancy after this edge
     always @(posedge clk) begin
         if (reset) begin
             slot_valid <= 2'b00;
             write_index <= 1'b0;
             read_index <= 1'b0;
-            in_ready <= 1'b0;
         end else begin
             slot_valid <= slot_valid_next;
             write_index <= write_index ^ push;
             read_index <= read_index ^ pop;
+        end
+    end
+
+    // Ready is registered, so it looks at the occupancy after this edge. It clears on the port
+    // reset, one edge before the slots, so that no request is taken at the edge that clears them.
+    always @(posedge clk) begin
+        if (port_reset) begin
+            in_ready <= 1'b0;
+        end else begin
             in_ready <= ~(&slot_valid_next) & ~flushing;
         end
     end
--- a/rtl/top/response_arbiter.v
+++ b/rtl/top/response_arbiter.v
@@ -2,6 +2,7 @@
 module response_arbiter (
     input  wire         clk,
     input  wire         reset,
+    input  wire         port_reset,
     input  wire         scan_en,
 
     input  wire [3:0]   reissue_valid,
@@ -114,13 +115,21 @@
     wire        drain = sched_rsp_valid & sched_rsp_ready;
     wire        output_free = ~sched_rsp_valid | drain;
 
+    // The output's valid clears on the port reset, one edge before the rest, so that no response
+    // is taken at the edge that clears the arbiter.
     always @(posedge clk) begin
-        if (reset) begin
+        if (port_reset) begin
             sched_rsp_valid <= 1'b0;
+        end else begin
+            sched_rsp_valid <= spare_valid | take | (sched_rsp_valid & ~sched_rsp_ready);
+        end
+    end
+
+    always @(posedge clk) begin
+        if (reset) begin
             spare_valid <= 1'b0;
             pointer <= 3'd0;
         end else begin
-            sched_rsp_valid <= spare_valid | take | (sched_rsp_valid & ~sched_rsp_ready);
             spare_valid <= (spare_valid & ~sched_rsp_ready) | (take & ~output_free);
             if (take) begin
                 pointer <= encode8(winner) + 3'd1;

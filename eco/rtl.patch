--- a/rtl/top/config_registers.v
+++ b/rtl/top/config_registers.v
@@ -25,6 +25,10 @@
     input  wire [11:0] status_phy_reset,
     input  wire [63:0] status_crc_errors,
     input  wire [63:0] status_dropped_words,
+    input  wire        response_valid,
+    input  wire        response_ready,
+    input  wire [1:0]  response_kind,
+    input  wire [1:0]  response_channel,
 
     output reg         check_enable,
     output reg  [2:0]  retry_limit,
@@ -40,10 +44,15 @@
     localparam INDEX_CH_STATUS   = 8'h08;
     localparam INDEX_CRC_ERRORS  = 8'h0C;
     localparam INDEX_DROPPED     = 8'h10;
+    localparam INDEX_UNRECOVERED = 8'h14;
+    localparam KIND_RETRY_LIMIT  = 2'd1;
 
     reg [7:0] error;
     reg [7:0] error_clear;
     reg [3:0] status_clear_next;
+    reg [31:0] unrecovered;
+
+    integer channel_index;
 
     integer lane;
 
@@ -76,6 +85,7 @@
                                                    status_overflow[3*channel +: 3]};
                     INDEX_CRC_ERRORS[7:2]: value = status_crc_errors[16*channel +: 16];
                     INDEX_DROPPED[7:2]: value = status_dropped_words[16*channel +: 16];
+                    INDEX_UNRECOVERED[7:2]: value = {8'd0, unrecovered[8*channel +: 8]};
                     default: value = 16'd0;
                 endcase
             end
@@ -162,4 +172,37 @@
         end
     end
 
+    // Count retry-limit responses taken by the scheduler. The next values are ready before
+    // sched_rsp_ready arrives, late in the cycle, so that it only picks one of them. A count
+    // at the clear's edge leaves 1.
+    wire [3:0]  unrecovered_offered;
+    wire [31:0] unrecovered_step;
+
+    genvar counter;
+    generate
+        for (counter = 0; counter < 4; counter = counter + 1) begin : counters
+            wire [7:0] count = unrecovered[8*counter +: 8];
+
+            assign unrecovered_offered[counter] = response_valid & (response_kind == KIND_RETRY_LIMIT)
+                                                  & (response_channel == counter);
+            assign unrecovered_step[8*counter +: 8] = status_clear[counter] ? 8'd1
+                                                      : (count == 8'hff) ? count
+                                                      : count + 8'd1;
+        end
+    endgenerate
+
+    always @(posedge clk) begin
+        if (reset) begin
+            unrecovered <= 32'd0;
+        end else begin
+            for (channel_index = 0; channel_index < 4; channel_index = channel_index + 1) begin
+                if (unrecovered_offered[channel_index] & response_ready) begin
+                    unrecovered[8*channel_index +: 8] <= unrecovered_step[8*channel_index +: 8];
+                end else if (status_clear[channel_index]) begin
+                    unrecovered[8*channel_index +: 8] <= 8'd0;
+                end
+            end
+        end
+    end
+
 endmodule
--- a/rtl/top/forktail.v
+++ b/rtl/top/forktail.v
@@ -461,6 +461,10 @@
         .status_phy_reset      (status_phy_reset),
         .status_crc_errors     (status_crc_errors),
         .status_dropped_words  (status_dropped_words),
+        .response_valid        (sched_rsp_valid),
+        .response_ready        (sched_rsp_ready),
+        .response_kind         (sched_rsp_kind),
+        .response_channel      (sched_rsp_channel),
         .check_enable          (check_enable),
         .retry_limit           (retry_limit),
         .flush_quiet           (flush_quiet),

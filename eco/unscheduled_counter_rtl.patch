# Release 1.2: the unscheduled-flag counter, RTL part
# make applies it with patch -p1 to a copy of rtl/, tb/, model/ and design.json
# in the level's build folder; rtl/ itself stays as released.
diff -ruN a/rtl/hdr_ingress.v b/rtl/hdr_ingress.v
--- a/rtl/hdr_ingress.v
+++ b/rtl/hdr_ingress.v
@@ -48,6 +48,7 @@
 
     // Count pulses
     output reg          cnt_header,
+    output reg          cnt_unscheduled,
     output reg          cnt_stall,
     output reg          cnt_internal
 );
@@ -167,10 +168,12 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             cnt_header <= 1'b0;
+            cnt_unscheduled <= 1'b0;
             cnt_stall <= 1'b0;
             cnt_internal <= 1'b0;
         end else begin
             cnt_header <= push;
+            cnt_unscheduled <= push & hdr_data[85];
             cnt_stall <= e1_valid & room & (conflict | abort_wait);
             cnt_internal <= e1_issue & use_internal & ~abort_valid & head_valid;
         end
diff -ruN a/rtl/host_regs.v b/rtl/host_regs.v
--- a/rtl/host_regs.v
+++ b/rtl/host_regs.v
@@ -26,6 +26,7 @@
     input  wire [3:0]  active_count,
 
     input  wire        cnt_header,
+    input  wire        cnt_unscheduled,
     input  wire        cnt_grant,
     input  wire        cnt_completion,
     input  wire        cnt_duplicate,
@@ -53,10 +54,10 @@
     localparam [9:0] ADDR_ABORT             = 10'h009;
     localparam [9:0] ADDR_COUNTERS          = 10'h010;
 
-    localparam [31:0] BLOCK_ID     = 32'h4D475301;
+    localparam [31:0] BLOCK_ID     = 32'h4D475302;
     localparam [31:0] WINDOW_MIN   = 32'd128;
     localparam [31:0] WINDOW_MAX   = 32'd4096;
-    localparam        NUM_COUNTERS = 8;
+    localparam        NUM_COUNTERS = 9;
 
     wire        execute;
     wire        execute_write;
@@ -175,8 +176,9 @@
         end
     end
 
-    // Count events
-    assign count = {cnt_internal, cnt_stall, cnt_protocol_error, cnt_window_drop,
+    // Count events; counter 8 is UNSCHEDULED at byte address 0x060, which
+    // counts the headers with flags bit 0 set
+    assign count = {cnt_unscheduled, cnt_internal, cnt_stall, cnt_protocol_error, cnt_window_drop,
                     cnt_duplicate, cnt_completion, cnt_grant, cnt_header};
 
     genvar index;
@@ -224,6 +226,7 @@
             ADDR_COUNTERS + 10'd5:  read_value = counters[191:160];
             ADDR_COUNTERS + 10'd6:  read_value = counters[223:192];
             ADDR_COUNTERS + 10'd7:  read_value = counters[255:224];
+            ADDR_COUNTERS + 10'd8:  read_value = counters[287:256];
             default:                read_value = 32'd0;
         endcase
     end
diff -ruN a/rtl/malabor_gs.v b/rtl/malabor_gs.v
--- a/rtl/malabor_gs.v
+++ b/rtl/malabor_gs.v
@@ -131,6 +131,7 @@
     wire [15:0]  delay_estimate;
     wire [3:0]   active_count;
     wire         cnt_header;
+    wire         cnt_unscheduled;
     wire         cnt_grant;
     wire         cnt_completion;
     wire         cnt_duplicate;
@@ -192,6 +193,7 @@
         .e1_class          (e1_class),
         .e1_issue          (e1_issue),
         .cnt_header        (cnt_header),
+        .cnt_unscheduled   (cnt_unscheduled),
         .cnt_stall         (cnt_stall),
         .cnt_internal      (cnt_internal)
     );
@@ -404,6 +406,7 @@
         .delay_estimate     (delay_estimate),
         .active_count       (active_count),
         .cnt_header         (cnt_header),
+        .cnt_unscheduled    (cnt_unscheduled),
         .cnt_grant          (cnt_grant),
         .cnt_completion     (cnt_completion),
         .cnt_duplicate      (cnt_duplicate),

diff -ru a/rtl/epe_channel.v b/rtl/epe_channel.v
--- a/rtl/epe_channel.v
+++ b/rtl/epe_channel.v
@@ -26,6 +26,7 @@
   wire        edge_run;
   wire        edge_first;
   wire        edge_error;
+  wire        edge_short;
   wire [1:0]  edge_valid;
   wire [1:0]  edge_rise;
   wire [3:0]  edge_lane0;
@@ -97,7 +98,8 @@
     .edge_rise  (edge_rise),
     .edge_lane0 (edge_lane0),
     .edge_lane1 (edge_lane1),
-    .edge_index (edge_index)
+    .edge_index (edge_index),
+    .edge_short (edge_short)
   );
 
   // P3 and P4
@@ -108,6 +110,7 @@
     .edge_run   (edge_run),
     .edge_first (edge_first),
     .edge_error (edge_error),
+    .edge_short (edge_short),
     .edge_valid (edge_valid),
     .edge_rise  (edge_rise),
     .edge_lane0 (edge_lane0),
diff -ru a/rtl/epe_desc_fetch.v b/rtl/epe_desc_fetch.v
--- a/rtl/epe_desc_fetch.v
+++ b/rtl/epe_desc_fetch.v
@@ -5,6 +5,7 @@
   input  wire        edge_run,
   input  wire        edge_first,
   input  wire        edge_error,
+  input  wire        edge_short,
   input  wire [1:0]  edge_valid,
   input  wire [1:0]  edge_rise,
   input  wire [3:0]  edge_lane0,
@@ -81,7 +82,7 @@
     end else begin
       latch_run_q <= edge_run;
       latch_first_q <= edge_first;
-      latch_error_q <= edge_error;
+      latch_error_q <= edge_error | edge_short;
       latch_valid_q <= edge_valid;
       latch_rise_q <= edge_rise;
     end
diff -ru a/rtl/epe_edge_extract.v b/rtl/epe_edge_extract.v
--- a/rtl/epe_edge_extract.v
+++ b/rtl/epe_edge_extract.v
@@ -12,7 +12,8 @@
   output reg  [1:0]  edge_rise,
   output reg  [3:0]  edge_lane0,
   output reg  [3:0]  edge_lane1,
-  output reg  [8:0]  edge_index
+  output reg  [8:0]  edge_index,
+  output wire        edge_short
 );
 
   function [3:0] lane_of;
@@ -129,4 +130,24 @@
     end
   end
 
+  // short-pulse rule
+  // deficit_q is 8 less the samples since the last transition, 0 from 8 on. It
+  // runs on the free clock, so that idle and flush words clear it.
+  reg  [2:0]  deficit_q;
+
+  wire [3:0]  last_lane = edge_valid[1] ? edge_lane1 : edge_lane0;
+  wire        short_first = edge_valid[0] & (edge_lane0 < {1'b0, deficit_q});
+  wire        short_second = edge_valid[1] & ((edge_lane1[3] == edge_lane0[3]) | (edge_lane1[2:0] < edge_lane0[2:0]));
+
+  assign edge_short = short_first | short_second;
+
+  always @(posedge clk) begin
+    if (reset)
+      deficit_q <= 3'd0;
+    else if (edge_valid[0] & last_lane[3])
+      deficit_q <= last_lane[2:0];
+    else
+      deficit_q <= 3'd0;
+  end
+
 endmodule

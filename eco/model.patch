diff -ru a/model/epe_model.sv b/model/epe_model.sv
--- a/model/epe_model.sv
+++ b/model/epe_model.sv
@@ -6,6 +6,7 @@
   localparam int SPAN = 32 * TAPS;
   localparam int GROUP = (TAPS + 1) / 2;
   localparam int LAST_PLACEMENT = 735;
+  localparam int SHORTEST_PULSE = 8;
   localparam int DESCRIPTORS = 512;
   localparam int SHAPES = 256;
   localparam int LATENCY = 10;
@@ -43,9 +44,11 @@
     int last;
     bit last_valid;
     int carry [LANES];
+    int since;
 
     // statistics of the latest shaped word
     int transitions;
+    bit short_pulse;
     int kept;
     int placement [2];
 
@@ -62,6 +65,7 @@
       end
       unloaded_reads = 0;
       transitions = 0;
+      short_pulse = 1'b0;
       kept = 0;
       placement[0] = 0;
       placement[1] = 0;
@@ -73,10 +77,16 @@
       index = 0;
       last = 0;
       last_valid = 1'b0;
+      since = SHORTEST_PULSE;
       for (int i = 0; i < LANES; i++)
         carry[i] = 0;
     endfunction
 
+    // an idle word is 16 samples without a transition
+    function void pass_idle();
+      since = SHORTEST_PULSE;
+    endfunction
+
     function void write_descriptor(int number, bit [15:0] value);
       descriptor[number] = value;
       descriptor_loaded[number] = 1'b1;
@@ -111,14 +121,20 @@
         last_valid = 1'b0;
       end
 
-      // transitions against the marker level
+      // transitions against the marker level, and samples since the latest one
       transitions = 0;
+      short_pulse = 1'b0;
       previous = level;
       for (int l = 0; l < LANES; l++) begin
         if (marker[l] != previous) begin
           lanes[transitions] = l;
           transitions++;
+          if (since < SHORTEST_PULSE)
+            short_pulse = 1'b1;
+          since = 0;
         end
+        if (since < SHORTEST_PULSE)
+          since++;
         previous = marker[l];
       end
       if (transitions == 0)
@@ -127,7 +143,7 @@
         kept = 2;
       else
         kept = 1;
-      rule_error = transitions > 2;
+      rule_error = transitions > 2 || short_pulse;
       level = marker[LANES - 1];
 
       // base from the carry
@@ -415,6 +431,7 @@
         if (word_kind[c] == IDLE) begin
           shaped[slot][c] = channel[c].idle_word();
           shaped_run[slot][c] = 1'b0;
+          channel[c].pass_idle();
         end else begin
           bit [15:0] marker;
           bit [127:0] data;

diff -ru a/tb/epe_tb.sv b/tb/epe_tb.sv
--- a/tb/epe_tb.sv
+++ b/tb/epe_tb.sv
@@ -188,6 +188,9 @@
   int four_transitions;
   int both_requests;
 
+  // the word at which each channel must first break the marker rule
+  longint short_edge [CHANNELS];
+
   // clock
   initial begin
     clk = 1'b0;
@@ -1156,10 +1159,20 @@
       pairs[c].shuffle();
     end
     for (int i = 0; i < pairs[0].size(); i++) begin
-      for (int c = 0; c < CHANNELS; c++)
+      bit [CHANNELS - 1:0] close;
+
+      // changed for release 1.3: a pair closer than eight samples breaks the marker rule, as does
+      // a first transition closer than that to the latest transition of the word before
+      for (int c = 0; c < CHANNELS; c++) begin
+        close[c] = pairs[c][i] % 16 - pairs[c][i] / 16 < SHORTEST_PULSE ||
+                   source[c].since + pairs[c][i] / 16 < SHORTEST_PULSE;
         put_marker(c, '{pairs[c][i] / 16, pairs[c][i] % 16});
+      end
       tick();
       for (int c = 0; c < CHANNELS; c++)
+        if (short_edge[c] == NEVER && close[c])
+          short_edge[c] = model.edges;
+      for (int c = 0; c < CHANNELS; c++)
         put_marker(c, '{});
       tick();
     end
@@ -1211,7 +1224,7 @@
     if (two_then_one < 50)
       fail("bench: too few two-edge words followed by one-edge words");
 
-    // every lane pair from either edge index parity, and every single lane, before any marker-rule error
+    // every lane pair from either edge index parity, and every single lane, before the illegal words
     lane_pairs();
     for (int c = 0; c < CHANNELS; c++)
       put_marker(c, '{$urandom_range(15)});
@@ -1228,10 +1241,13 @@
         put_marker(c, '{});
       tick();
     end
+
+    // changed for release 1.3: each channel flags at its first pulse shorter than eight samples,
+    // where no error was expected before
     for (int c = 0; c < CHANNELS; c++)
-      if (model.packet_error_edge[c] != NEVER || model.rule_error_edge[c] != NEVER)
-        fail("bench: an error was flagged before the illegal words");
-    $display("edges: every two-transition lane pair from both edge index parities and every single lane, with no marker-rule error");
+      if (model.packet_error_edge[c] != NEVER || model.rule_error_edge[c] != short_edge[c])
+        fail($sformatf("bench: channel %0d flagged other than at its first short pulse before the illegal words", c));
+    $display("edges: every two-transition lane pair from both edge index parities and every single lane, marker-rule errors only from the first short pulse");
 
     // three transitions on channels 0 and 1, four on 2 and 3, one word apart
     for (int c = 0; c < CHANNELS; c++)
@@ -1774,6 +1790,252 @@
     $display("random: %0d words of mixed traffic checked", 2400);
   endtask
 
+  // short-pulse rule of release 1.3
+  task automatic quiet_words(int count);
+    repeat (count) begin
+      for (int c = 0; c < CHANNELS; c++)
+        put_marker(c, '{});
+      tick();
+    end
+  endtask
+
+  function automatic string edge_name(longint number);
+    return number == NEVER ? "none" : $sformatf("%0d", number);
+  endfunction
+
+  function automatic void expect_short(string name);
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (model.packet_error_edge[c] != NEVER)
+        fail($sformatf("bench: segment %s gave a packet error on channel %0d", name, c));
+      if (model.rule_error_edge[c] != short_edge[c])
+        fail($sformatf("bench: segment %s flagged channel %0d at edge %s where %s was due",
+                       name, c, edge_name(model.rule_error_edge[c]), edge_name(short_edge[c])));
+    end
+    $display("short: %s, sh_err timing checked on every channel", name);
+  endfunction
+
+  task automatic test_short();
+    int cases [CHANNELS][$];
+    int in_word;
+    int over_boundary;
+    int restarts [$];
+    power_up(20);
+    plan_phases(2);
+    load_plan();
+    put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
+    tick();
+    quiet_words(2);
+
+    // every lane as the first transition after reset, with a late transition in flight at reset
+    for (int round = 0; round < LANES; round++) begin
+      for (int c = 0; c < CHANNELS; c++)
+        put_marker(c, '{$urandom_range(15, 8)});
+      tick();
+      reset_for(16);
+      put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
+      tick();
+      for (int c = 0; c < CHANNELS; c++)
+        put_marker(c, '{(round + 4 * c) % LANES});
+      tick();
+      quiet_words(11);
+      for (int c = 0; c < CHANNELS; c++)
+        short_edge[c] = NEVER;
+      expect_short($sformatf("first transition after reset in lanes %0d, %0d, %0d and %0d",
+                             round, (round + 4) % LANES, (round + 8) % LANES, (round + 12) % LANES));
+    end
+
+    // eight-sample pulses from every lane, within a word and across the boundary, starting once from each level
+    for (int level = 0; level < 2; level++) begin
+      for (int c = 0; c < CHANNELS; c++) begin
+        cases[c].delete();
+        for (int lane = 0; lane < LANES; lane++)
+          cases[c].push_back(lane);
+        cases[c].shuffle();
+        put_marker(c, source[c].level != level[0] ? '{$urandom_range(15)} : '{});
+      end
+      tick();
+      quiet_words(1);
+      for (int i = 0; i < LANES; i++) begin
+        for (int c = 0; c < CHANNELS; c++) begin
+          int lane;
+          lane = cases[c][i];
+          if (lane < SHORTEST_PULSE)
+            put_marker(c, '{lane, lane + SHORTEST_PULSE});
+          else if ($urandom_range(1) == 1)
+            put_marker(c, '{$urandom_range(lane - SHORTEST_PULSE), lane});
+          else
+            put_marker(c, '{lane});
+        end
+        tick();
+
+        // the later transition, then a legal one after it at times
+        for (int c = 0; c < CHANNELS; c++) begin
+          int lane;
+          lane = cases[c][i];
+          if (lane >= SHORTEST_PULSE)
+            put_marker(c, '{lane - SHORTEST_PULSE});
+          else if ($urandom_range(1) == 1)
+            put_marker(c, '{$urandom_range(15, lane)});
+          else
+            put_marker(c, '{});
+        end
+        tick();
+        quiet_words(1);
+      end
+    end
+    quiet_words(10);
+    expect_short("eight-sample pulses from every lane within a word and across the boundary");
+
+    // STOP then START 1 to 10 words later, a late transition before the STOP and an early one in the first word
+    for (int c = 0; c < CHANNELS; c++) begin
+      int gaps [$];
+      for (int gap = 1; gap <= 10; gap++)
+        gaps.push_back(gap);
+      gaps.shuffle();
+      foreach (gaps[i]) begin
+        int late;
+        int early;
+        bit own;
+        late = $urandom_range(15, 8);
+        early = $urandom_range(7);
+        own = $urandom_range(1) == 1;
+
+        // the closest case, a rise in lane 14 and a fall in lane 0 of the next run 18 samples later
+        if (gaps[i] == 1) begin
+          late = 14;
+          early = 0;
+          own = 1'b0;
+        end
+        put_marker(c, '{});
+        tick();
+        if (source[c].level) begin
+          put_marker(c, '{$urandom_range(15)});
+          tick();
+          put_marker(c, '{});
+          tick();
+        end
+        put_marker(c, '{late});
+        if (own) begin
+          tick();
+          put_header(c, OP_STOP, 1 << c);
+        end else begin
+          put_header(stream_other_than(c), OP_STOP, 1 << c);
+        end
+        tick();
+        ticks(gaps[i] - 1);
+        put_header($urandom_range(CHANNELS - 1), OP_START, 1 << c);
+        tick();
+        put_marker(c, '{early});
+        tick();
+        put_marker(c, '{});
+        tick();
+      end
+    end
+    quiet_words(10);
+    expect_short("STOP then START after 1 to 10 words, a transition in lanes 8 to 15 before and in lanes 0 to 7 after");
+
+    // header words inside a run are 16 samples of the held level
+    for (int i = 0; i < 24; i++) begin
+      int count;
+      count = $urandom_range(3, 1);
+      for (int c = 0; c < CHANNELS; c++)
+        put_marker(c, '{$urandom_range(15, 8)});
+      tick();
+      repeat (count) begin
+        for (int c = 0; c < CHANNELS; c++)
+          put_header(c, OP_START, 4'hF);
+        tick();
+      end
+      for (int c = 0; c < CHANNELS; c++)
+        put_marker(c, '{$urandom_range(7)});
+      tick();
+      quiet_words(1);
+    end
+    quiet_words(10);
+    expect_short("a late and an early transition on either side of one to three header words");
+
+    // pulses of 1 to 7 samples from every lane, one per channel and reset
+    in_word = 0;
+    over_boundary = 0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      cases[c].delete();
+      for (int length = 1; length < SHORTEST_PULSE; length++)
+        for (int lane = 0; lane < LANES; lane++)
+          cases[c].push_back(LANES * length + lane);
+      cases[c].shuffle();
+    end
+    for (int round = 0; round < cases[0].size(); round++) begin
+      int path;
+      path = round % 3;
+      reset_for(16);
+      put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
+      tick();
+
+      // after quiet words, right in the first word after reset, or in the first word of a new run
+      if (path != 1) begin
+        for (int c = 0; c < CHANNELS; c++)
+          put_marker(c, $urandom_range(1) == 1 ? '{$urandom_range(15)} : '{});
+        tick();
+        quiet_words(1);
+      end
+      if (path == 2) begin
+        int gap;
+        gap = round / 3 % 10 + 1;
+        restarts.push_back(gap);
+        put_header($urandom_range(CHANNELS - 1), OP_STOP, 4'hF);
+        tick();
+        ticks(gap - 1);
+        put_header($urandom_range(CHANNELS - 1), OP_START, 4'hF);
+        tick();
+      end
+
+      for (int c = 0; c < CHANNELS; c++) begin
+        int length;
+        int lane;
+        length = cases[c][round] / LANES;
+        lane = cases[c][round] % LANES;
+        if (lane + length < LANES) begin
+          put_marker(c, '{lane, lane + length});
+          in_word++;
+        end else if (lane >= SHORTEST_PULSE && $urandom_range(1) == 1) begin
+          put_marker(c, '{$urandom_range(lane - SHORTEST_PULSE), lane});
+          over_boundary++;
+        end else begin
+          put_marker(c, '{lane});
+          over_boundary++;
+        end
+      end
+      tick();
+      for (int c = 0; c < CHANNELS; c++)
+        short_edge[c] = cases[c][round] % LANES + cases[c][round] / LANES < LANES ? model.edges : NEVER;
+
+      // the later transition across the boundary, with a legal one after it at times
+      for (int c = 0; c < CHANNELS; c++) begin
+        int later;
+        later = cases[c][round] % LANES + cases[c][round] / LANES - LANES;
+        if (later < 0)
+          put_marker(c, '{});
+        else if ($urandom_range(1) == 1)
+          put_marker(c, '{later, $urandom_range(15, later + SHORTEST_PULSE)});
+        else
+          put_marker(c, '{later});
+      end
+      tick();
+      for (int c = 0; c < CHANNELS; c++)
+        if (short_edge[c] == NEVER)
+          short_edge[c] = model.edges;
+      quiet_words(10);
+      expect_short($sformatf("%s, pulses of %0d, %0d, %0d and %0d samples",
+                             path == 0 ? "after quiet words" : path == 1 ? "first word after reset" : "first word after STOP and START",
+                             cases[0][round] / LANES, cases[1][round] / LANES, cases[2][round] / LANES, cases[3][round] / LANES));
+    end
+    $display("short: %0d short pulses within a word and %0d across the boundary flagged, %0d in first words after STOP and START",
+             in_word, over_boundary, 4 * restarts.size());
+    restarts.sort();
+    if (in_word != 4 * 84 || over_boundary != 4 * 28 || restarts.size() < 10 || restarts[0] != 1 || restarts[$] != 10)
+      fail("bench: the short pulses did not reach every case");
+  endtask
+
   initial begin
     rst_n = 1'b0;
     mk_data = '0;
@@ -1807,6 +2069,7 @@
       first_edge[c] = 0;
       rise_cycle[c] = -1;
       previous_kept[c] = 0;
+      short_edge[c] = NEVER;
       matched[c] = 0;
       put[c] = 1'b0;
       put_word[c] = '0;
@@ -1828,7 +2091,7 @@
 
     begun = 1'b1;
     case (test)
-      "workload", "tables", "restart", "run_end", "streams", "edges", "errors", "reset", "random": ;
+      "workload", "tables", "restart", "run_end", "streams", "edges", "errors", "reset", "random", "short": ;
       default: begin
         fail($sformatf("unknown test %s", test));
         finish();
@@ -1918,6 +2181,15 @@
       finish();
     end
   end
+
+  initial begin
+    wait (begun);
+    if (test == "short") begin
+      void'($urandom(seed));
+      test_short();
+      finish();
+    end
+  end
 
   // watchdog on simulated time, in case the clock stops
   initial begin

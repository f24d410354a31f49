--- a/tb/l2c_tb.sv
+++ b/tb/l2c_tb.sv
@@ -95,6 +95,18 @@
     return $ceil(period * 500.0 - 0.001) / 1000.0;
   endfunction
 
+  // Times of each clock's last and next edge
+  real core_edges [2] = '{-1.0, -1.0};
+  real smp_edges [2] = '{-1.0, -1.0};
+  real ring_edges [2] = '{-1.0, -1.0};
+
+  function automatic bit at_edge(real now, real edges [2]);
+    foreach (edges[k]) begin
+      if (now > edges[k] - 0.0005 && now < edges[k] + 0.0005) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   initial begin
     real period;
     if ($value$plusargs("period_ns=%f", period)) begin
@@ -105,8 +117,10 @@
       if (!clk_core && core_stopped) begin
         wait (!core_stopped);
       end
+      core_edges[1] = $realtime + half_period(core_period);
       #(half_period(core_period));
       clk_core = ~clk_core;
+      core_edges[0] = $realtime;
     end
   end
 
@@ -125,8 +139,10 @@
       if (!clk_smp && !(clocks_always || smp_active || smp_tail > 0)) begin
         wait (clocks_always || smp_active || smp_tail > 0);
       end
+      smp_edges[1] = $realtime + half_period(smp_period);
       #(half_period(smp_period));
       clk_smp = ~clk_smp;
+      smp_edges[0] = $realtime;
     end
   end
 
@@ -136,8 +152,10 @@
       if (!clk_ring && !(clocks_always || ring_keep || ring_active || ring_tail > 0)) begin
         wait (clocks_always || ring_keep || ring_active || ring_tail > 0);
       end
+      ring_edges[1] = $realtime + half_period(ring_period);
       #(half_period(ring_period));
       clk_ring = ~clk_ring;
+      ring_edges[0] = $realtime;
     end
   end
 
@@ -162,6 +180,18 @@
     repeat (cycles) @(posedge clk_core);
   endtask
 
+  // Resets change 1 ps or more away from every clock edge. In the time step of an edge the
+  // simulator may run the change before or after the processes of that edge, which then count
+  // the edge in or out of the reset in either order.
+  task automatic step_off_edges();
+    real now;
+    now = $realtime;
+    while (at_edge(now, core_edges) || at_edge(now, smp_edges) || at_edge(now, ring_edges)) begin
+      #0.001;
+      now = $realtime;
+    end
+  endtask
+
   task automatic stop_core_clock();
     core_stopped = 1'b1;
     @(negedge clk_core);
@@ -219,28 +249,30 @@
   int core_ack_edges = 100;       // clk_smp edges since rst_core_n fell
   int core_request_edges = 100;   // clk_core edges since the core release and the sample half's acknowledge
 
+  // The counts change as flops do, so that a process of the other clock on the same edge reads
+  // them as the design's synchronizers read the other half: as they were before the edge.
   always @(negedge rst_smp_n or negedge rst_core_n) begin
-    smp_since_release = 0;
+    smp_since_release <= 0;
   end
 
   always @(negedge rst_smp_n) begin
-    smp_ack_edges = 0;
+    smp_ack_edges <= 0;
   end
 
   always @(negedge rst_core_n) begin
-    core_ack_edges = 0;
-    core_request_edges = 0;
+    core_ack_edges <= 0;
+    core_request_edges <= 0;
   end
 
   always @(posedge clk_core) begin
-    smp_ack_edges = saturate(smp_ack_edges);
-    core_request_edges = (rst_core_n && core_ack_edges >= 3) ? saturate(core_request_edges) : 0;
+    smp_ack_edges <= saturate(smp_ack_edges);
+    core_request_edges <= (rst_core_n && core_ack_edges >= 3) ? saturate(core_request_edges) : 0;
   end
 
   always @(posedge clk_smp) begin
-    core_ack_edges = saturate(core_ack_edges);
-    smp_since_release = (rst_smp_n && rst_core_n && smp_ack_edges >= 3 && core_request_edges >= 5)
-                        ? saturate(smp_since_release) : 0;
+    core_ack_edges <= saturate(core_ack_edges);
+    smp_since_release <= (rst_smp_n && rst_core_n && smp_ack_edges >= 3 && core_request_edges >= 5)
+                         ? saturate(smp_since_release) : 0;
   end
 
   always @(negedge clk_smp) begin
@@ -253,7 +285,7 @@
       samples[smp_count] = value;
       smp_data = value;
       smp_strobe = 1'b1;
-      smp_count++;
+      smp_count <= smp_count + 1;
     end else begin
       smp_strobe = 1'b0;
     end
@@ -1139,6 +1171,7 @@
     always_before = clocks_always;
     clocks_always = 1'b1;
     judging = 1'b0;
+    step_off_edges();
     rst_core_n = 1'b0;
     rst_smp_n = 1'b0;
     rst_ring_n = 1'b0;
@@ -1150,6 +1183,7 @@
     #(hold / 2.0);
     model_reset();
     smp_count = 0;
+    step_off_edges();
     rst_core_n = 1'b1;
     rst_smp_n = 1'b1;
     rst_ring_n = 1'b1;
@@ -1819,11 +1853,13 @@
 
     epoch_high++;
     #(smp_period * 0.37);
+    step_off_edges();
     rst_smp_n = 1'b0;
     #(length);
     count_before = smp_count;
     smp_limit = count_before + 16;
     smp_feed = 1'b1;
+    step_off_edges();
     rst_smp_n = 1'b1;
     waited = 0;
     while (smp_count < count_before + 16 && waited < 200000) begin
@@ -1863,6 +1899,7 @@
       @(negedge clk_ring);
       if (!write_in_flight && k == 3) begin
         #(ring_period * 0.3);
+        step_off_edges();
         rst_ring_n = 1'b0;
       end
     end
@@ -1878,9 +1915,11 @@
       end
       repeat (3) @(posedge clk_ring);
       #(ring_period * 0.3);
+      step_off_edges();
       rst_ring_n = 1'b0;
     end
     #(length);
+    step_off_edges();
     rst_ring_n = 1'b1;
 
     // The synchronizer takes two edges, and the next packet's first byte meets the third
@@ -1946,9 +1985,11 @@
     end
 
     #(2.0 * ring_period);
+    step_off_edges();
     rst_core_n = 1'b0;
     smp_count = 0;
     #(0.6);
+    step_off_edges();
     rst_core_n = 1'b1;
     model_reset();
     waited = 0;
@@ -1980,10 +2021,12 @@
     win = make_window(60, 0, 1, 0, random_code(0, 0), 32'd0, 22'd0, 32'h4000_0000);
     records = aid_records;
     asserted = $realtime;
+    step_off_edges();
     rst_core_n = 1'b0;
     smp_count = 0;
     if (length < core_period) begin
       #(length);
+      step_off_edges();
       rst_core_n = 1'b1;
     end
 
@@ -2003,6 +2046,7 @@
       if ($realtime < asserted + length) begin
         #(asserted + length - $realtime);
       end
+      step_off_edges();
       rst_core_n = 1'b1;
     end
     model_reset();
@@ -2121,9 +2165,11 @@
     for (int c = 0; c < CHANNELS; c++) begin
       write_word5(c, {48'd0, 14'd0, MODE_SEARCH});
     end
+    step_off_edges();
     rst_core_n = 1'b0;
     smp_count = 0;
     #(100.0);
+    step_off_edges();
     rst_core_n = 1'b1;
     model_reset();
     core_wait(10);
@@ -2203,9 +2249,11 @@
     kept = smp_count - smp_count % 64;
     epoch_high++;
     if (clock_stopped) stop_core_clock();
+    step_off_edges();
     rst_smp_n = 1'b0;
     feed_start(smp_count + 16);
     repeat (20) @(posedge clk_smp);
+    step_off_edges();
     rst_smp_n = 1'b1;
     if (clock_stopped) begin
       repeat (800) @(posedge clk_smp);
@@ -2226,9 +2274,11 @@
   task automatic core_reset_quiet();
     smp_feed = 1'b0;
     clocks_always = 1'b1;
+    step_off_edges();
     rst_core_n = 1'b0;
     smp_count = 0;
     #(20.0 * core_period);
+    step_off_edges();
     rst_core_n = 1'b1;
     model_reset();
     core_wait(20);
@@ -2244,10 +2294,12 @@
     stop_core_clock();
     feed_start(smp_count + 8 * (4 + 20));
     wait (smp_count == smp_limit);
+    step_off_edges();
     rst_core_n = 1'b0;
     smp_count = 0;
     feed_start(16);
     repeat (200) @(posedge clk_smp);
+    step_off_edges();
     rst_core_n = 1'b1;
     repeat (200) @(posedge clk_smp);
     core_stopped = 1'b0;
@@ -2881,6 +2933,7 @@
   // MAIN
   initial begin
     int timeout_us;
+    real core_ns;
     rst_core_n = 1'b0;
     rst_smp_n = 1'b0;
     rst_ring_n = 1'b0;
@@ -2913,8 +2966,13 @@
       $display("clk_smp fast period %0.3f ns", fast_smp);
     end
     void'($value$plusargs("case_dir=%s", case_dir));
+    // The fills keep the ratio of clocks of 900 MHz at any core period. With clk_core more than
+    // five times slower than clk_smp the sample FIFO loses entries, and at a whole number of core
+    // cycles per entry the entries always meet the buffer's write slot in the same phase.
     if ($value$plusargs("fill_smp_ns=%f", fill_smp)) begin
       $display("clk_smp fill period %0.3f ns", fill_smp);
+    end else if (!nominal && $value$plusargs("period_ns=%f", core_ns)) begin
+      fill_smp = 0.225 * core_ns;
     end
     if ($value$plusargs("fast_ring_ns=%f", fast_ring)) begin
       $display("clk_ring fast period %0.3f ns", fast_ring);

diff --git a/rtl/tile/chan_seq.sv b/rtl/tile/chan_seq.sv
index 502b833..358acd0 100644
--- a/rtl/tile/chan_seq.sv
+++ b/rtl/tile/chan_seq.sv
@@ -718,13 +718,29 @@ module chan_seq
   assign done_stamp = current_stamp;
 
   // CHECKS
-  // A check judges the state eight edges after it starts, so that nothing before the first reset
-  // is judged when a simulation starts from random values.
-  assert property (@(posedge clk) disable iff (!rst_n) ##8 ~(writeback_access && (load_issue || command_locked)))
+  // A check judges the state only from the eighth edge after reset, so that nothing before the
+  // first reset is judged when a simulation starts from random values. The edges are counted,
+  // because a ##8 delay starts a thread in every cycle and costs far more simulation time. The
+  // count is kept from synthesis and starts at 0, so a random start opens no check early.
+`ifndef SYNTHESIS
+  logic [3:0] edges_since_reset = '0;   // saturates at 8
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      edges_since_reset <= '0;
+    end else if (edges_since_reset != 4'd8) begin
+      edges_since_reset <= edges_since_reset + 4'd1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   edges_since_reset == 4'd8 |-> ~(writeback_access && (load_issue || command_locked)))
     else $error("context write-back meets another access");
-  assert property (@(posedge clk) disable iff (!rst_n) ##8 ~(data_start && current_held && ~handover))
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   edges_since_reset == 4'd8 |-> ~(data_start && current_held && ~handover))
     else $error("pass starts before the previous one is handed to the dump unit");
-  assert property (@(posedge clk) disable iff (!rst_n) ##8 ~(data_start && ~next_requested))
+  assert property (@(posedge clk) disable iff (!rst_n) edges_since_reset == 4'd8 |-> ~(data_start && ~next_requested))
     else $error("pass starts without its requests");
+`endif
 
 endmodule
diff --git a/rtl/tile/dump_unit.sv b/rtl/tile/dump_unit.sv
index 426edd2..07cbba6 100644
--- a/rtl/tile/dump_unit.sv
+++ b/rtl/tile/dump_unit.sv
@@ -313,9 +313,23 @@ module dump_unit
   end
 
   // CHECKS
-  // A check judges the state eight edges after it starts, so that nothing before the first reset
-  // is judged when a simulation starts from random values.
-  assert property (@(posedge clk) disable iff (!rst_n) ##8 ~(acc_last && sums_pending))
+  // A check judges the state only from the eighth edge after reset, so that nothing before the
+  // first reset is judged when a simulation starts from random values. The edges are counted,
+  // because a ##8 delay starts a thread in every cycle and costs far more simulation time. The
+  // count is kept from synthesis and starts at 0, so a random start opens no check early.
+`ifndef SYNTHESIS
+  logic [3:0] edges_since_reset = '0;   // saturates at 8
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      edges_since_reset <= '0;
+    end else if (edges_since_reset != 4'd8) begin
+      edges_since_reset <= edges_since_reset + 4'd1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n) edges_since_reset == 4'd8 |-> ~(acc_last && sums_pending))
     else $error("pass sums complete while the previous sums wait for the dump");
+`endif
 
 endmodule
diff --git a/rtl/tile/replay_in.sv b/rtl/tile/replay_in.sv
index 88e56cd..7f9e152 100644
--- a/rtl/tile/replay_in.sv
+++ b/rtl/tile/replay_in.sv
@@ -155,15 +155,29 @@ module replay_in (
   end
 
   // CHECKS
-  // A check judges the state eight edges after it starts, so that nothing before the first reset
-  // is judged when a simulation starts from random values. The replay source drops the words in
-  // flight when it enters reset, while a running pass goes on until rst_n, so the checks stop
-  // one cycle earlier, with rst_port_n.
+  // A check judges the state only from the eighth edge after reset, so that nothing before the
+  // first reset is judged when a simulation starts from random values. The edges are counted,
+  // because a ##8 delay starts a thread in every cycle and costs far more simulation time. The
+  // count is kept from synthesis and starts at 0, so a random start opens no check early.
+  // The replay source drops the words in flight when it enters reset, while a running pass goes
+  // on until rst_n, so the checks stop one cycle earlier, with rst_port_n.
+`ifndef SYNTHESIS
+  logic [3:0] edges_since_reset = '0;   // saturates at 8
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !rst_port_n) begin
+      edges_since_reset <= '0;
+    end else if (edges_since_reset != 4'd8) begin
+      edges_since_reset <= edges_since_reset + 4'd1;
+    end
+  end
+
   assert property (@(posedge clk) disable iff (!rst_n || !rst_port_n)
-                   ##8 ~(running && valid_q && running_cycle[2:0] != 3'd0))
+                   edges_since_reset == 4'd8 |-> ~(running && valid_q && running_cycle[2:0] != 3'd0))
     else $error("replay word out of step with the pass");
   assert property (@(posedge clk) disable iff (!rst_n || !rst_port_n)
-                   ##8 ~(running && running_cycle[2:0] == 3'd0 && ~valid_q))
+                   edges_since_reset == 4'd8 |-> ~(running && running_cycle[2:0] == 3'd0 && ~valid_q))
     else $error("replay word missing during a pass");
+`endif
 
 endmodule
diff --git a/rtl/tile/replica_gen.sv b/rtl/tile/replica_gen.sv
index f3e561e..71fe2ae 100644
--- a/rtl/tile/replica_gen.sv
+++ b/rtl/tile/replica_gen.sv
@@ -152,13 +152,30 @@ module replica_gen
     $fatal(1, "pre-roll of %0d cycles is short of column %0d", PREROLL, COLUMNS - 1);
   end
 
-  // A check judges the state eight edges after it starts, so that nothing before the first reset
-  // is judged when a simulation starts from random values.
-  assert property (@(posedge clk) disable iff (!rst_n) ##8 ~(preroll_active[0] && preroll_active[1]))
+  // A check judges the state only from the eighth edge after reset, so that nothing before the
+  // first reset is judged when a simulation starts from random values. The edges are counted,
+  // because a ##8 delay starts a thread in every cycle and costs far more simulation time. The
+  // count is kept from synthesis and starts at 0, so a random start opens no check early.
+`ifndef SYNTHESIS
+  logic [3:0] edges_since_reset = '0;   // saturates at 8
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      edges_since_reset <= '0;
+    end else if (edges_since_reset != 4'd8) begin
+      edges_since_reset <= edges_since_reset + 4'd1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   edges_since_reset == 4'd8 |-> ~(preroll_active[0] && preroll_active[1]))
     else $error("both generators pre-roll at once");
-  assert property (@(posedge clk) disable iff (!rst_n) ##8 ~(preroll && ~multiples_ready[preroll_generator]))
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   edges_since_reset == 4'd8 |-> ~(preroll && ~multiples_ready[preroll_generator]))
     else $error("pre-roll before the code frequency multiples are ready");
-  assert property (@(posedge clk) disable iff (!rst_n) ##8 ~(run_valid && preroll_active[run_generator]))
+  assert property (@(posedge clk) disable iff (!rst_n)
+                   edges_since_reset == 4'd8 |-> ~(run_valid && preroll_active[run_generator]))
     else $error("generator runs a pass during its pre-roll");
+`endif
 
 endmodule
diff --git a/rtl/top/evt_router.sv b/rtl/top/evt_router.sv
index fdfbcf4..d4efcae 100644
--- a/rtl/top/evt_router.sv
+++ b/rtl/top/evt_router.sv
@@ -300,28 +300,42 @@ module evt_router
     assign rsp_data[t] = in_data;
 
     // FRAMING CHECKS
-    // A check judges the state eight edges after it starts, so that nothing before the first
-    // reset is judged when a simulation starts from random values. The decode counts each record
-    // by the length of its type, so a record that is too long or too short shows up as a word
-    // without a known type where the next header is due, or as bits set in a field that the
-    // tile always sends as 0. The pacing check has no delay, because Verilator misjudges $past
-    // behind one. The tile leaves reset after this side, so its first cycles are judged safely.
+    // The decode counts each record by the length of its type, so a record that is too long or
+    // too short shows up as a word without a known type where the next header is due, or as bits
+    // set in a field that the tile always sends as 0. These checks judge the state only from the
+    // eighth edge after reset, so that nothing before the first reset is judged when a simulation
+    // starts from random values. The edges are counted, because a ##8 delay starts a thread in
+    // every cycle and costs far more simulation time. The count is kept from synthesis and starts
+    // at 0, so a random start opens no check early. The pacing check does not wait, since the tile
+    // leaves reset after this side and its first cycles are judged safely.
     assert property (@(posedge clk) disable iff (!rst_n) ~(evt_valid[t] && $past(evt_valid[t])))
       else $error("tile %0d shows event words in two cycles in a row", t);
+`ifndef SYNTHESIS
+    logic [3:0] edges_since_reset = '0;   // saturates at 8
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        edges_since_reset <= '0;
+      end else if (edges_since_reset != 4'd8) begin
+        edges_since_reset <= edges_since_reset + 4'd1;
+      end
+    end
+
     assert property (@(posedge clk) disable iff (!rst_n)
-                     ##8 ~(header && kind_in == KIND_OTHER))
+                     edges_since_reset == 4'd8 |-> ~(header && kind_in == KIND_OTHER))
       else $error("tile %0d event header of unknown type %0d", t, in_data[31:28]);
     assert property (@(posedge clk) disable iff (!rst_n)
-                     ##8 ~(header && kind_in != KIND_READ
-                           && (in_data[27:24] > 4'(TILE_CHANNELS - 1) || in_data[22:20] != 3'd0)))
+                     edges_since_reset == 4'd8 |-> ~(header && kind_in != KIND_READ
+                       && (in_data[27:24] > 4'(TILE_CHANNELS - 1) || in_data[22:20] != 3'd0)))
       else $error("tile %0d event header 0x%08h with a bad channel or reserved bits", t, in_data);
     assert property (@(posedge clk) disable iff (!rst_n)
-                     ##8 ~(track_done && in_data[31:15] != '0))
+                     edges_since_reset == 4'd8 |-> ~(track_done && in_data[31:15] != '0))
       else $error("tile %0d tracking record ends on word 0x%08h", t, in_data);
     assert property (@(posedge clk) disable iff (!rst_n)
-                     ##8 ~(data && kind == KIND_SEARCH && number == 3'd2
-                           && (in_data[31:13] != '0 || in_data[7:6] != 2'd0)))
+                     edges_since_reset == 4'd8 |-> ~(data && kind == KIND_SEARCH && number == 3'd2
+                       && (in_data[31:13] != '0 || in_data[7:6] != 2'd0)))
       else $error("tile %0d search record with peak place 0x%08h", t, in_data);
+`endif
   end
 
   // LOOP ENGINE, TILES IN TURN

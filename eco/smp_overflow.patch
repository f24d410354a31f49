diff -ruN a/rtl/top/buf_writer.sv b/rtl/top/buf_writer.sv
--- a/rtl/top/buf_writer.sv
+++ b/rtl/top/buf_writer.sv
@@ -14,7 +14,8 @@
   // FIFO
   input  logic [2:0]       wr_gray,
   output logic [2:0]       rd_gray,
-  input  logic [3:0][33:0] entries,
+  input  logic [3:0][31:0] entries,
+  input  logic [15:0]      drop_gray,         // Gray count of entries lost by the write half
 
   // BUFFER WRITE
   input  logic             slot_odd,
@@ -92,7 +93,7 @@
   end
 
   // SAMPLE COUNT
-  logic [33:0] entry;
+  logic [31:0] entry;
   logic [28:0] entry_count;                   // sample count / 8
   logic [2:0]  slot;
 
@@ -111,16 +112,34 @@
     end
   end
 
-  // SMP_OVERFLOW saturates at 0xFFFF.
-  logic [16:0] overflow_sum;
+  // SMP_OVERFLOW
+  // The write half's Gray count returns to 0 in a core reset before the acknowledge that lets
+  // this half run, so it is taken over only while running. Its binary value takes four levels
+  // of XOR, where a chain of fifteen would fill the clock period.
+  logic [15:0] drop_gray_sync;
+  logic [15:0] drop_half;
+  logic [15:0] drop_quarter;
+  logic [15:0] drop_eighth;
+  logic [15:0] drop_count;
 
-  assign overflow_sum = 17'(overflow) + 17'(entry[33:32]);
+  cdc_sync #(.WIDTH(16)) u_drop_sync (
+    .clk       (clk),
+    .rst_n     (rst_port_n),
+    .test_mode (test_mode),
+    .d         (drop_gray),
+    .q         (drop_gray_sync)
+  );
+
+  assign drop_half = drop_gray_sync ^ (drop_gray_sync >> 1);
+  assign drop_quarter = drop_half ^ (drop_half >> 2);
+  assign drop_eighth = drop_quarter ^ (drop_quarter >> 4);
+  assign drop_count = drop_eighth ^ (drop_eighth >> 8);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overflow <= '0;
-    end else if (pop) begin
-      overflow <= overflow_sum[15:0] | {16{overflow_sum[16]}};
+    end else if (run) begin
+      overflow <= drop_count;
     end
   end
 
diff -ruN a/rtl/top/l2c_corr.sv b/rtl/top/l2c_corr.sv
--- a/rtl/top/l2c_corr.sv
+++ b/rtl/top/l2c_corr.sv
@@ -82,7 +82,8 @@
   // SAMPLE PATH
   logic [2:0]       wr_gray;
   logic [2:0]       rd_gray;
-  logic [3:0][33:0] fifo_entries;
+  logic [3:0][31:0] fifo_entries;
+  logic [15:0]      fifo_drop_gray;
   logic             slot_odd;
   logic             wr_en;
   logic [1:0]       wr_bank;
@@ -106,7 +107,8 @@
     .smp_strobe      (smp_strobe),
     .wr_gray         (wr_gray),
     .rd_gray         (rd_gray),
-    .entries         (fifo_entries)
+    .entries         (fifo_entries),
+    .drop_gray       (fifo_drop_gray)
   );
 
   buf_writer u_buf_writer (
@@ -121,6 +123,7 @@
     .wr_gray         (wr_gray),
     .rd_gray         (rd_gray),
     .entries         (fifo_entries),
+    .drop_gray       (fifo_drop_gray),
     .slot_odd        (slot_odd),
     .wr_en           (wr_en),
     .wr_bank         (wr_bank),
diff -ruN a/rtl/top/smp_front.sv b/rtl/top/smp_front.sv
--- a/rtl/top/smp_front.sv
+++ b/rtl/top/smp_front.sv
@@ -18,7 +18,8 @@
   // FIFO
   output logic [2:0]       wr_gray,           // published write pointer
   input  logic [2:0]       rd_gray,           // published read pointer, from clk_core
-  output logic [3:0][33:0] entries            // {drops before the entry, eight samples}
+  output logic [3:0][31:0] entries,           // eight samples each
+  output logic [15:0]      drop_gray          // published Gray count of lost entries
 );
 
   // RESETS
@@ -127,20 +128,36 @@
   end
 
   // OVERFLOW
-  logic [1:0] drops;                          // entries lost since the last one written, saturating
+  // Each entry lost to a full FIFO steps a Gray count, saturating at 0xFFFF, which the read half
+  // takes through its synchronizer as SMP_OVERFLOW. The count is kept here in full, because the
+  // FIFO fills only while clk_core is stopped or slowed, when the read half cannot follow it.
+  // Like the write pointer, it keeps its value through this domain's own reset and returns to 0
+  // only in a core reset, which clears SMP_OVERFLOW too.
+  logic [15:0] drop_half;
+  logic [15:0] drop_quarter;
+  logic [15:0] drop_eighth;
+  logic [15:0] drop_count;                    // binary value of drop_gray
+  logic [15:0] drop_next;
+
+  assign drop_half = drop_gray ^ (drop_gray >> 1);
+  assign drop_quarter = drop_half ^ (drop_half >> 2);
+  assign drop_eighth = drop_quarter ^ (drop_quarter >> 4);
+  assign drop_count = drop_eighth ^ (drop_eighth >> 8);
+
+  assign drop_next = drop_count + 16'(drop_count != 16'hFFFF);
 
   always_ff @(posedge clk) begin
-    if (!active || write) begin
-      drops <= '0;
-    end else if (entry_done) begin
-      drops <= drops + 2'(drops != 2'd3);
+    if (core_reset) begin
+      drop_gray <= '0;
+    end else if (active && entry_done && full) begin
+      drop_gray <= drop_next ^ (drop_next >> 1);
     end
   end
 
   // ENTRIES
   for (genvar i = 0; i < 4; i++) begin : g_entry
     logic        entry_clk;
-    logic [33:0] entry;
+    logic [31:0] entry;
 
     clk_gate u_gate (
       .clk       (clk),
@@ -150,7 +167,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      entry <= {drops, sample_q, pack_data};
+      entry <= {sample_q, pack_data};
     end
 
     assign entries[i] = entry;

diff --git a/rtl/mrc_cfg.v b/rtl/mrc_cfg.v
--- a/rtl/mrc_cfg.v
+++ b/rtl/mrc_cfg.v
@@ -186,6 +186,8 @@
   end
 
   // status, an event wins over a clear in the same cycle
+  // A partition also holds a disabled remote's misaligned bit while it takes the remote's power back,
+  // which is no drop.
   reg [3:0] skipped_any;
 
   always @* begin
@@ -203,7 +205,7 @@
       status_skipped <= 4'd0;
       status_bad <= 1'b0;
     end else begin
-      status_misaligned <= (status_misaligned & ~status_clear[15:0]) | misaligned;
+      status_misaligned <= (status_misaligned & ~status_clear[15:0]) | (misaligned & remote_en);
       status_skipped <= (status_skipped & ~status_clear[19:16]) | skipped_any;
       status_bad <= (status_bad && !status_clear[20]) || bad_event;
     end
diff --git a/rtl/mrc_wstore.v b/rtl/mrc_wstore.v
--- a/rtl/mrc_wstore.v
+++ b/rtl/mrc_wstore.v
@@ -231,8 +231,10 @@
   // A remote enabled anew loses the weights prefetched before at once, and a dropped remote once their
   // power is taken back, since a partition with no joined remote makes no prefetch before the first rb
   // of its join.
+  // A remote enabled again before its power is taken back keeps its weights until then, since the
+  // correction reads them.
   wire [3:0] enabled_anew = remote_en & ~remote_en_previous;
-  wire [3:0] next_clear = enabled_anew | (fix_done ? fix_remotes : 4'd0);
+  wire [3:0] next_clear = (enabled_anew & ~fix_hold) | (fix_done ? fix_remotes : 4'd0);
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -257,12 +259,13 @@
     end
   endgenerate
 
-  // A drop takes the dropped remotes' power back from every rb whose power was sent before it. Once
+  // A drop, or the disable of a joined remote, takes the remote's power back from every rb whose power
+  // was sent before it. Once
   // the lanes have been idle for 16 cycles, so that every re read before the hold has passed the top's
   // switch of gain, and the reads are done, one pass per carrier slot sums the power of the dropped
   // remotes' prefetched weights, d, and sends (2^26 - d), three times (2^26 - 1) and 3, which the top's
-  // power accumulator, 28 bits wide, adds to 2^28 - d. The dropped remotes are held on pcfg_misaligned
-  // until then, which holds the combiner's reads, so no rb starts before its power is whole.
+  // power accumulator, 28 bits wide, adds to 2^28 - d. The remotes are held on pcfg_misaligned until
+  // then, which holds the combiner's reads, so no rb starts before its power is whole.
   reg  [3:0] fix_pending;
   reg  [3:0] fix_remotes;
   reg        fix_active;
@@ -275,6 +278,7 @@
   reg        reading_seen;
   reg  [3:0] fix_quiet;
 
+  wire [3:0] disabled = remote_en_previous & ~remote_en & joined;
   wire fix_idle = !command_read && !issue_valid && !data_valid && !power_busy && !square_valid && !term_valid;
   wire fix_start = !fix_active && fix_pending != 4'd0 && fix_quiet == 4'd15 && prefetch_request == {LANES{1'b0}} && fix_idle;
 
@@ -300,7 +304,7 @@
       fix_launch <= 1'b0;
       fix_done <= 1'b0;
     end else begin
-      fix_pending <= (fix_start ? 4'd0 : fix_pending) | dropped;
+      fix_pending <= (fix_start ? 4'd0 : fix_pending) | dropped | disabled;
       fix_launch <= 1'b0;
       fix_done <= 1'b0;
       if (fix_start) begin
@@ -320,7 +324,7 @@
     end
   end
 
-  assign fix_hold = fix_pending | ((fix_active || fix_done) ? fix_remotes : 4'd0);
+  assign fix_hold = fix_pending | disabled | ((fix_active || fix_done) ? fix_remotes : 4'd0);
 
   // power of the next rb, one remote per cycle, accumulated in the output register
   reg        power_busy;

diff --git a/rtl/mrc_part.v b/rtl/mrc_part.v
index 3715b7a..f1c30e1 100644
--- a/rtl/mrc_part.v
+++ b/rtl/mrc_part.v
@@ -132,6 +132,7 @@ module mrc_part #(
   wire [96*LANES-1:0]  write_data;
   wire [LANES-1:0]     write_grant;
   wire [192*LANES-1:0] next_weight;
+  wire [3:0]           fix_hold;
 
   mrc_wstore #(
     .LANES (LANES)
@@ -141,6 +142,7 @@ module mrc_part #(
     .joined           (joined),
     .remote_en        (remote_en),
     .dropped          (dropped),
+    .reading          (|lane_busy),
     .prefetch_request (prefetch_request),
     .prefetch_slot    (prefetch_slot),
     .prefetch_rb      (prefetch_rb),
@@ -155,7 +157,8 @@ module mrc_part #(
     .pwr_valid        (pwr_valid),
     .pwr_carrier      (pwr_carrier),
     .pwr_wvalid       (pwr_wvalid),
-    .pwr_data         (pwr_data)
+    .pwr_data         (pwr_data),
+    .fix_hold         (fix_hold)
   );
 
   // lanes, each behind its own clock gate
@@ -247,7 +250,7 @@ module mrc_part #(
       pcfg_skipped <= 4'd0;
     end else begin
       pcfg_joined <= joined;
-      pcfg_misaligned <= dropped;
+      pcfg_misaligned <= dropped | fix_hold;
       pcfg_skipped <= skipped_carrier;
     end
   end
diff --git a/rtl/mrc_top.v b/rtl/mrc_top.v
index 0d7aef1..8a94958 100644
--- a/rtl/mrc_top.v
+++ b/rtl/mrc_top.v
@@ -74,6 +74,8 @@ module mrc_top (
   wire [15:0] out_scale;
   wire [15:0] joined;
   wire [15:0] misaligned;
+  // a partition holds its dropped remotes on pcfg_misaligned until it has taken their power back
+  wire drop_hold = |misaligned;
   wire [15:0] skipped;
   wire [1:0] recip_request;
   wire recip_write;
@@ -288,7 +290,7 @@ module mrc_top (
     .align_pend(align_pend),
     .align_ready(align_ready),
     .align_head(align_head),
-    .room(room),
+    .room(room && !drop_hold),
     .line_busy(line_busy),
     .commit_eligible(commit_eligible),
     .commit_pending(commit_pending),
diff --git a/rtl/mrc_wstore.v b/rtl/mrc_wstore.v
index 1ca7d9a..65a5335 100644
--- a/rtl/mrc_wstore.v
+++ b/rtl/mrc_wstore.v
@@ -6,6 +6,7 @@ module mrc_wstore #(
   input      [3:0]            joined,
   input      [3:0]            remote_en,
   input      [3:0]            dropped,
+  input                       reading,
   input      [LANES-1:0]      prefetch_request,
   input      [LANES-1:0]      prefetch_slot,
   input      [7*LANES-1:0]    prefetch_rb,
@@ -20,7 +21,8 @@ module mrc_wstore #(
   output reg [LANES-1:0]      pwr_valid,
   output reg [2*LANES-1:0]    pwr_carrier,
   output reg [LANES-1:0]      pwr_wvalid,
-  output reg [26*LANES-1:0]   pwr_data
+  output reg [26*LANES-1:0]   pwr_data,
+  output     [3:0]            fix_hold
 );
 
   integer l;
@@ -52,7 +54,7 @@ module mrc_wstore #(
       end
     end
     for (l = LANES - 1; l >= 0; l = l - 1) begin
-      if (prefetch_request[l] && prefetch_spacing == 3'd0) begin
+      if (prefetch_request[l] && prefetch_spacing == 3'd0 && !fix_active) begin
         access = 1'b1;
         access_write = 1'b0;
         access_lane = l[0];
@@ -226,8 +228,12 @@ module mrc_wstore #(
 
   reg [23:0] next [0:2*LANES-1][0:3];
 
-  // A remote enabled anew or dropped loses the weights prefetched before, since a partition with no
-  // joined remote makes no prefetch before the first rb of its join.
+  // A remote enabled anew loses the weights prefetched before at once, and a dropped remote once their
+  // power is taken back, since a partition with no joined remote makes no prefetch before the first rb
+  // of its join.
+  wire [3:0] enabled_anew = remote_en & ~remote_en_previous;
+  wire [3:0] next_clear = enabled_anew | (fix_done ? fix_remotes : 4'd0);
+
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (l = 0; l < 2 * LANES; l = l + 1)
@@ -240,7 +246,7 @@ module mrc_wstore #(
       end
       for (l = 0; l < 2 * LANES; l = l + 1)
         for (r = 0; r < 4; r = r + 1)
-          if (clear[r])
+          if (next_clear[r])
             next[l][r] <= 24'd0;
     end
   end
@@ -251,6 +257,71 @@ module mrc_wstore #(
     end
   endgenerate
 
+  // A drop takes the dropped remotes' power back from every rb whose power was sent before it. Once
+  // the lanes have been idle for 16 cycles, so that every re read before the hold has passed the top's
+  // switch of gain, and the reads are done, one pass per carrier slot sums the power of the dropped
+  // remotes' prefetched weights, d, and sends (2^26 - d), three times (2^26 - 1) and 3, which the top's
+  // power accumulator, 28 bits wide, adds to 2^28 - d. The dropped remotes are held on pcfg_misaligned
+  // until then, which holds the combiner's reads, so no rb starts before its power is whole.
+  reg  [3:0] fix_pending;
+  reg  [3:0] fix_remotes;
+  reg        fix_active;
+  reg  [1:0] fix_index;
+  reg        fix_launch;
+  reg  [2:0] fix_packets;
+  reg        fix_nonzero;
+  reg        fix_done;
+  reg        power_fix;
+  reg        reading_seen;
+  reg  [3:0] fix_quiet;
+
+  wire fix_idle = !command_read && !issue_valid && !data_valid && !power_busy && !square_valid && !term_valid;
+  wire fix_start = !fix_active && fix_pending != 4'd0 && fix_quiet == 4'd15 && prefetch_request == {LANES{1'b0}} && fix_idle;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reading_seen <= 1'b0;
+      fix_quiet <= 4'd0;
+    end else begin
+      reading_seen <= reading;
+      if (reading_seen)
+        fix_quiet <= 4'd0;
+      else if (fix_quiet != 4'd15)
+        fix_quiet <= fix_quiet + 4'd1;
+    end
+  end
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fix_pending <= 4'd0;
+      fix_remotes <= 4'd0;
+      fix_active <= 1'b0;
+      fix_index <= 2'd0;
+      fix_launch <= 1'b0;
+      fix_done <= 1'b0;
+    end else begin
+      fix_pending <= (fix_start ? 4'd0 : fix_pending) | dropped;
+      fix_launch <= 1'b0;
+      fix_done <= 1'b0;
+      if (fix_start) begin
+        fix_active <= 1'b1;
+        fix_remotes <= fix_pending;
+        fix_index <= 2'd0;
+        fix_launch <= 1'b1;
+      end else if (fix_active && fix_packets == 3'd1) begin
+        if (fix_index == 2 * LANES - 1) begin
+          fix_active <= 1'b0;
+          fix_done <= 1'b1;
+        end else begin
+          fix_index <= fix_index + 2'd1;
+          fix_launch <= 1'b1;
+        end
+      end
+    end
+  end
+
+  assign fix_hold = fix_pending | ((fix_active || fix_done) ? fix_remotes : 4'd0);
+
   // power of the next rb, one remote per cycle, accumulated in the output register
   reg        power_busy;
   reg [1:0]  power_remote;
@@ -262,9 +333,15 @@ module mrc_wstore #(
     if (!rst_n) begin
       power_busy <= 1'b0;
       power_remote <= 2'd0;
+      power_fix <= 1'b0;
     end else if (data_valid) begin
       power_busy <= 1'b1;
       power_remote <= 2'd0;
+      power_fix <= 1'b0;
+    end else if (fix_launch) begin
+      power_busy <= 1'b1;
+      power_remote <= 2'd0;
+      power_fix <= 1'b1;
     end else if (power_busy) begin
       power_busy <= power_remote != 2'd3;
       power_remote <= power_remote + 2'd1;
@@ -276,6 +353,10 @@ module mrc_wstore #(
       power_lane <= data_lane;
       power_slot <= data_slot;
       power_wvalid <= |data_gate;
+    end else if (fix_launch) begin
+      power_lane <= (LANES == 2) ? fix_index[1] : 1'b0;
+      power_slot <= fix_index[0];
+      power_wvalid <= 1'b0;
     end
   end
 
@@ -294,7 +375,7 @@ module mrc_wstore #(
   always @(posedge clk) begin
     square_first <= power_remote == 2'd0;
     square_last <= power_remote == 2'd3;
-    square_weight <= next[2 * power_lane + power_slot][power_remote];
+    square_weight <= (power_fix && !fix_remotes[power_remote]) ? 24'd0 : next[2 * power_lane + power_slot][power_remote];
   end
 
   reg        term_valid;
@@ -323,6 +404,23 @@ module mrc_wstore #(
   always @(posedge clk) begin
     if (term_valid)
       pwr_data[26 * power_lane +: 26] <= power_sum;
+    else if (fix_packets == 3'd5)
+      pwr_data[26 * power_lane +: 26] <= ~pwr_data[26 * power_lane +: 26] + 26'd1;
+    else if (fix_packets != 3'd0)
+      pwr_data[26 * power_lane +: 26] <= !fix_nonzero ? 26'd0 : (fix_packets == 3'd1) ? 26'd3 : {26{1'b1}};
+  end
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fix_packets <= 3'd0;
+      fix_nonzero <= 1'b0;
+    end else if (term_valid && term_last && power_fix) begin
+      fix_packets <= 3'd5;
+    end else if (fix_packets != 3'd0) begin
+      fix_packets <= fix_packets - 3'd1;
+      if (fix_packets == 3'd5)
+        fix_nonzero <= pwr_data[26 * power_lane +: 26] != 26'd0;
+    end
   end
 
   always @(posedge clk or negedge rst_n) begin
@@ -332,8 +430,11 @@ module mrc_wstore #(
       pwr_wvalid <= {LANES{1'b0}};
     end else begin
       pwr_valid <= {LANES{1'b0}};
-      if (term_valid && term_last) begin
+      if (fix_packets != 3'd0)
         pwr_valid[power_lane] <= 1'b1;
+      // a correction's sum is negated in the cycle after it, then sent
+      if (term_valid && term_last) begin
+        pwr_valid[power_lane] <= !power_fix;
         pwr_carrier[2 * power_lane +: 2] <= (LANES == 1) ? {1'b0, power_slot} : {power_slot, power_lane};
         pwr_wvalid[power_lane] <= power_wvalid;
       end

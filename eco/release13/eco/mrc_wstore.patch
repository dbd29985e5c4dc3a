--- a/rtl/mrc_wstore.v
+++ b/rtl/mrc_wstore.v
@@ -226,10 +226,8 @@
 
   reg [23:0] next [0:2*LANES-1][0:3];
 
-  // A remote enabled anew drops the weights prefetched before, since a partition with no joined
-  // remote makes no prefetch before the first rb of its join.
-  wire [3:0] enabled_anew = remote_en & ~remote_en_previous;
-
+  // A remote enabled anew or dropped loses the weights prefetched before, since a partition with no
+  // joined remote makes no prefetch before the first rb of its join.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (l = 0; l < 2 * LANES; l = l + 1)
@@ -242,7 +240,7 @@
       end
       for (l = 0; l < 2 * LANES; l = l + 1)
         for (r = 0; r < 4; r = r + 1)
-          if (enabled_anew[r])
+          if (clear[r])
             next[l][r] <= 24'd0;
     end
   end

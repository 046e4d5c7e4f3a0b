--- rtl/crb_searcher.sv
+++ rtl/crb_searcher.sv
@@ -476,7 +476,7 @@
   always_ff @(posedge clk) begin
     if (rst)
       reseed_count <= '0;
-    else if (reseed_post)
+    else if (reseed_post && reseed_count != 16'hffff)
       reseed_count <= reseed_count + 1'b1;
   end
 

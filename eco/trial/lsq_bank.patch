--- a/rtl/lsq_bank.sv
+++ b/rtl/lsq_bank.sv
@@ -295,8 +295,10 @@
     end
   end
 
-  // Room, counted after this edge
+  // Room, counted after this edge. A flush that meets a store address takes
+  // the room away for one cycle.
   logic [COUNT_WIDTH-1:0] free_count;
+  logic                   store_flushed;
 
   always_comb begin
     free_count = '0;
@@ -307,9 +309,11 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      store_flushed <= 1'b0;
       st_room <= 1'b0;
     end else begin
-      st_room <= free_count >= COUNT_WIDTH'(3);
+      store_flushed <= flush_valid && st_valid;
+      st_room <= free_count >= COUNT_WIDTH'(3) && !store_flushed;
     end
   end
 

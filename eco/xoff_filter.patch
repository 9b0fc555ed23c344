XOFF filter: a second XOFF register and the OR of both in the grant condition

--- a/rtl/grant_stage.sv
+++ b/rtl/grant_stage.sv
@@ -19,16 +19,19 @@
 );
 
   logic        xoff_q;
+  logic        xoff_q2;
   logic [19:0] slack;
 
-  // Register XOFF
+  // Register XOFF, and hold the sample of the cycle before: a lane is
+  // granted only with xoff low at both rising edges that end phases 0 and 1
   always_ff @(posedge clk) begin
-    xoff_q <= xoff;
+    xoff_q  <= xoff;
+    xoff_q2 <= xoff_q;
   end
 
   // Test the tolerance
   assign slack = now + {10'd0, tol} - ts;
-  assign grant = check && eligible && !xoff_q && !slack[19];
+  assign grant = check && eligible && !(xoff_q || xoff_q2) && !slack[19];
 
   // Register the grant
   always_ff @(posedge clk or negedge rst_n) begin

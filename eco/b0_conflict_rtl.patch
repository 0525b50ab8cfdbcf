--- a/rtl/ifu_bank_arbiter.sv
+++ b/rtl/ifu_bank_arbiter.sv
@@ -89,8 +89,22 @@
 
   assign conflict = want0 & want1 & (|(request_pair0 & request_pair1));
 
-  assign grant0 = want0 & ~(conflict & ~older0);
-  assign grant1 = want1 & ~(conflict & older0);
+  // The pipeline whose delivery buffer held fewer packets in the cycle before
+  // wins a conflict. The comparison is registered, so that it reaches the
+  // grant through one gate.
+  logic occupancy_less;
+  logic occupancy_equal;
+  logic first0;
+
+  always_ff @(posedge clk) begin
+    occupancy_less  <= occupancy0 < occupancy1;
+    occupancy_equal <= occupancy0 == occupancy1;
+  end
+
+  assign first0 = occupancy_less | (occupancy_equal & older0);
+
+  assign grant0 = want0 & ~(conflict & ~first0);
+  assign grant1 = want1 & ~(conflict & first0);
 
   assign owner0 = request_pair0 & {8{grant0}};
   assign owner1 = request_pair1 & {8{grant1}};
@@ -107,8 +121,8 @@
   // ---------------------------------------------------------------------------
   // Events
   // ---------------------------------------------------------------------------
-  assign conflict_lost0 = conflict & ~older0;
-  assign conflict_lost1 = conflict & older0;
+  assign conflict_lost0 = conflict & ~first0;
+  assign conflict_lost1 = conflict & first0;
   assign fill_wait      = fill_request & ~fill_grant;
 
 endmodule

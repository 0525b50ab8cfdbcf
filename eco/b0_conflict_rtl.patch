--- a/rtl/ifu_bank_arbiter.sv
+++ b/rtl/ifu_bank_arbiter.sv
@@ -89,8 +89,16 @@
 
   assign conflict = want0 & want1 & (|(request_pair0 & request_pair1));
 
-  assign grant0 = want0 & ~(conflict & ~older0);
-  assign grant1 = want1 & ~(conflict & older0);
+  // The pipeline whose delivery buffer holds fewer packets in this cycle
+  // wins a conflict, the older block on a tie. The comparison of the two
+  // occupancy registers runs beside the age comparison and meets it in the
+  // last gate.
+  logic first0;
+
+  assign first0 = (occupancy0 < occupancy1) | ((occupancy0 == occupancy1) & older0);
+
+  assign grant0 = want0 & ~(conflict & ~first0);
+  assign grant1 = want1 & ~(conflict & first0);
 
   assign owner0 = request_pair0 & {8{grant0}};
   assign owner1 = request_pair1 & {8{grant1}};
@@ -107,8 +115,8 @@
   // ---------------------------------------------------------------------------
   // Events
   // ---------------------------------------------------------------------------
-  assign conflict_lost0 = conflict & ~older0;
-  assign conflict_lost1 = conflict & older0;
+  assign conflict_lost0 = conflict & ~first0;
+  assign conflict_lost1 = conflict & first0;
   assign fill_wait      = fill_request & ~fill_grant;
 
 endmodule

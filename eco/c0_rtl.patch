--- a/rtl/bachata_ifu.sv
+++ b/rtl/bachata_ifu.sv
@@ -183,6 +183,8 @@
   logic         conflict_lost0;
   logic         conflict_lost1;
   logic         fill_wait;
+  logic         occupancy_rule;
+  logic         fill_priority;
 
   // ===========================================================================
   // Fetch target queue
@@ -351,6 +353,8 @@
     .fill_request      (fill_request),
     .fill_pair         (fill_pair),
     .fill_both         (fill_both),
+    .occupancy_rule    (occupancy_rule),
+    .fill_priority     (fill_priority),
     .grant0            (grant[0]),
     .grant1            (grant[1]),
     .fill_grant        (fill_grant),
@@ -523,6 +527,8 @@
     .single_issue    (single_issue),
     .parity_check    (parity_check),
     .parity_inject   (parity_inject),
+    .occupancy_rule  (occupancy_rule),
+    .fill_priority   (fill_priority),
     .conflict_event0 (conflict_lost0),
     .conflict_event1 (conflict_lost1),
     .fill_wait_event (fill_wait),
--- a/rtl/ifu_apb_regs.sv
+++ b/rtl/ifu_apb_regs.sv
@@ -10,6 +10,8 @@
   output logic        single_issue,
   output logic        parity_check,
   output logic        parity_inject,
+  output logic        occupancy_rule,
+  output logic        fill_priority,
   input  logic        conflict_event0,
   input  logic        conflict_event1,
   input  logic        fill_wait_event,
@@ -36,6 +38,7 @@
   localparam logic [2:0] FILL_WAIT     = 3'd4;
   localparam logic [2:0] PARITY_ERRORS = 3'd5;
   localparam logic [2:0] STATUS        = 3'd6;
+  localparam logic [2:0] ARBITRATION   = 3'd7;
 
   // ===========================================================================
   // Crossings
@@ -90,8 +93,8 @@
 
   assign core_in_reset   = ~core_reset_n_apb;
   assign register_index  = apb_paddr[4:2];
-  assign mapped          = (apb_paddr[11:5] == 7'd0) & (register_index != 3'd7);
-  assign read_only       = register_index >= CONFLICT_P0;
+  assign mapped          = apb_paddr[11:5] == 7'd0;
+  assign read_only       = (register_index >= CONFLICT_P0) & (register_index != ARBITRATION);
   assign core_register   = register_index != STATUS;
   assign immediate_error = ~mapped | (apb_pwrite & read_only) | (core_register & core_in_reset);
   assign take            = apb_psel & ~apb_penable;
@@ -157,15 +160,18 @@
   // ===========================================================================
   logic        service;
   logic [3:0]  mode;
+  logic [1:0]  arbitration;
   logic [31:0] counter  [4];
   logic [31:0] snapshot [4];
   logic        write_mode;
+  logic        write_arbitration;
   logic        write_snapshot;
   logic        count_enable;
 
   assign service        = (request_core != acknowledge) & apb_reset_n_core;
   assign write_mode     = service & held_write & (held_register == MODE);
   assign write_snapshot = service & held_write & (held_register == SNAPSHOT);
+  assign write_arbitration = service & held_write & (held_register == ARBITRATION);
 
   always_ff @(posedge clk) begin
     if (!core_reset_n | !apb_reset_n_core) begin
@@ -183,6 +189,17 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      arbitration <= 2'b11;
+    end else if (write_arbitration) begin
+      arbitration <= held_data[1:0];
+    end
+  end
+
+  assign occupancy_rule = arbitration[0];
+  assign fill_priority  = arbitration[1];
+
   assign single_issue  = mode[0];
   assign parity_check  = mode[1];
   assign count_enable  = mode[2];
@@ -199,6 +216,7 @@
         CONFLICT_P1:   core_read_data <= snapshot[1];
         FILL_WAIT:     core_read_data <= snapshot[2];
         PARITY_ERRORS: core_read_data <= snapshot[3];
+        ARBITRATION:   core_read_data <= {30'd0, arbitration};
         default:       core_read_data <= '0;
       endcase
     end
--- a/rtl/ifu_bank_arbiter.sv
+++ b/rtl/ifu_bank_arbiter.sv
@@ -30,6 +30,10 @@
   input  logic [7:0] fill_pair,
   input  logic       fill_both,
 
+  // rule enables
+  input  logic       occupancy_rule,
+  input  logic       fill_priority,
+
   // grants
   output logic       grant0,
   output logic       grant1,
@@ -91,8 +95,10 @@
 
   assign fill_first = fill_wait_count[2];
 
+  // With fill_priority clear the count stays at 0. A count of 4 already
+  // registered still takes its one cycle.
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || !fill_priority) begin
       fill_wait_count <= '0;
     end else if (fill_wait) begin
       fill_wait_count <= fill_wait_count + 3'd1;
@@ -115,7 +121,8 @@
   // last gate.
   logic first0;
 
-  assign first0 = (occupancy0 < occupancy1) | ((occupancy0 == occupancy1) & older0);
+  assign first0 = occupancy_rule ? (occupancy0 < occupancy1) | ((occupancy0 == occupancy1) & older0)
+                                 : older0;
 
   assign grant0 = want0 & ~(conflict & ~first0);
   assign grant1 = want1 & ~(conflict & first0);

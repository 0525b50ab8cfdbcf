Reset handshake of the register file, so that a core or APB reset of any
length, of either side alone, leaves the request and acknowledgement
toggles in phase (interface specification, sections 8.1, 8.2 and 9.1):
every core register returns to its reset value, no access pending across
a core reset or taken during it is serviced after it, and the first access
after either reset completes normally.

- Core reset: the core side raises flush on each core reset, also one that
  falls within an APB reset, and services nothing until the APB side,
  through a synchronizer pair of its own, has cleared its request toggle
  and answered, so a reset too short for STATUS bit 0 still ends the
  accesses it meets with apb_pslverr. The acknowledgement toggle is cleared
  when the answer arrives, not by the core reset, so that a cleared toggle
  is never read as an access's acknowledgement.
- APB reset: the core side services nothing after an APB reset until it
  has seen the cleared request toggle, whichever of the released reset and
  the toggle crosses first.
- An access to a core register that cannot start in its setup phase
  because the toggles are still out of phase waits in its access phase
  until they agree. An access phase whose setup phase was not taken, as
  after an APB reset that the master did not see, ends with apb_pslverr.
- The core reset no longer clears the read data, so that a read serviced
  just before a core reset and completed after it returns what it read.

Applied to a copy of the C0 sources for the D0 stepping, which a
metal-only ECO stage builds on C0's routed block, and for the 875 MHz
grade, which is laid out anew. A0, B0 and C0 keep their RTL.

--- a/rtl/ifu_apb_regs.sv
+++ b/rtl/ifu_apb_regs.sv
@@ -74,10 +74,29 @@
     .data_out (apb_reset_n_core)
   );
 
+  logic flush;
+  logic flush_apb;
+  logic flushed;
+  logic flushed_core;
+
+  ifu_sync u_sync_flush (
+    .clk      (pclk),
+    .data_in  (flush),
+    .data_out (flush_apb)
+  );
+
+  ifu_sync u_sync_flushed (
+    .clk      (clk),
+    .data_in  (flushed),
+    .data_out (flushed_core)
+  );
+
   // ===========================================================================
   // APB side
   // ===========================================================================
   logic        core_in_reset;
+  logic        flush_clear;
+  logic        core_blocked;
   logic        pending;
   logic [2:0]  held_register;
   logic        held_write;
@@ -88,17 +107,29 @@
   logic        read_only;
   logic        core_register;
   logic        immediate_error;
+  logic        setup;
+  logic        deferred;
   logic        take;
   logic        start;
+  logic        orphan;
 
   assign core_in_reset   = ~core_reset_n_apb;
+  assign flush_clear     = flush_apb & ~flushed;
+  assign core_blocked    = core_in_reset | flush_clear;
   assign register_index  = apb_paddr[4:2];
   assign mapped          = apb_paddr[11:5] == 7'd0;
   assign read_only       = (register_index >= CONFLICT_P0) & (register_index != ARBITRATION);
   assign core_register   = register_index != STATUS;
-  assign immediate_error = ~mapped | (apb_pwrite & read_only) | (core_register & core_in_reset);
-  assign take            = apb_psel & ~apb_penable;
+  assign immediate_error = ~mapped | (apb_pwrite & read_only) | (core_register & core_blocked);
+  // An access is taken in its setup phase. One that could not start there,
+  // because the toggles were out of phase after a reset, is taken again on
+  // each edge of its access phase until it starts or ends. An access phase
+  // whose setup phase this side never took, such as one that runs on across
+  // an APB reset that the master did not see, ends with an error.
+  assign setup           = apb_psel & ~apb_penable;
+  assign take            = setup | (apb_psel & apb_penable & deferred);
   assign start           = take & ~immediate_error & core_register & (acknowledge_apb == request);
+  assign orphan          = apb_psel & apb_penable & ~apb_pready & ~pending & ~deferred;
 
   always_ff @(posedge pclk) begin
     if (!apb_reset_n) begin
@@ -108,7 +139,7 @@
       apb_prdata  <= '0;
     end else if (pending) begin
       // A core reset ends a pending access with an error
-      if (core_in_reset) begin
+      if (core_blocked) begin
         pending     <= 1'b0;
         apb_pready  <= 1'b1;
         apb_pslverr <= 1'b1;
@@ -131,21 +162,42 @@
       pending     <= 1'b1;
       apb_pready  <= 1'b0;
       apb_pslverr <= 1'b0;
+    end else if (orphan) begin
+      apb_pready  <= 1'b1;
+      apb_pslverr <= 1'b1;
+      apb_prdata  <= '0;
     end else begin
       apb_pready  <= 1'b0;
       apb_pslverr <= 1'b0;
     end
   end
 
+  always_ff @(posedge pclk) begin
+    if (!apb_reset_n) begin
+      deferred <= 1'b0;
+    end else begin
+      deferred <= take & ~immediate_error & core_register & (acknowledge_apb != request);
+    end
+  end
+
   // Reset by either domain to keep the pair in phase when one side resets alone
   always_ff @(posedge pclk) begin
-    if (!apb_reset_n | core_in_reset) begin
+    if (!apb_reset_n | core_blocked) begin
       request <= 1'b0;
     end else if (start) begin
       request <= ~request;
     end
   end
 
+  // Answer of the reset handshake, set in APB reset so that a stale flush is not taken
+  always_ff @(posedge pclk) begin
+    if (!apb_reset_n) begin
+      flushed <= 1'b1;
+    end else begin
+      flushed <= flush_apb;
+    end
+  end
+
   // Held stable from the request toggle until the acknowledgement returns
   always_ff @(posedge pclk) begin
     if (start) begin
@@ -159,6 +211,10 @@
   // Core side
   // ===========================================================================
   logic        service;
+  logic        request_stale;
+  logic        flush_launch;
+  logic        flush_owned;
+  logic        flush_wanted;
   logic [3:0]  mode;
   logic [1:0]  arbitration;
   logic [31:0] counter  [4];
@@ -168,13 +224,64 @@
   logic        write_snapshot;
   logic        count_enable;
 
-  assign service        = (request_core != acknowledge) & apb_reset_n_core;
+  assign service        = (request_core != acknowledge) & core_reset_n & apb_reset_n_core &
+                          ~request_stale & ~flush & ~flush_wanted;
   assign write_mode     = service & held_write & (held_register == MODE);
   assign write_snapshot = service & held_write & (held_register == SNAPSHOT);
   assign write_arbitration = service & held_write & (held_register == ARBITRATION);
 
+  // ===========================================================================
+  // Reset handshake
+  // ===========================================================================
+  // A core reset shorter than a pclk cycle can pass unseen by the APB side,
+  // so each one raises flush until the APB side has cleared its request
+  // toggle. A reset during a running handshake, or during an APB reset,
+  // waits for the next one.
+  assign flush_launch = ~flush & ~flushed_core & apb_reset_n_core &
+                        (flush_wanted | (~core_reset_n & ~flush_owned));
+
+  always_ff @(posedge clk) begin
+    if (!apb_reset_n_core) begin
+      flush <= 1'b0;
+    end else if (flush_launch) begin
+      flush <= 1'b1;
+    end else if (flushed_core) begin
+      flush <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (core_reset_n | !apb_reset_n_core) begin
+      flush_owned <= 1'b0;
+    end else if (flush_launch) begin
+      flush_owned <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!core_reset_n | !apb_reset_n_core) begin
+    if (flush_launch) begin
+      flush_wanted <= 1'b0;
+    end else if (!core_reset_n & !flush_owned) begin
+      flush_wanted <= 1'b1;
+    end
+  end
+
+  // After an APB reset the core side services nothing until it has seen the
+  // cleared request toggle, so that the order in which the released reset
+  // and the cleared toggle cross their synchronizers does not matter
+  always_ff @(posedge clk) begin
+    if (!apb_reset_n_core) begin
+      request_stale <= 1'b1;
+    end else if (!request_core) begin
+      request_stale <= 1'b0;
+    end
+  end
+
+  // The core reset leaves the acknowledgement, which is cleared only once
+  // the APB side has answered, because a cleared toggle that met a request
+  // toggle just cleared to 0 would read as that access's acknowledgement
+  always_ff @(posedge clk) begin
+    if (!apb_reset_n_core | (flush & flushed_core)) begin
       acknowledge <= 1'b0;
     end else if (service) begin
       acknowledge <= request_core;
@@ -205,11 +312,11 @@
   assign count_enable  = mode[2];
   assign parity_inject = mode[3];
 
-  // Read data is captured before the acknowledgement toggles
+  // Read data is captured before the acknowledgement toggles. A core reset
+  // leaves it, since a read serviced just before the reset can still
+  // complete after it and must return what it read.
   always_ff @(posedge clk) begin
-    if (!core_reset_n) begin
-      core_read_data <= '0;
-    end else if (service) begin
+    if (service) begin
       case (held_register)
         MODE:          core_read_data <= {28'd0, mode};
         CONFLICT_P0:   core_read_data <= snapshot[0];

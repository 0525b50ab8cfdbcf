Run reset_handshake for the D0 stepping and the 875 MHz grade, which adds
core resets of 1 to 24 clk cycles with writes completed before them and
pending across them, a write between two one-cycle resets, an APB reset
just after a one-cycle core reset, a second one-cycle reset while the
first one's handshake ends with a write taken around its fall, one-edge
APB resets with the first access on the first edge out of reset, and reads
from the fifth pclk edge after long resets. It reads the reset values of
MODE and ARBITRATION after each core reset. It adds a run and changes none,
since C0 keeps the reset faults. Applied after the C0 patches to the copies
of the testbench.

--- a/tb/bachata_ifu_tb.sv
+++ b/tb/bachata_ifu_tb.sv
@@ -2812,6 +2812,106 @@
   endtask
 
   // ==========================================================================
+  // Run: reset_handshake
+  // ==========================================================================
+  // The reads come 120 cycles after the last rise of rst_n, past the
+  // twelfth pclk edge, so every access before them has ended and the reset
+  // values must hold.
+  task automatic check_reset_values(string name);
+    bit [31:0] value;
+    clk_wait(120);
+    apb_read(REG_MODE, value);
+    if (value != {28'b0, MODE_RESET})
+      fail($sformatf("%s: MODE %h after the core reset", name, value));
+    apb_read(REG_ARBITRATION, value);
+    if (value != {30'b0, ARBITRATION_RESET})
+      fail($sformatf("%s: ARBITRATION %h after the core reset", name, value));
+  endtask
+
+  task automatic run_reset_handshake();
+    apb_result_t result;
+
+    calm_knobs();
+
+    // Core resets of 1 to 24 cycles after completed writes, with a MODE
+    // write pending across each, at phases that walk across pclk
+    for (int length = 1; length <= 24; length++) begin
+      apb_write(REG_MODE, 32'h2);
+      apb_write(REG_ARBITRATION, 32'h0);
+      fork
+        apb_checked(1'b1, REG_MODE, 32'h5, result);
+      join_none
+      clk_wait(1 + length % 9);
+      core_reset(length);
+      check_reset_values($sformatf("core reset of %0d cycles", length));
+    end
+
+    // A write taken between two one-cycle resets close together
+    for (int gap = 2; gap <= 22; gap += 5) begin
+      apb_write(REG_MODE, 32'h2);
+      core_reset(1);
+      clk_wait(gap);
+      fork
+        apb_checked(1'b1, REG_MODE, 32'h5, result);
+      join_none
+      core_reset(1);
+      check_reset_values($sformatf("core resets %0d cycles apart", gap));
+    end
+
+    // An APB reset just after a one-cycle core reset
+    for (int delay = 0; delay <= 24; delay += 8) begin
+      apb_write(REG_MODE, 32'h2);
+      core_reset(1);
+      clk_wait(delay);
+      apb_reset_pulse(3);
+      check_reset_values($sformatf("APB reset %0d cycles after a core reset", delay));
+    end
+
+    // A second one-cycle reset while the first one's handshake ends, with
+    // a write taken around its fall: the write must not be serviced after it
+    for (int wait_cycles = 20; wait_cycles <= 64; wait_cycles += 4)
+      for (int delay = 0; delay <= 2; delay++) begin
+        apb_write(REG_MODE, 32'h2);
+        core_reset(1);
+        clk_wait(wait_cycles);
+        fork
+          apb_checked(1'b1, REG_MODE, 32'h5, result);
+        join_none
+        wait (apb_psel && !apb_penable);
+        clk_wait(delay);
+        core_reset(1);
+        check_reset_values($sformatf("second reset %0d cycles after the first", wait_cycles));
+      end
+
+    // One-edge APB resets with both toggles at 1: the first access, set up
+    // on the first edge out of reset, waits for the toggles and completes
+    for (int count = 0; count < 4; count++) begin
+      bit [31:0] value;
+      apb_reset_pulse(3);
+      while (!apb_up()) @(negedge pclk);
+      apb_write(REG_MODE, {28'b0, 4'(count + 1)});
+      apb_reset_pulse(1);
+      while (pclk_cycle < apb_rise_cycle + 1) @(negedge pclk);
+      apb_read(REG_MODE, value);
+      if (value != {28'b0, 4'(count + 1)})
+        fail($sformatf("MODE %h after a one-edge APB reset", value));
+    end
+
+    // After a long reset the APB side is back by the fifth pclk edge, and
+    // no later handshake ends an access
+    for (int length = 100; length <= 124; length += 8) begin
+      bit [31:0] value;
+      core_reset(length);
+      clk_wait(48);
+      for (int access = 0; access < 8; access++)
+        apb_read(REG_MODE, value);
+    end
+
+    wait_bp_ready();
+    settle();
+  endtask
+
+  // ==========================================================================
   // Run: arbitration_bits, register and resets
   // ==========================================================================
   // The reset value, every value with the upper write bits set, read back at
@@ -4700,6 +4800,7 @@
       "random":       run_random();
       "arbitration":  run_arbitration();
       "arbitration_bits": run_arbitration_bits();
+      "reset_handshake": run_reset_handshake();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 

B0 conflict rule: the pipeline whose delivery buffer held fewer packets wins, in the reference model and the testbench.

--- a/model/ifu_ref_model.sv
+++ b/model/ifu_ref_model.sv
@@ -185,6 +185,21 @@
   endfunction
 
   // ==========================================================================
+  // Bank arbitration
+  // ==========================================================================
+  // On a bank conflict the pipeline whose delivery buffer held fewer packets
+  // is granted, and the older block wins a tie. The count is the buffer's
+  // entries and packet output register in the cycle before the arbitrate
+  // cycle.
+  function automatic int conflict_winner(int occupancy0, int occupancy1, int older_pipe);
+    if (occupancy0 < occupancy1)
+      return 0;
+    if (occupancy1 < occupancy0)
+      return 1;
+    return older_pipe;
+  endfunction
+
+  // ==========================================================================
   // Tags, victim choice and parity
   // ==========================================================================
   class cache_model;
--- a/tb/bachata_ifu_tb.sv
+++ b/tb/bachata_ifu_tb.sv
@@ -1827,6 +1827,158 @@
   endtask
 
   // ==========================================================================
+  // Run: arbitration, conflicts by buffer occupancy
+  // ==========================================================================
+  // Leaves the given numbers of packets waiting in the two delivery buffers.
+  // The cluster that gets more stalls first while the other drains, then both
+  // stall. A sequential window gives one block to each cluster and never
+  // meets itself at the banks.
+  task automatic hold_packets(int count[2]);
+    int more = count[0] > count[1] ? 0 : 1;
+
+    ready_percent[more] = 0;
+    for (int index = 0; index < count[more] - count[1 - more]; index++)
+      send(sequential_window(hot_lines[index % hot_lines.size()]));
+    clk_wait(30);
+
+    if (count[1 - more] > 0)
+      ready_percent[1 - more] = 0;
+    for (int index = 0; index < count[1 - more]; index++)
+      send(sequential_window(hot_lines[(index + 8) % hot_lines.size()]));
+    clk_wait(30);
+
+    for (int c = 0; c < 2; c++)
+      if (packet_expect[c].size() != count[c])
+        fail($sformatf("bench: cluster %0d holds %0d packets, wanted %0d", c,
+                       packet_expect[c].size(), count[c]));
+  endtask
+
+  // Both blocks of one window lie in one line half, so they meet at the
+  // banks in the cycle in which they reach the arbitrate stage. The packet
+  // of a block on a stalled cluster has no latency to check.
+  task automatic occupancy_case(int older_pipe, int older_count, int younger_count, bit [39:0] line);
+    counters_t first_counts;
+    counters_t last_counts;
+    stimulus_t stimulus;
+    int        count[2];
+    int        winner;
+    int        pipe;
+
+    align_pipe(older_pipe, hot_lines[0]);
+    wait_idle();
+    read_counters(first_counts);
+
+    count[older_pipe]     = older_count;
+    count[1 - older_pipe] = younger_count;
+    hold_packets(count);
+    winner = conflict_winner(count[0], count[1], older_pipe);
+
+    stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
+    for (int index = 0; index < 2; index++) begin
+      pipe = index == 0 ? older_pipe : 1 - older_pipe;
+      stimulus.latency[index] = count[pipe] > 0 ? 0 : pipe == winner ? FIRST : LATER;
+    end
+    window_queue.push_back(stimulus);
+    clk_wait(30);
+    ready_percent = '{100, 100};
+    wait_idle();
+
+    read_counters(last_counts);
+    for (int c = 0; c < 2; c++)
+      if (last_counts.conflict[c] - first_counts.conflict[c] != (c == winner ? 0 : 1))
+        fail($sformatf("buffers 0 and 1 holding %0d and %0d, older block in pipeline %0d: CONFLICT_P%0d rose by %0d, expected %0d",
+                       count[0], count[1], older_pipe, c, last_counts.conflict[c] - first_counts.conflict[c],
+                       c == winner ? 0 : 1));
+  endtask
+
+  // Each case gives the older block's pipeline and the packets held in the
+  // older and the younger block's buffers. Ties and both orders of every
+  // count bit are covered up to one packet below the buffer depth.
+  task automatic occupancy_cases();
+    int cases[16][3] = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 1, 0}, '{1, 2, 0}, '{0, 0, 1}, '{1, 0, 3},
+                         '{0, 3, 3}, '{1, 2, 2}, '{0, 4, 3}, '{1, 3, 4}, '{0, 5, 2}, '{1, 1, 5},
+                         '{0, 5, 4}, '{1, 4, 5}, '{0, 1, 1}, '{1, 5, 5}};
+    int limit = depth - 1;
+
+    foreach (cases[index]) begin
+      int older_count   = cases[index][1] < limit ? cases[index][1] : limit;
+      int younger_count = cases[index][2] < limit ? cases[index][2] : limit;
+      $display("- occupancy: older block in pipeline %0d, buffers of the older and younger hold %0d and %0d",
+               cases[index][0], older_count, younger_count);
+      occupancy_case(cases[index][0], older_count, younger_count, hot_lines[16 + index % 16]);
+    end
+  endtask
+
+  // A back-end redirect kills both blocks of a meeting window. Killed in the
+  // cycle in which they meet at the banks, they still request and conflict,
+  // and the loser's counter rises. Killed a cycle earlier, in the tag stage,
+  // they never request.
+  task automatic killed_meet_case(int older_pipe, int older_count, int younger_count, int offset,
+                                  bit [39:0] line);
+    counters_t first_counts;
+    counters_t last_counts;
+    stimulus_t stimulus;
+    int        count[2];
+    int        winner;
+    int        uid;
+    int        rise;
+
+    align_pipe(older_pipe, hot_lines[0]);
+    wait_idle();
+    read_counters(first_counts);
+
+    count[older_pipe]     = older_count;
+    count[1 - older_pipe] = younger_count;
+    hold_packets(count);
+    winner = conflict_winner(count[0], count[1], older_pipe);
+
+    uid      = next_uid;
+    stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
+    stimulus.latency = '{0, 0, 0, 0};
+    window_queue.push_back(stimulus);
+    while (!blocks.exists(uid))
+      clk_wait(1);
+    plan(blocks[uid].accept_cycle + offset, 2, -1);
+    clk_wait(30);
+    ready_percent = '{100, 100};
+    wait_idle();
+
+    read_counters(last_counts);
+    for (int c = 0; c < 2; c++) begin
+      rise = int'(last_counts.conflict[c] - first_counts.conflict[c]);
+      if (rise != (offset == KILL_AT_MEETING && c != winner ? 1 : 0))
+        fail($sformatf("kill %0d cycles after the window, buffers holding %0d and %0d, older block in pipeline %0d: CONFLICT_P%0d rose by %0d",
+                       offset, count[0], count[1], older_pipe, c, rise));
+    end
+  endtask
+
+  // The redirect at the pins three cycles after the window is accepted is
+  // applied in the cycle in which the window's blocks meet
+  localparam int KILL_AT_MEETING = 3;
+
+  task automatic killed_meet_cases();
+    int cases[4][3] = '{'{0, 2, 0}, '{1, 0, 1}, '{1, 3, 1}, '{0, 1, 1}};
+    int limit = depth - 1;
+
+    foreach (cases[index])
+      for (int offset = KILL_AT_MEETING - 1; offset <= KILL_AT_MEETING; offset++) begin
+        int older_count   = cases[index][1] < limit ? cases[index][1] : limit;
+        int younger_count = cases[index][2] < limit ? cases[index][2] : limit;
+        $display("- killed meeting: older block in pipeline %0d, buffers of the older and younger hold %0d and %0d, kill %0d cycles after the window",
+                 cases[index][0], older_count, younger_count, offset);
+        killed_meet_case(cases[index][0], older_count, younger_count, offset, hot_lines[8 + index]);
+      end
+  endtask
+
+  task automatic run_arbitration();
+    calm_knobs();
+    make_hot_lines(32);
+    occupancy_cases();
+    killed_meet_cases();
+    settle();
+  endtask
+
+  // ==========================================================================
   // Run: misses
   // ==========================================================================
   // Fills a set, then visits five lines of it so that only the model's
@@ -3231,6 +3383,7 @@
       "parity":       run_parity();
       "seq_wrap":     run_seq_wrap();
       "random":       run_random();
+      "arbitration":  run_arbitration();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 

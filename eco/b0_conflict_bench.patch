B0 conflict rule: the pipeline whose delivery buffer held fewer packets wins, in the reference model and the testbench.

--- a/model/ifu_ref_model.sv
+++ b/model/ifu_ref_model.sv
@@ -185,6 +185,25 @@
   endfunction
 
   // ==========================================================================
+  // Bank arbitration
+  // ==========================================================================
+  // On a bank conflict the pipeline whose delivery buffer holds fewer
+  // packets is granted, and the older block wins a tie. The count is the
+  // buffer's entries and packet output register in the arbitrate cycle
+  // itself, a packet removed by a kill in that cycle included.
+  function automatic int conflict_winner(int occupancy0, int occupancy1, int older_pipe);
+    if (occupancy0 < occupancy1)
+      return 0;
+    if (occupancy1 < occupancy0)
+      return 1;
+    return older_pipe;
+  endfunction
+
+  // A block with room is granted at the latest in its eleventh requesting
+  // cycle, after eight lost conflicts and two fill priority cycles
+  localparam int REQUEST_CYCLE_LIMIT = 11;
+
+  // ==========================================================================
   // Tags, victim choice and parity
   // ==========================================================================
   class cache_model;
--- a/tb/bachata_ifu_tb.sv
+++ b/tb/bachata_ifu_tb.sv
@@ -1827,6 +1827,466 @@
   endtask
 
   // ==========================================================================
+  // Run: arbitration, conflicts by buffer occupancy
+  // ==========================================================================
+  // Filled in by the arbiter monitor, which only the make build binds
+  bit arbiter_monitor_on;
+  int request_cycles_max;
+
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
+  // A redirect kills both blocks of a meeting window. Killed in the cycle in
+  // which they meet at the banks, they still request and conflict, and the
+  // loser's counter rises. Killed a cycle earlier, in the tag stage, they
+  // never request. A back-end redirect (source 2) empties every buffer. A
+  // cluster resteer names the youngest block that a cluster holds, which is
+  // older than every waiting packet or lies between them, so that it empties
+  // or shortens the buffers in the cycle of its kill.
+  task automatic killed_meet_case(int source, int older_pipe, int older_count, int younger_count,
+                                  int offset, bit [39:0] line);
+    counters_t first_counts;
+    counters_t last_counts;
+    stimulus_t stimulus;
+    int        count[2];
+    int        winner;
+    int        uid;
+    int        named;
+    int        rise;
+
+    align_pipe(older_pipe, hot_lines[0]);
+    wait_idle();
+    read_counters(first_counts);
+
+    if (source < 2) begin
+      retire_percent = 0;
+      send(sequential_window(hot_lines[1]));
+      wait_delivered();
+    end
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
+    if (source < 2) begin
+      named  = held[0][$];
+      source = 0;
+      if (blocks[held[1][$]].position > blocks[named].position) begin
+        named  = held[1][$];
+        source = 1;
+      end
+      plan(blocks[uid].accept_cycle + offset, source, named);
+    end else begin
+      plan(blocks[uid].accept_cycle + offset, 2, -1);
+    end
+    clk_wait(30);
+    ready_percent  = '{100, 100};
+    retire_percent = 100;
+    wait_idle();
+
+    read_counters(last_counts);
+    for (int c = 0; c < 2; c++) begin
+      rise = int'(last_counts.conflict[c] - first_counts.conflict[c]);
+      if (rise != (offset == KILL_AT_MEETING && c != winner ? 1 : 0))
+        fail($sformatf("kill from source %0d %0d cycles after the window, buffers holding %0d and %0d, older block in pipeline %0d: CONFLICT_P%0d rose by %0d",
+                       source, offset, count[0], count[1], older_pipe, c, rise));
+    end
+  endtask
+
+  // Every packet sent has left, while clusters may still hold their blocks
+  // and a miss may stay open
+  task automatic wait_delivered();
+    clk_wait(2);
+    while (window_queue.size() > 0 || packet_expect[0].size() > 0 || packet_expect[1].size() > 0)
+      clk_wait(1);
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
+    for (int source = 2; source >= 0; source -= 2)
+      foreach (cases[index])
+        for (int offset = KILL_AT_MEETING - 1; offset <= KILL_AT_MEETING; offset++) begin
+          int older_count   = cases[index][1] < limit ? cases[index][1] : limit;
+          int younger_count = cases[index][2] < limit ? cases[index][2] : limit;
+          string kind       = source == 2 ? "back-end" : "cluster";
+          $display("- killed meeting, %s kill: older block in pipeline %0d, buffers of the older and younger hold %0d and %0d, kill %0d cycles after the window",
+                   kind, cases[index][0], older_count, younger_count, offset);
+          killed_meet_case(source, cases[index][0], older_count, younger_count, offset, hot_lines[8 + index]);
+        end
+  endtask
+
+  // ==========================================================================
+  // Run: arbitration, counts that move before the meeting
+  // ==========================================================================
+  // A window pushed, or a readiness set, in the given cycle is accepted, or
+  // driven, in that cycle
+  task automatic wait_cycle(longint when);
+    if (cycle > when)
+      fail($sformatf("bench: cycle %0d has passed", when));
+    while (cycle < when)
+      clk_wait(1);
+  endtask
+
+  task automatic accept_at(stimulus_t stimulus, longint when);
+    int uid = next_uid;
+    wait_cycle(when);
+    window_queue.push_back(stimulus);
+    clk_wait(1);
+    if (!blocks.exists(uid) || blocks[uid].accept_cycle != when)
+      fail($sformatf("bench: window of cycle %0d not accepted in it", when));
+  endtask
+
+  task automatic ready_in(int c, int percent, longint when);
+    int kept = ready_percent[c];
+    wait_cycle(when);
+    ready_percent[c] = percent;
+    clk_wait(1);
+    ready_percent[c] = kept;
+  endtask
+
+  function automatic void check_rise(counters_t first_counts, counters_t last_counts, int expected[2],
+                                     string name);
+    for (int c = 0; c < 2; c++)
+      if (int'(last_counts.conflict[c] - first_counts.conflict[c]) != expected[c])
+        fail($sformatf("%s: CONFLICT_P%0d rose by %0d, expected %0d", name, c,
+                       int'(last_counts.conflict[c] - first_counts.conflict[c]), expected[c]));
+  endfunction
+
+  // A meeting window accepted in cycle m - 4 meets in cycle m. In m - 1 the
+  // rising buffer holds one packet less than the falling one, takes a packet
+  // in that cycle while the falling cluster takes one, and so holds one more
+  // in m. A single block accepted in m - 7 gives the rising packet. A rising
+  // buffer that starts empty shows it at the port in m, and the loser's
+  // packet follows in m + 4. For an older block on the rising side a single
+  // block goes to the falling side in m - 6, and its packet arrives after m.
+  task automatic moving_case(int rising, int low, bit older_rising, bit [39:0] line);
+    counters_t first_counts;
+    counters_t last_counts;
+    stimulus_t stimulus;
+    int        falling = 1 - rising;
+    int        count[2];
+    int        expected[2];
+    longint    meet;
+
+    align_pipe(rising, hot_lines[0]);
+    wait_idle();
+    read_counters(first_counts);
+
+    count[rising]  = low;
+    count[falling] = low + 1;
+    hold_packets(count);
+
+    meet     = cycle + 12;
+    stimulus = plain(one_block(hot_lines[1], 1'b0));
+    stimulus.latency[0] = low == 0 ? FIRST : 0;
+    accept_at(stimulus, meet - 7);
+    if (older_rising)
+      accept_at(plain(one_block(hot_lines[2], 1'b0)), meet - 6);
+    stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
+    stimulus.latency[older_rising ? 0 : 1] = low == 0 ? LATER : 0;
+    accept_at(stimulus, meet - 4);
+    ready_in(falling, 100, meet - 1);
+    clk_wait(30);
+    ready_percent = '{100, 100};
+    wait_idle();
+
+    read_counters(last_counts);
+    expected[rising]  = 1;
+    expected[falling] = 0;
+    check_rise(first_counts, last_counts, expected,
+               $sformatf("buffer %0d rising from %0d to %0d, buffer %0d falling from %0d to %0d, older block in pipeline %0d",
+                         rising, low, low + 1, falling, low + 1, low, older_rising ? rising : falling));
+  endtask
+
+  task automatic moving_cases();
+    int index = 0;
+    for (int rising = 0; rising < 2; rising++)
+      for (int low = 0; low <= 2; low += 2)
+        for (int older_rising = 0; older_rising < 2; older_rising++) begin
+          string side = older_rising ? "rising" : "falling";
+          $display("- moving counts: buffer %0d rises from %0d, older block on the %s side",
+                   rising, low, side);
+          moving_case(rising, low, 1'(older_rising), hot_lines[16 + index]);
+          index++;
+        end
+  endtask
+
+  // Both clusters are ready, and each takes the packet of a window accepted
+  // in m - 8 in cycle m - 1, except the older block's cluster, which stalls
+  // in m - 1 alone. Both buffers hold one packet in m - 1, and in m the
+  // stalled one holds one more than the other. With feed set, a window in
+  // m - 7 puts a packet into each buffer in m - 1, the stalled cluster's
+  // reaching its port in m + 1.
+  task automatic stall_case(int older_pipe, bit feed, bit [39:0] line);
+    counters_t first_counts;
+    counters_t last_counts;
+    stimulus_t stimulus;
+    int        expected[2];
+    longint    meet;
+
+    align_pipe(older_pipe, hot_lines[0]);
+    wait_idle();
+    read_counters(first_counts);
+
+    meet     = cycle + 12;
+    stimulus = plain(sequential_window(hot_lines[3]));
+    stimulus.latency = '{FIRST, FIRST, 0, 0};
+    accept_at(stimulus, meet - 8);
+    if (feed) begin
+      stimulus = plain(sequential_window(hot_lines[4]));
+      stimulus.latency = '{LATER, FIRST, 0, 0};
+      accept_at(stimulus, meet - 7);
+    end
+    stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
+    stimulus.latency = '{LATER, FIRST, 0, 0};
+    accept_at(stimulus, meet - 4);
+    ready_in(older_pipe, 0, meet - 1);
+    wait_idle();
+
+    read_counters(last_counts);
+    expected[older_pipe]     = 1;
+    expected[1 - older_pipe] = 0;
+    check_rise(first_counts, last_counts, expected,
+               $sformatf("cluster %0d stalled before the meeting, %0d packets fed", older_pipe, feed ? 2 : 0));
+  endtask
+
+  task automatic stall_cases();
+    for (int older_pipe = 0; older_pipe < 2; older_pipe++)
+      for (int feed = 0; feed < 2; feed++) begin
+        $display("- stall before the meeting: cluster %0d of the older block, %0d packets fed", older_pipe,
+                 feed ? 2 : 0);
+        stall_case(older_pipe, 1'(feed), hot_lines[24 + 2 * older_pipe + feed]);
+      end
+  endtask
+
+  // ==========================================================================
+  // Run: arbitration, a killed block against a surviving one
+  // ==========================================================================
+  // The survivor's cluster stalls with DEPTH + 1 packets, so that block x
+  // waits in its arbitrate register without room, in the upper half of the
+  // line. Block x + 1 passes in the other pipeline and its cluster keeps it.
+  // A whole line accepted in m - 4 puts x + 2 behind x and x + 3 on x's banks
+  // in m. The survivor's cluster takes a packet from m - 1 on, so x has room
+  // in m, and the other cluster's resteer at x + 1 is applied in m or a cycle
+  // earlier. Killed in m, x + 3 still requests, and its buffer holds no
+  // packet against DEPTH, so it wins and x waits a cycle. Killed earlier, it
+  // dies in the tag stage and x is granted alone.
+  task automatic killed_survivor_case(int survivor, int offset, bit [39:0] line);
+    counters_t first_counts;
+    counters_t last_counts;
+    int        killer = 1 - survivor;
+    int        count[2];
+    int        expected[2];
+    int        passed;
+    int        kills;
+    longint    meet;
+
+    align_pipe(survivor, hot_lines[0]);
+    wait_idle();
+    read_counters(first_counts);
+    retire_percent = 0;
+
+    count[survivor] = depth + 1;
+    count[killer]   = 0;
+    hold_packets(count);
+
+    passed = next_uid + 1;
+    send(branch_window(line, 6'd34, 2'b11, 6'd44, 6'd2, 6'd12));
+    while (!blocks.exists(passed) || !blocks[passed].packet_done)
+      clk_wait(1);
+
+    kills = kill_count;
+    meet  = cycle + 8;
+    plan(meet - 1 - (KILL_AT_MEETING - offset), killer, passed);
+    accept_at(plain(sequential_window(line)), meet - 4);
+    wait_cycle(meet - 1);
+    ready_percent[survivor] = 100;
+    clk_wait(30);
+    ready_percent  = '{100, 100};
+    retire_percent = 100;
+    wait_idle();
+
+    if (kill_count - kills != 1)
+      fail($sformatf("bench: survivor case gave %0d kills", kill_count - kills));
+    read_counters(last_counts);
+    expected[survivor] = offset == KILL_AT_MEETING ? 1 : 0;
+    expected[killer]   = 0;
+    check_rise(first_counts, last_counts, expected,
+               $sformatf("cluster %0d resteer %0d cycles after the window against a survivor in pipeline %0d",
+                         killer, offset, survivor));
+  endtask
+
+  task automatic killed_survivor_cases();
+    for (int survivor = 0; survivor < 2; survivor++)
+      for (int offset = KILL_AT_MEETING - 1; offset <= KILL_AT_MEETING; offset++) begin
+        $display("- killed against surviving: survivor in pipeline %0d, cluster resteer %0d cycles after the window",
+                 survivor, offset);
+        killed_survivor_case(survivor, offset, hot_lines[28 + survivor]);
+      end
+  endtask
+
+  // ==========================================================================
+  // Run: arbitration, longest span of requests
+  // ==========================================================================
+  // Pipeline k's cluster stalls with DEPTH + 1 packets, so its blocks x - 7,
+  // x - 5, x - 3 and x - 1 wait without room, while x - 6, x - 4 and x - 2
+  // pass in pipeline s, whose stalled cluster then holds DEPTH packets. Every
+  // block reads the same banks. Block x reaches the arbitrate stage in cycle
+  // t, in which k regains room with DEPTH packets. The older block wins that
+  // tie, and from t + 1 on k holds fewer packets, so x loses to each block
+  // from x - 7 to x + 7 of pipeline k. Block x + 8 cannot issue behind x.
+  task automatic span_start(int starved, bit [39:0] line, output longint start);
+    int count[2];
+    int other = 1 - starved;
+
+    align_pipe(other, hot_lines[0]);
+    wait_delivered();
+    count[other]   = depth + 1;
+    count[starved] = depth - 3;
+    hold_packets(count);
+    ready_percent[starved] = 0;
+
+    for (int index = 0; index < 3; index++)
+      send(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
+    clk_wait(30);
+    if (packet_expect[starved].size() != depth)
+      fail($sformatf("bench: span: cluster %0d holds %0d packets, wanted %0d", starved,
+                     packet_expect[starved].size(), depth));
+
+    start = cycle + 8;
+    accept_at(plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30)), start - 4);
+    for (int index = 0; index < 4; index++)
+      send(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
+  endtask
+
+  task automatic span_finish(int starved, longint start);
+    wait_cycle(start - 1);
+    ready_percent[1 - starved] = 100;
+    clk_wait(30);
+    ready_percent = '{100, 100};
+    wait_idle();
+  endtask
+
+  task automatic longest_span_case(int starved, bit [39:0] line);
+    counters_t first_counts;
+    counters_t last_counts;
+    int        expected[2];
+    longint    start;
+
+    read_counters(first_counts);
+    span_start(starved, line, start);
+    span_finish(starved, start);
+    read_counters(last_counts);
+    expected[starved]     = 8;
+    expected[1 - starved] = 0;
+    check_rise(first_counts, last_counts, expected, $sformatf("longest span in pipeline %0d", starved));
+  endtask
+
+  task automatic run_arbitration();
+    calm_knobs();
+    make_hot_lines(32);
+    occupancy_cases();
+    killed_meet_cases();
+    moving_cases();
+    stall_cases();
+    killed_survivor_cases();
+    for (int starved = 0; starved < 2; starved++) begin
+      $display("- longest span: starved pipeline %0d", starved);
+      longest_span_case(starved, hot_lines[30 + starved]);
+    end
+    settle();
+  endtask
+
+  // ==========================================================================
   // Run: misses
   // ==========================================================================
   // Fills a set, then visits five lines of it so that only the model's
@@ -3231,6 +3691,7 @@
       "parity":       run_parity();
       "seq_wrap":     run_seq_wrap();
       "random":       run_random();
+      "arbitration":  run_arbitration();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -3241,6 +3702,8 @@
     $display("bench saw %0d restart windows, %0d new-path and %0d old-path windows discarded",
              restarts_taken, windows_discarded, junk_discarded);
     $display("FIGURE latency_cycles %0d", figure_latency);
+    if (arbiter_monitor_on)
+      $display("FIGURE request_cycles_max %0d", request_cycles_max);
     if (error_count > 0)
       finish_fail();
     $display("BENCH PASS");
--- /dev/null
+++ b/tb/arbiter_monitor.sv
@@ -0,0 +1,60 @@
+// ============================================================================
+// arbiter_monitor.sv : B0 bank arbiter request spans
+// ============================================================================
+// Bound into the bench by the make build only, because the sign-off bench
+// must not look inside the design. A span is a run of cycles in which the
+// block in a pipeline's arbitrate register requests with room. Cycles
+// without room neither count nor end it, and a cycle without a request ends
+// it, as a kill or a tag write does.
+module arbiter_monitor;
+  import ifu_ref_model::*;
+
+  int bound;
+  int span [2];
+  bit flagged [2];
+
+  initial begin
+    bound = REQUEST_CYCLE_LIMIT;
+    void'($value$plusargs("request_bound=%d", bound));
+    span    = '{0, 0};
+    flagged = '{0, 0};
+    bachata_ifu_tb.arbiter_monitor_on = 1;
+    bachata_ifu_tb.request_cycles_max = 0;
+  end
+
+  always @(negedge bachata_ifu_tb.clk) begin
+    bit request[2];
+    bit room[2];
+    bit grant[2];
+
+    request = '{bachata_ifu_tb.dut.u_arbiter.request_valid0, bachata_ifu_tb.dut.u_arbiter.request_valid1};
+    room    = '{bachata_ifu_tb.dut.u_arbiter.credit0, bachata_ifu_tb.dut.u_arbiter.credit1};
+    grant   = '{bachata_ifu_tb.dut.u_arbiter.grant0, bachata_ifu_tb.dut.u_arbiter.grant1};
+
+    for (int p = 0; p < 2; p++) begin
+      if (!bachata_ifu_tb.dut.u_arbiter.reset_n || !request[p]) begin
+        span[p]    = 0;
+        flagged[p] = 0;
+      end else if (room[p]) begin
+        span[p]++;
+        if (span[p] > bachata_ifu_tb.request_cycles_max)
+          bachata_ifu_tb.request_cycles_max = span[p];
+        if (span[p] > bound && !flagged[p]) begin
+          bachata_ifu_tb.fail($sformatf("pipeline %0d block seq %0d has requested in %0d cycles, bound %0d",
+                                        p, p == 0 ? bachata_ifu_tb.dut.u_arbiter.request_seq0
+                                                  : bachata_ifu_tb.dut.u_arbiter.request_seq1,
+                                        span[p], bound));
+          flagged[p] = 1;
+        end
+        if (grant[p]) begin
+          if (bachata_ifu_tb.trace && span[p] > 1)
+            $display("%0d pipeline %0d granted after %0d requesting cycles", bachata_ifu_tb.cycle, p, span[p]);
+          span[p]    = 0;
+          flagged[p] = 0;
+        end
+      end
+    end
+  end
+endmodule
+
+bind bachata_ifu_tb arbiter_monitor u_arbiter_monitor ();

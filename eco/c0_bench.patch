C0 arbitration bits: the reference model and testbench follow ARBITRATION, and the run arbitration_bits changes it in mid-traffic.

--- a/model/ifu_ref_model.sv
+++ b/model/ifu_ref_model.sv
@@ -30,6 +30,7 @@
   localparam bit [11:0] REG_FILL_WAIT     = 12'h010;
   localparam bit [11:0] REG_PARITY_ERRORS = 12'h014;
   localparam bit [11:0] REG_STATUS        = 12'h018;
+  localparam bit [11:0] REG_ARBITRATION   = 12'h01C;
 
   localparam bit [3:0] MODE_RESET         = 4'h6;
   localparam int       MODE_SINGLE_ISSUE  = 0;
@@ -37,6 +38,15 @@
   localparam int       MODE_COUNT_ENABLE  = 2;
   localparam int       MODE_PARITY_INJECT = 3;
 
+  localparam bit [1:0] ARBITRATION_RESET  = 2'b11;
+  localparam int       OCCUPANCY_RULE     = 0;
+  localparam int       FILL_PRIORITY      = 1;
+
+  // A core register access is serviced in the clk cycle in which its request
+  // toggle leaves the two-flop synchronizer, the second clk edge after the
+  // pclk edge that takes the setup phase. A write holds from the next cycle.
+  localparam int SERVICE_DELAY = SYNC_STAGES;
+
   typedef enum int {
     REGISTER_UNMAPPED,
     REGISTER_CORE_RW,
@@ -47,7 +57,8 @@
 
   function automatic register_kind_t register_kind(bit [11:0] address);
     case ({address[11:2], 2'b00})
-      REG_MODE:          return REGISTER_CORE_RW;
+      REG_MODE,
+      REG_ARBITRATION:   return REGISTER_CORE_RW;
       REG_SNAPSHOT:      return REGISTER_CORE_WO;
       REG_CONFLICT_P0,
       REG_CONFLICT_P1,
@@ -190,8 +201,11 @@
   // On a bank conflict the pipeline whose delivery buffer holds fewer
   // packets is granted, and the older block wins a tie. The count is the
   // buffer's entries and packet output register in the arbitrate cycle
-  // itself, a packet removed by a kill in that cycle included.
-  function automatic int conflict_winner(int occupancy0, int occupancy1, int older_pipe);
+  // itself, a packet removed by a kill in that cycle included. Without
+  // occupancy_rule the older block wins.
+  function automatic int conflict_winner(int occupancy0, int occupancy1, int older_pipe, bit occupancy_rule);
+    if (!occupancy_rule)
+      return older_pipe;
     if (occupancy0 < occupancy1)
       return 0;
     if (occupancy1 < occupancy0)
@@ -211,6 +225,31 @@
   localparam int FILL_REQUEST_DELAY = 2;
   localparam int GRANT_TO_PACKET    = 3;
 
+  // Wait count of the fill buffer. A cycle of waiting raises it, a write
+  // that leaves the other half buffered keeps it, and any other cycle clears
+  // it, as does every cycle in which fill_priority reads 0. A count of four
+  // in a cycle gives that cycle to the requested beat.
+  class fill_count_model;
+    int count;
+
+    function new();
+      count = 0;
+    endfunction
+
+    function bit priority_now();
+      return count >= FILL_WAIT_LIMIT;
+    endfunction
+
+    function void step(bit waited, bit kept, bit fill_priority);
+      if (!fill_priority)
+        count = 0;
+      else if (waited)
+        count++;
+      else if (!kept)
+        count = 0;
+    endfunction
+  endclass
+
   // ==========================================================================
   // Tags, victim choice and parity
   // ==========================================================================
--- a/tb/bachata_ifu_tb.sv
+++ b/tb/bachata_ifu_tb.sv
@@ -233,6 +233,11 @@
     bit     all;
   } kill_t;
 
+  typedef struct {
+    longint   from;
+    bit [1:0] value;
+  } arbitration_change_t;
+
   string      test_name;
   int         seed;
   int         depth;
@@ -345,6 +350,14 @@
   bit         mode_write_pending;
   longint     mode_changed_cycle;
 
+  // Arbitration bits, with the first cycle of each value. A write that a
+  // core reset ended leaves them unknown until read back.
+  bit [1:0]   arbitration_shadow;
+  bit         arbitration_unknown;
+  arbitration_change_t arbitration_changes[$];
+  int         arbitration_start;
+  longint     snapshot_cycle;
+
   // Figures
   int         figure_latency;
   longint     delivered_blocks;
@@ -487,6 +500,21 @@
     mode_changed_cycle  = cycle;
     snapshots_clear     = 1;
     measuring           = 0;
+    set_arbitration(ARBITRATION_RESET, cycle + SYNC_STAGES + 1);
+  endfunction
+
+  function automatic void set_arbitration(bit [1:0] value, longint from);
+    arbitration_shadow = value;
+    arbitration_changes.push_back('{from, value});
+    if (arbitration_changes.size() > 64)
+      void'(arbitration_changes.pop_front());
+  endfunction
+
+  function automatic bit [1:0] arbitration_at(longint x);
+    for (int index = arbitration_changes.size() - 1; index >= 0; index--)
+      if (arbitration_changes[index].from <= x)
+        return arbitration_changes[index].value;
+    return ARBITRATION_RESET;
   endfunction
 
   function automatic void accept_window(stimulus_t stimulus);
@@ -1179,6 +1207,7 @@
     int        waits;
     realtime   start_time;
     realtime   end_time;
+    longint    take_cycle;
   } apb_result_t;
 
   bit apb_traffic_running;
@@ -1194,7 +1223,7 @@
 
   task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                             output apb_result_t result);
-    result = '{0, 0, 0, 32'h0, 0, 0.0, 0.0};
+    result = '{0, 0, 0, 32'h0, 0, 0.0, 0.0, -1};
     @(negedge pclk);
     result.start_time = $realtime;
     if (!apb_up()) begin
@@ -1206,6 +1235,8 @@
     apb_pwrite  = write;
     apb_paddr   = address;
     apb_pwdata  = write_data;
+    @(posedge pclk);
+    result.take_cycle = cycle;
     @(negedge pclk);
     apb_penable = 1'b1;
     forever begin
@@ -1242,6 +1273,8 @@
     bit             firm_run;
     bit             expect_error;
     bit [3:0]       mode_before = mode_shadow;
+    bit [1:0]       arbitration_before = arbitration_shadow;
+    bit             arbitration = address[11:2] == REG_ARBITRATION[11:2];
 
     if (write && address[11:2] == REG_MODE[11:2])
       mode_write_pending = 1;
@@ -1279,11 +1312,19 @@
         fail($sformatf("APB access to core register %h completed with no wait state", address));
     end
 
+    // The snapshot holds the counts of the cycles before its service
+    if (!result.error && write && kind == REGISTER_CORE_WO)
+      snapshot_cycle = result.take_cycle + SERVICE_DELAY;
+
     if (!result.error && !write) begin
       case (kind)
         REGISTER_CORE_RW:
-          if (firm_run && result.data != {28'b0, mode_before})
+          if (arbitration) begin
+            if (firm_run && !arbitration_unknown && result.data != {30'b0, arbitration_before})
+              fail($sformatf("ARBITRATION read %h, expected %h", result.data, arbitration_before));
+          end else if (firm_run && result.data != {28'b0, mode_before}) begin
             fail($sformatf("MODE read %h, expected %h", result.data, mode_before));
+          end
         REGISTER_CORE_WO:
           if (result.data != 0)
             fail($sformatf("SNAPSHOT read %h, expected 0", result.data));
@@ -1306,8 +1347,12 @@
     // A core reset after the access has ended still clears the mode
     if (write && kind == REGISTER_CORE_RW) begin
       if (!result.error && core_pin_constant(result.start_time - 60.0, $realtime, 1'b1)) begin
-        mode_shadow        = write_data[3:0];
-        mode_changed_cycle = cycle;
+        if (arbitration) begin
+          set_arbitration(write_data[1:0], result.take_cycle + SERVICE_DELAY + 1);
+        end else begin
+          mode_shadow        = write_data[3:0];
+          mode_changed_cycle = cycle;
+        end
       end
     end
   endtask
@@ -1323,16 +1368,20 @@
   apb_request_t apb_requests[$];
   apb_result_t  apb_results[int];
   int           apb_next_ticket;
+  bit           apb_busy;
 
   initial begin
     apb_request_t request;
     apb_result_t  result;
     apb_next_ticket = 0;
+    apb_busy        = 0;
     forever begin
       wait (apb_requests.size() > 0);
-      request = apb_requests.pop_front();
+      apb_busy = 1;
+      request  = apb_requests.pop_front();
       apb_serve(request.write, request.address, request.data, result);
       apb_results[request.ticket] = result;
+      apb_busy = 0;
     end
   end
 
@@ -1510,6 +1559,7 @@
     clk_wait(4);
   endtask
 
+  // A run given +arbitration=N writes N again after every core reset
   task automatic wait_bp_ready();
     int waited = 0;
     while (!core_active()) clk_wait(1);
@@ -1520,6 +1570,8 @@
         finish_fail();
       end
     end
+    if (arbitration_start >= 0 && arbitration_shadow != 2'(arbitration_start))
+      apb_write(REG_ARBITRATION, 32'(arbitration_start));
   endtask
 
   // Puts the next block into the chosen pipeline with a one-block window
@@ -1877,7 +1929,7 @@
     count[older_pipe]     = older_count;
     count[1 - older_pipe] = younger_count;
     hold_packets(count);
-    winner = conflict_winner(count[0], count[1], older_pipe);
+    winner = conflict_winner(count[0], count[1], older_pipe, arbitration_shadow[OCCUPANCY_RULE]);
 
     stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
     for (int index = 0; index < 2; index++) begin
@@ -1945,7 +1997,7 @@
     count[older_pipe]     = older_count;
     count[1 - older_pipe] = younger_count;
     hold_packets(count);
-    winner = conflict_winner(count[0], count[1], older_pipe);
+    winner = conflict_winner(count[0], count[1], older_pipe, arbitration_shadow[OCCUPANCY_RULE]);
 
     uid      = next_uid;
     stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
@@ -2056,15 +2108,21 @@
     stimulus_t stimulus;
     int        falling = 1 - rising;
     int        count[2];
+    int        meeting[2];
     int        expected[2];
+    int        winner;
     longint    meet;
 
     align_pipe(rising, hot_lines[0]);
     wait_idle();
     read_counters(first_counts);
 
-    count[rising]  = low;
-    count[falling] = low + 1;
+    count[rising]    = low;
+    count[falling]   = low + 1;
+    meeting[rising]  = low + 1;
+    meeting[falling] = low;
+    winner = conflict_winner(meeting[0], meeting[1], older_rising ? rising : falling,
+                             arbitration_shadow[OCCUPANCY_RULE]);
     hold_packets(count);
 
     meet     = cycle + 12;
@@ -2074,7 +2132,7 @@
     if (older_rising)
       accept_at(plain(one_block(hot_lines[2], 1'b0)), meet - 6);
     stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
-    stimulus.latency[older_rising ? 0 : 1] = low == 0 ? LATER : 0;
+    stimulus.latency[older_rising ? 0 : 1] = low == 0 ? (winner == rising ? FIRST : LATER) : 0;
     accept_at(stimulus, meet - 4);
     ready_in(falling, 100, meet - 1);
     clk_wait(30);
@@ -2082,8 +2140,8 @@
     wait_idle();
 
     read_counters(last_counts);
-    expected[rising]  = 1;
-    expected[falling] = 0;
+    expected[winner]     = 0;
+    expected[1 - winner] = 1;
     check_rise(first_counts, last_counts, expected,
                $sformatf("buffer %0d rising from %0d to %0d, buffer %0d falling from %0d to %0d, older block in pipeline %0d",
                          rising, low, low + 1, falling, low + 1, low, older_rising ? rising : falling));
@@ -2113,12 +2171,18 @@
     counters_t last_counts;
     stimulus_t stimulus;
     int        expected[2];
+    int        meeting[2];
+    int        winner;
     longint    meet;
 
     align_pipe(older_pipe, hot_lines[0]);
     wait_idle();
     read_counters(first_counts);
 
+    meeting[older_pipe]     = 2;
+    meeting[1 - older_pipe] = 1;
+    winner = conflict_winner(meeting[0], meeting[1], older_pipe, arbitration_shadow[OCCUPANCY_RULE]);
+
     meet     = cycle + 12;
     stimulus = plain(sequential_window(hot_lines[3]));
     stimulus.latency = '{FIRST, FIRST, 0, 0};
@@ -2129,14 +2193,14 @@
       accept_at(stimulus, meet - 7);
     end
     stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
-    stimulus.latency = '{LATER, FIRST, 0, 0};
+    stimulus.latency = winner == older_pipe ? '{FIRST, LATER, 0, 0} : '{LATER, FIRST, 0, 0};
     accept_at(stimulus, meet - 4);
     ready_in(older_pipe, 0, meet - 1);
     wait_idle();
 
     read_counters(last_counts);
-    expected[older_pipe]     = 1;
-    expected[1 - older_pipe] = 0;
+    expected[winner]     = 0;
+    expected[1 - winner] = 1;
     check_rise(first_counts, last_counts, expected,
                $sformatf("cluster %0d stalled before the meeting, %0d packets fed", older_pipe, feed ? 2 : 0));
   endtask
@@ -2160,14 +2224,17 @@
   // in m. The survivor's cluster takes a packet from m - 1 on, so x has room
   // in m, and the other cluster's resteer at x + 1 is applied in m or a cycle
   // earlier. Killed in m, x + 3 still requests, and its buffer holds no
-  // packet against DEPTH, so it wins and x waits a cycle. Killed earlier, it
+  // packet against DEPTH, so it wins and x waits a cycle. Without
+  // occupancy_rule the older x wins and x + 3 loses. Killed earlier, x + 3
   // dies in the tag stage and x is granted alone.
   task automatic killed_survivor_case(int survivor, int offset, bit [39:0] line);
     counters_t first_counts;
     counters_t last_counts;
     int        killer = 1 - survivor;
     int        count[2];
+    int        meeting[2];
     int        expected[2];
+    int        winner;
     int        passed;
     int        kills;
     longint    meet;
@@ -2200,8 +2267,11 @@
     if (kill_count - kills != 1)
       fail($sformatf("bench: survivor case gave %0d kills", kill_count - kills));
     read_counters(last_counts);
-    expected[survivor] = offset == KILL_AT_MEETING ? 1 : 0;
-    expected[killer]   = 0;
+    meeting[survivor] = depth;
+    meeting[killer]   = 0;
+    winner = conflict_winner(meeting[0], meeting[1], survivor, arbitration_shadow[OCCUPANCY_RULE]);
+    expected[winner]     = 0;
+    expected[1 - winner] = offset == KILL_AT_MEETING ? 1 : 0;
     check_rise(first_counts, last_counts, expected,
                $sformatf("cluster %0d resteer %0d cycles after the window against a survivor in pipeline %0d",
                          killer, offset, survivor));
@@ -2226,6 +2296,14 @@
   // t, in which k regains room with DEPTH packets. The older block wins that
   // tie, and from t + 1 on k holds fewer packets, so x loses to each block
   // from x - 7 to x + 7 of pipeline k. Block x + 8 cannot issue behind x.
+  // Without occupancy_rule x loses only to x - 7, x - 5, x - 3 and x - 1,
+  // and wins against x + 1 in t + 4, after which s has no room.
+  function automatic void span_losses(int starved, output int expected[2]);
+    bit rule = arbitration_shadow[OCCUPANCY_RULE];
+    expected[starved]     = rule ? 8 : 4;
+    expected[1 - starved] = rule ? 0 : 1;
+  endfunction
+
   task automatic span_start(int starved, bit [39:0] line, output longint start);
     int count[2];
     int other = 1 - starved;
@@ -2268,8 +2346,7 @@
     span_start(starved, line, start);
     span_finish(starved, start);
     read_counters(last_counts);
-    expected[starved]     = 8;
-    expected[1 - starved] = 0;
+    span_losses(starved, expected);
     check_rise(first_counts, last_counts, expected, $sformatf("longest span in pipeline %0d", starved));
   endtask
 
@@ -2365,7 +2442,9 @@
   endtask
 
   // Sends one beat, or both halves, the given cycles after the start and
-  // compares the rise of FILL_WAIT, which counts the cycles of all of them
+  // compares the rise of FILL_WAIT, which counts the cycles of all of them.
+  // An expected rise below 0 stands for beats that wait in every cycle from
+  // the first one's request up to the second snapshot.
   task automatic timed_beats(bit [39:0] line, bit half, int delay[$], int expected, string name,
                              output longint start);
     bit [31:0] first_value;
@@ -2379,10 +2458,13 @@
       clk_wait(1);
     read_fill_wait(last_value);
     rise = int'(last_value - first_value);
+    if (expected < 0) begin
+      expected = int'(snapshot_cycle - (start + delay[0] + FILL_REQUEST_DELAY));
+    end else if (rise > fill_wait_max) begin
+      fill_wait_max = rise;
+    end
     if (rise != expected)
       fail($sformatf("%s: FILL_WAIT rose by %0d, expected %0d", name, rise, expected));
-    if (rise > fill_wait_max)
-      fill_wait_max = rise;
   endtask
 
   // Every cycle from one to the other shows a packet on both clusters,
@@ -2493,30 +2575,19 @@
     stop_stream();
   endtask
 
-  // Both rules at once. Two blocks of the lower half a window meet at the
-  // banks in every cycle, so one block is granted a cycle. The upper-half
-  // beat finds its pair free and waits no cycle. The lower-half beat waits
-  // four, and in its fifth cycle neither pipeline is granted. Every other
-  // cycle grants exactly the pipeline that the occupancy rule names, from
-  // the counts of that cycle. A cluster that is always ready has a packet in
-  // its buffer exactly while its packet is valid, and its packets are valid
-  // three cycles after their grants.
-  task automatic fill_conflict_case(bit [39:0] line);
+  // Grants of a conflict stream, taken from the first valid cycle of each
+  // block, since both clusters are always ready. From the first cycle to the
+  // last, both pipelines request the same banks in every cycle. The pipeline
+  // that the conflict rule of the cycle names is granted and the other one
+  // loses a conflict, except in a priority cycle, in which neither is
+  // granted. A cycle in which the two rules name different pipelines is
+  // marked decisive.
+  function automatic void check_stream_grants(longint from, longint upto, bit priority_cycles[longint],
+                                              string name, ref bit [1:0] lost[longint],
+                                              ref bit decisive[longint]);
     longint grant_of[2][$];
     longint position_of[2][$];
     int     head[2] = '{0, 0};
-    int     younger_wins = 0;
-    longint from;
-    longint start;
-    longint fill_cycle;
-
-    orphan_miss(line);
-    start_stream(1);
-    from = cycle;
-    timed_beats(line, 1'b1, '{2}, 0, "upper half beside a conflict stream", start);
-    timed_beats(line, 1'b0, '{2}, FILL_WAIT_LIMIT, "lower half behind a conflict stream", start);
-    fill_cycle = start + 2 + FILL_REQUEST_DELAY + FILL_WAIT_LIMIT;
-    stop_stream();
 
     for (int uid = stream_first_uid; uid < next_uid; uid++)
       if (blocks.exists(uid) && blocks[uid].first_valid_cycle >= 0) begin
@@ -2524,9 +2595,7 @@
         position_of[blocks[uid].cluster].push_back(blocks[uid].position);
       end
 
-    // The line's tag write follows the fill's cycle and sends the waiting
-    // blocks back to the tags, so the check ends in the cycle after the fill
-    for (longint x = from; x <= fill_cycle + 1; x++) begin
+    for (longint x = from; x <= upto; x++) begin
       bit [1:0] granted;
       int       older;
       int       winner;
@@ -2536,20 +2605,63 @@
         granted[c] = head[c] < grant_of[c].size() && grant_of[c][head[c]] == x;
       end
       if (head[0] >= grant_of[0].size() || head[1] >= grant_of[1].size()) begin
-        fail($sformatf("bench: conflict stream ran dry in cycle %0d", x));
+        fail($sformatf("bench: %s: conflict stream ran dry in cycle %0d", name, x));
         return;
       end
       older  = position_of[0][head[0]] < position_of[1][head[1]] ? 0 : 1;
-      winner = conflict_winner(int'(valid_log[x][0]), int'(valid_log[x][1]), older);
-      if (x != fill_cycle && winner != older)
-        younger_wins++;
-      if (x == fill_cycle && granted != 2'b00)
-        fail($sformatf("conflict stream: pipelines %b granted in the fill's cycle %0d", granted, x));
-      else if (x != fill_cycle && granted != 2'b01 << winner)
-        fail($sformatf("conflict stream: pipelines %b granted in cycle %0d, expected %0d (packets %b, older %0d)",
-                       granted, x, winner, valid_log[x], older));
+      winner = conflict_winner(int'(valid_log[x][0]), int'(valid_log[x][1]), older,
+                               arbitration_at(x)[OCCUPANCY_RULE]);
+      if (conflict_winner(int'(valid_log[x][0]), int'(valid_log[x][1]), older, 1'b1) != older)
+        decisive[x] = 1;
+      if (priority_cycles.exists(x)) begin
+        if (granted != 2'b00)
+          fail($sformatf("%s: pipelines %b granted in the priority cycle %0d", name, granted, x));
+      end else begin
+        lost[x] = 2'b01 << (1 - winner);
+        if (granted != 2'b01 << winner)
+          fail($sformatf("%s: pipelines %b granted in cycle %0d, expected %0d (packets %b, older %0d, ARBITRATION %0d)",
+                         name, granted, x, winner, valid_log[x], older, arbitration_at(x)));
+      end
+    end
+  endfunction
+
+  // Both rules at once. Two blocks of the lower half a window meet at the
+  // banks in every cycle, so one block is granted a cycle. The upper-half
+  // beat finds its pair free and waits no cycle. The lower-half beat waits
+  // four, and in its fifth cycle neither pipeline is granted. Every other
+  // cycle grants exactly the pipeline that the conflict rule names, from
+  // the counts of that cycle. A cluster that is always ready has a packet in
+  // its buffer exactly while its packet is valid, and its packets are valid
+  // three cycles after their grants. Without fill_priority the lower half
+  // waits as long as the stream runs.
+  task automatic fill_conflict_case(bit [39:0] line);
+    bit       priority_cycles[longint];
+    bit [1:0] lost[longint];
+    bit       decisive[longint];
+    longint   from;
+    longint   start;
+    longint   upto;
+
+    orphan_miss(line);
+    start_stream(1);
+    from = cycle;
+    timed_beats(line, 1'b1, '{2}, 0, "upper half beside a conflict stream", start);
+    if (arbitration_shadow[FILL_PRIORITY]) begin
+      timed_beats(line, 1'b0, '{2}, FILL_WAIT_LIMIT, "lower half behind a conflict stream", start);
+      priority_cycles[start + 2 + FILL_REQUEST_DELAY + FILL_WAIT_LIMIT] = 1;
+
+      // The line's tag write follows the fill's cycle and sends the waiting
+      // blocks back to the tags, so the check ends in the cycle after the fill
+      upto = start + 2 + FILL_REQUEST_DELAY + FILL_WAIT_LIMIT + 1;
+    end else begin
+      timed_beats(line, 1'b0, '{2}, -1, "lower half behind a conflict stream", start);
+      upto = cycle - 1;
     end
-    $display("- conflict stream: %0d cycles checked, %0d won by the younger block", fill_cycle + 2 - from, younger_wins);
+    stop_stream();
+
+    check_stream_grants(from, upto, priority_cycles, "conflict stream", lost, decisive);
+    $display("- conflict stream: %0d cycles checked, %0d in which the two rules differ", upto - from + 1,
+             decisive.size());
   endtask
 
   // The longest span with both priority writes. The span's blocks read the
@@ -2557,7 +2669,11 @@
   // from t + 4 to t + 7 and is written by the priority in t + 8, and the
   // upper half, buffered behind it, follows in t + 9. Block x, which lost
   // eight conflicts up to t + 7, loses both cycles and is granted in t + 10,
-  // the cycle of the tag write.
+  // the cycle of the tag write. Without occupancy_rule x is granted in t + 4,
+  // and the beat waits behind x + 1, x + 3 and x + 5 of pipeline k, so it is
+  // still written in t + 8. Without fill_priority the beat waits until k's
+  // last block has passed, which the interface does not bound, so only the
+  // conflicts are compared.
   task automatic starved_span_case(int starved, bit [39:0] line, bit [39:0] fill_line);
     counters_t first_counts;
     counters_t last_counts;
@@ -2577,11 +2693,10 @@
     read_fill_wait(last_wait);
     read_counters(last_counts);
 
-    expected[starved]     = 8;
-    expected[1 - starved] = 0;
+    span_losses(starved, expected);
     check_rise(first_counts, last_counts, expected,
                $sformatf("longest span in pipeline %0d with both priority writes", starved));
-    if (int'(last_wait - first_wait) != FILL_WAIT_LIMIT)
+    if (arbitration_shadow[FILL_PRIORITY] && int'(last_wait - first_wait) != FILL_WAIT_LIMIT)
       fail($sformatf("longest span in pipeline %0d: FILL_WAIT rose by %0d, expected %0d", starved,
                      int'(last_wait - first_wait), FILL_WAIT_LIMIT));
 
@@ -2592,12 +2707,78 @@
       fail($sformatf("line %h missed after its fill", fill_line));
   endtask
 
+  // An upper half at the pins in cycle t waits and is written by the
+  // priority in t + 6, which clears the count. The lower half, at the pins
+  // in t + 5, is buffered from t + 7 and starts a count of its own, so it is
+  // written by the priority in t + 11. FILL_WAIT rises by four for each
+  // half, and both clusters miss the packets of t + 9, t + 14 and of the tag
+  // write, t + 16 and t + 17. The rise spans two writes, so it stays out of
+  // fill_wait_max_cycles.
+  task automatic late_lower_half_case(bit [39:0] line);
+    bit        gaps[longint];
+    bit [31:0] first_value;
+    bit [31:0] last_value;
+    longint    from;
+    longint    when;
+    longint    upto;
+
+    orphan_miss(line);
+    start_stream(0);
+    from = cycle;
+    read_fill_wait(first_value);
+    when = cycle + 2;
+    send_beat(line, 1'b1, when);
+    send_beat(line, 1'b0, when + FILL_WAIT_LIMIT + 1);
+    while (cycle < when + 30)
+      clk_wait(1);
+    read_fill_wait(last_value);
+    if (int'(last_value - first_value) != 2 * FILL_WAIT_LIMIT)
+      fail($sformatf("lower half 5 cycles after the upper half: FILL_WAIT rose by %0d, expected %0d",
+                     int'(last_value - first_value), 2 * FILL_WAIT_LIMIT));
+    gaps[gap_of(when)] = 1;
+    gaps[gap_of(when + FILL_WAIT_LIMIT + 1)] = 1;
+    add_tag_write_gaps(gaps, gap_of(when + FILL_WAIT_LIMIT + 1));
+    upto = gap_of(when + FILL_WAIT_LIMIT + 1) + 10;
+    check_gaps(from, upto, gaps, "lower half 5 cycles after the upper half");
+    stop_stream();
+  endtask
+
+  // Without fill_priority both halves wait behind a stream of whole lines
+  // for as long as it runs, in every cycle from the first one's request,
+  // and no packet cycle is lost. They are written once the stream stops.
+  task automatic waiting_beats_case(bit [39:0] line, bit first_half);
+    bit     gaps[longint];
+    longint from;
+    longint when;
+    int     misses;
+
+    orphan_miss(line);
+    start_stream(0);
+    from = cycle;
+    timed_beats(line, first_half, '{2, 5}, -1, $sformatf("halves behind a stream, half %0d first", first_half),
+                when);
+    check_gaps(from, cycle - 1, gaps, "halves behind a stream without fill_priority");
+    stop_stream();
+
+    misses = miss_count;
+    send(sequential_window(line));
+    wait_idle();
+    if (miss_count != misses)
+      fail($sformatf("line %h missed after its fill", line));
+  endtask
+
   task automatic fill_cases();
     make_pair_lines();
-    for (int index = 0; index < 2; index++)
-      starved_beats_case(line_at(8'(8'h60 + 2 * index), 32'h0013_0000 + 32'(index)), 1'(index));
-    for (int delay = 1; delay <= FILL_WAIT_LIMIT; delay++)
-      overtaken_beat_case(line_at(8'(8'h62 + 2 * delay), 32'h0013_0001 + 32'(delay)), delay);
+    if (arbitration_shadow[FILL_PRIORITY]) begin
+      for (int index = 0; index < 2; index++)
+        starved_beats_case(line_at(8'(8'h60 + 2 * index), 32'h0013_0000 + 32'(index)), 1'(index));
+      for (int delay = 1; delay <= FILL_WAIT_LIMIT; delay++)
+        overtaken_beat_case(line_at(8'(8'h62 + 2 * delay), 32'h0013_0001 + 32'(delay)), delay);
+      late_lower_half_case(line_at(8'h74, 32'h0013_0020));
+    end else begin
+      for (int index = 0; index < 2; index++)
+        waiting_beats_case(line_at(8'(8'h60 + 2 * index), 32'h0013_0000 + 32'(index)), 1'(index));
+    end
     for (int index = 0; index < 2; index++)
       fill_conflict_case(line_at(8'(8'h6c + 2 * index), 32'h0013_0006 + 32'(index)));
   endtask
@@ -2622,9 +2803,480 @@
       $display("- longest span with both priority writes: starved pipeline %0d", starved);
       starved_span_case(starved, pair_lines[starved], line_at(8'(8'h70 + 2 * starved), 32'h0013_0010 + 32'(starved)));
     end
-    $display("FIGURE fill_wait_max_cycles %0d", fill_wait_max);
-    $display("FIGURE fill_loss_first_beat_cycles %0d", fill_loss_first);
-    $display("FIGURE fill_loss_second_beat_cycles %0d", fill_loss_second);
+    if (arbitration_shadow[FILL_PRIORITY]) begin
+      $display("FIGURE fill_wait_max_cycles %0d", fill_wait_max);
+      $display("FIGURE fill_loss_first_beat_cycles %0d", fill_loss_first);
+      $display("FIGURE fill_loss_second_beat_cycles %0d", fill_loss_second);
+    end
+    settle();
+  endtask
+
+  // ==========================================================================
+  // Run: arbitration_bits, register and resets
+  // ==========================================================================
+  // The reset value, every value with the upper write bits set, read back at
+  // each byte address of the register. MODE and ARBITRATION stay apart, and
+  // the unmapped alias of register index 7 is refused without effect.
+  task automatic arbitration_register_case();
+    apb_result_t result;
+    bit [31:0]   value;
+
+    apb_read(REG_ARBITRATION, value);
+    if (value != {30'b0, ARBITRATION_RESET})
+      fail($sformatf("ARBITRATION reset value %h", value));
+    for (int written = 0; written < 4; written++) begin
+      apb_write(REG_ARBITRATION | 12'(written), 32'hFFFF_FFFC | 32'(written));
+      for (int low = 0; low < 4; low++) begin
+        apb_read(REG_ARBITRATION | 12'(low), value);
+        if (value != 32'(written))
+          fail($sformatf("ARBITRATION read %h after a write of %h", value, 32'hFFFF_FFFC | 32'(written)));
+      end
+    end
+
+    write_mode(4'h5);
+    apb_read(REG_ARBITRATION, value);
+    apb_write(REG_ARBITRATION, 32'h0);
+    apb_read(REG_MODE, value);
+    write_mode(MODE_RESET);
+    apb_checked(1'b1, 12'h03C, 32'h3, result);
+    apb_checked(1'b0, 12'h03C, 32'h0, result);
+    apb_read(REG_ARBITRATION, value);
+    if (value != 0)
+      fail($sformatf("ARBITRATION read %h after a write to 0x03C", value));
+    apb_write(REG_ARBITRATION, {30'b0, ARBITRATION_RESET});
+  endtask
+
+  // Accesses during a core reset end at once with an error and no effect,
+  // and the reset sets both bits. A write taken just after rst_n falls is
+  // pending when the APB side sees the reset, which ends it with an error
+  // and clears its request. With rst_n low for six pclk cycles, one above
+  // the interface's minimum, the request is gone before the reset ends, so
+  // the write has no effect and the bits read 3. An access in the first
+  // pclk cycle after the reset may see either side of it: a read that
+  // completes returns 3, and a write that completes without an error
+  // holds.
+  task automatic core_reset_access_case();
+    apb_result_t result;
+    bit [31:0]   value;
+    bit          done;
+
+    apb_write(REG_ARBITRATION, 32'h0);
+    @(posedge pclk);
+    done = 0;
+    fork
+      begin
+        apb_checked(1'b1, REG_ARBITRATION, 32'h1, result);
+        done = 1;
+      end
+    join_none
+    #3.0;
+    core_reset_request  = 48;
+    arbitration_unknown = 1;
+    wait (done);
+    if (!result.done || !result.error || result.waits == 0)
+      fail($sformatf("ARBITRATION write pending at a core reset: done %0d pslverr %0d after %0d waits",
+                     result.done, result.error, result.waits));
+    wait_bp_ready();
+    apb_checked(1'b0, REG_ARBITRATION, 32'h0, result);
+    if (result.error || result.data != {30'b0, ARBITRATION_RESET})
+      fail($sformatf("ARBITRATION read %h, pslverr %0d, after a core reset ended a pending write of 1",
+                     result.data, result.error));
+    else if (result.data != {30'b0, arbitration_shadow})
+      set_arbitration(result.data[1:0], cycle);
+    arbitration_unknown = 0;
+    $display("- write of 1 pending at a core reset of 48 cycles: ARBITRATION reads %0d afterwards", result.data);
+
+    apb_write(REG_ARBITRATION, 32'h0);
+    core_reset_request = 200;
+    wait (!rst_n);
+    clk_wait(60);
+    apb_checked(1'b1, REG_ARBITRATION, 32'h1, result);
+    if (!result.error)
+      fail("ARBITRATION write in core reset completed without pslverr");
+    apb_checked(1'b0, REG_ARBITRATION, 32'h0, result);
+    if (!result.error)
+      fail("ARBITRATION read in core reset completed without pslverr");
+    wait_bp_ready();
+    apb_read(REG_ARBITRATION, value);
+    if (value != {30'b0, ARBITRATION_RESET})
+      fail($sformatf("ARBITRATION read %h after a core reset with writes in it", value));
+
+    for (int round = 0; round < 2; round++) begin
+      apb_write(REG_ARBITRATION, 32'h0);
+      core_reset_request = 16;
+      wait (!rst_n);
+      wait (rst_n);
+      repeat (SYNC_STAGES) @(posedge clk);
+      @(posedge pclk);
+      apb_checked(1'(round), REG_ARBITRATION, 32'h1, result);
+      if (!result.done)
+        fail("ARBITRATION access after core reset did not complete");
+      else if (round == 0 && !result.error && result.data != {30'b0, ARBITRATION_RESET})
+        fail($sformatf("ARBITRATION read %h in the first cycle after a core reset", result.data));
+      else if (round == 1 && !result.error)
+        set_arbitration(2'b01, result.take_cycle + SERVICE_DELAY + 1);
+      repeat (8) @(posedge pclk);
+      apb_read(REG_ARBITRATION, value);
+      if (value != {30'b0, arbitration_shadow})
+        fail($sformatf("ARBITRATION read %h after an access in the first cycle after a core reset, expected %h",
+                       value, arbitration_shadow));
+      wait_bp_ready();
+    end
+  endtask
+
+  // An APB reset alone over an occupancy conflict keeps the bits, and they
+  // decide the conflict. The older block's cluster holds two packets and
+  // the younger one's none. A read in the first pclk cycle after the reset
+  // returns the bits.
+  task automatic apb_reset_bits_case(bit [1:0] value, int older_pipe, bit [39:0] line);
+    counters_t   first_counts;
+    counters_t   last_counts;
+    apb_result_t result;
+    stimulus_t   stimulus;
+    int          count[2];
+    int          expected[2];
+    int          winner;
+
+    apb_write(REG_ARBITRATION, {30'b0, value});
+    align_pipe(older_pipe, hot_lines[0]);
+    wait_idle();
+    read_counters(first_counts);
+
+    fork
+      apb_reset_pulse(16);
+    join_none
+    count[older_pipe]     = 2;
+    count[1 - older_pipe] = 0;
+    winner = conflict_winner(count[0], count[1], older_pipe, value[OCCUPANCY_RULE]);
+    hold_packets(count);
+    stimulus = plain(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
+    for (int index = 0; index < 2; index++) begin
+      int pipe = index == 0 ? older_pipe : 1 - older_pipe;
+      stimulus.latency[index] = count[pipe] > 0 ? 0 : pipe == winner ? FIRST : LATER;
+    end
+    window_queue.push_back(stimulus);
+    clk_wait(30);
+    if (presetn)
+      fail("bench: the APB reset ended before the conflict");
+    ready_percent = '{100, 100};
+
+    wait (presetn);
+    repeat (SYNC_STAGES) @(posedge pclk);
+    apb_checked(1'b0, REG_ARBITRATION, 32'h0, result);
+    if (!result.done || result.error || result.data != {30'b0, value})
+      fail($sformatf("first ARBITRATION read after an APB reset: done %0d pslverr %0d data %h, expected %h",
+                     result.done, result.error, result.data, value));
+    wait_idle();
+    read_counters(last_counts);
+    expected[winner]     = 0;
+    expected[1 - winner] = 1;
+    check_rise(first_counts, last_counts, expected,
+               $sformatf("APB reset over a conflict, ARBITRATION %0d, older block in pipeline %0d", value,
+                         older_pipe));
+  endtask
+
+  // A core reset in the middle of traffic, with accesses running, sets both
+  // bits, and an occupancy conflict after it is decided by B0's rule
+  task automatic core_reset_bits_case(bit [1:0] value);
+    bit [31:0] read_value;
+
+    apb_write(REG_ARBITRATION, {30'b0, value});
+    busy_knobs();
+    apb_traffic_on = 1;
+    fork
+      apb_traffic();
+    join_none
+    random_traffic(300, 10);
+    send(random_window(cold_line()));
+    core_reset(24);
+    stop_apb_traffic();
+    calm_knobs();
+    wait_bp_ready();
+    make_hot_lines(32);
+    apb_read(REG_ARBITRATION, read_value);
+    if (read_value != {30'b0, ARBITRATION_RESET})
+      fail($sformatf("ARBITRATION read %h after a core reset in traffic", read_value));
+    occupancy_case(0, 2, 0, hot_lines[16]);
+    occupancy_case(1, 2, 1, hot_lines[17]);
+  endtask
+
+  // ==========================================================================
+  // Run: arbitration_bits, changes in mid-traffic
+  // ==========================================================================
+  bit arbitration_write_done;
+
+  // Starts a write of ARBITRATION, which the APB master takes at the next
+  // pclk edge, and gives the cycle in which the core services it
+  task automatic start_arbitration_write(bit [1:0] value, output longint service);
+    longint first;
+    if (apb_busy || apb_requests.size() > 0)
+      fail("bench: APB master busy at an ARBITRATION write");
+    @(posedge pclk);
+    first = cycle;
+    @(posedge pclk);
+    service = cycle + (cycle - first) + SERVICE_DELAY;
+    arbitration_write_done = 0;
+    fork
+      begin
+        apb_write(REG_ARBITRATION, {30'b0, value});
+        arbitration_write_done = 1;
+      end
+    join_none
+  endtask
+
+  task automatic finish_arbitration_write(longint service);
+    wait (arbitration_write_done);
+    if (arbitration_changes[$].from != service + 1)
+      fail($sformatf("bench: ARBITRATION write serviced in cycle %0d, expected %0d",
+                     arbitration_changes[$].from - 1, service));
+  endtask
+
+  // Writes of the halves of a line at the pins in the given cycles (-1 for
+  // a half not sent) while blocks request the banks of each contested half
+  // in every cycle. A half is buffered from two cycles after the pins, the
+  // lower half is requested ahead of the upper, and an uncontested half is
+  // written in its first requested cycle. The count follows the model with
+  // the bits of each cycle. Gives each half's write cycle (-1 for none up to
+  // the last cycle), the priority cycles and the cycles of waiting.
+  function automatic void predict_fill(longint arrival[2], bit contested[2], longint upto,
+                                       output longint written[2], ref bit priority_cycles[longint],
+                                       ref bit waiting[longint]);
+    fill_count_model count = new();
+    longint          first = -1;
+
+    written = '{-1, -1};
+    for (int h = 0; h < 2; h++)
+      if (arrival[h] >= 0 && (first < 0 || arrival[h] < first))
+        first = arrival[h];
+    if (first < 0)
+      return;
+
+    for (longint x = first + FILL_REQUEST_DELAY; x <= upto; x++) begin
+      bit buffered[2];
+      int requested;
+      bit fill_priority = arbitration_at(x)[FILL_PRIORITY];
+      for (int h = 0; h < 2; h++)
+        buffered[h] = arrival[h] >= 0 && x >= arrival[h] + FILL_REQUEST_DELAY && written[h] < 0;
+      requested = buffered[0] ? 0 : buffered[1] ? 1 : -1;
+      if (requested < 0) begin
+        count.step(1'b0, 1'b0, fill_priority);
+      end else if (count.priority_now() || !contested[requested]) begin
+        if (count.priority_now())
+          priority_cycles[x] = 1;
+        written[requested] = x;
+        count.step(1'b0, buffered[1 - requested], fill_priority);
+      end else begin
+        waiting[x] = 1;
+        count.step(1'b1, 1'b0, fill_priority);
+      end
+    end
+  endfunction
+
+  function automatic int cycles_in(bit marked[longint], longint from, longint upto);
+    int total = 0;
+    foreach (marked[x])
+      if (x >= from && x <= upto)
+        total++;
+    return total;
+  endfunction
+
+  // Whole lines stream on both pairs of the fill. A write serviced in cycle
+  // s clears fill_priority and one serviced in s2 sets it again, while a
+  // beat at the pins in cycle t = s - 1 - k waits, so that the count
+  // registered at the end of s is k for k up to 4. A count of 4 still takes
+  // cycle s + 1, a smaller one is cleared from s + 2 on, and the beat is then
+  // written by the priority in s2 + 5. With k = 5 cycle s is the priority
+  // cycle itself. With both halves the lower half arrives four cycles after
+  // the upper one and takes the priority cycle t + 6, and the upper half
+  // follows in t + 7 only if the count was kept with fill_priority set in
+  // t + 6. Both clusters miss the packet three cycles after each priority
+  // cycle, and two more after the line's tag write.
+  task automatic priority_switch_case(bit [39:0] line, int k, bit both);
+    bit        priority_cycles[longint];
+    bit        waiting[longint];
+    bit        gaps[longint];
+    bit        contested[2] = '{1, 1};
+    longint    arrival[2];
+    longint    written[2];
+    longint    service;
+    longint    restore;
+    longint    t;
+    longint    from;
+    longint    upto;
+    longint    first_snapshot;
+    bit [31:0] first_wait;
+    bit [31:0] last_wait;
+    int        expected;
+    int        misses;
+    string     name = $sformatf("fill_priority cleared with a count of %0d", k);
+
+    if (both)
+      name = {name, ", both halves"};
+    $display("- %s", name);
+    orphan_miss(line);
+    start_stream(0);
+    from = cycle;
+    read_fill_wait(first_wait);
+    first_snapshot = snapshot_cycle;
+
+    start_arbitration_write(2'b01, service);
+    t = service - 1 - k;
+    arrival = '{both ? t + FILL_WAIT_LIMIT : -1, t};
+    send_beat(line, 1'b1, t);
+    if (both)
+      send_beat(line, 1'b0, t + FILL_WAIT_LIMIT);
+    finish_arbitration_write(service);
+    while (cycle < t + 20)
+      clk_wait(1);
+    start_arbitration_write(2'b11, restore);
+    finish_arbitration_write(restore);
+    while (cycle < restore + 20)
+      clk_wait(1);
+    read_fill_wait(last_wait);
+    upto = cycle - 1;
+
+    predict_fill(arrival, contested, upto, written, priority_cycles, waiting);
+    expected = cycles_in(waiting, first_snapshot, snapshot_cycle - 1);
+    if (int'(last_wait - first_wait) != expected)
+      fail($sformatf("%s: FILL_WAIT rose by %0d, expected %0d", name, int'(last_wait - first_wait), expected));
+    foreach (priority_cycles[x])
+      gaps[x + GRANT_TO_PACKET] = 1;
+    if (written[0] >= 0 && written[1] >= 0)
+      add_tag_write_gaps(gaps, (written[0] > written[1] ? written[0] : written[1]) + GRANT_TO_PACKET);
+    check_gaps(from, upto, gaps, name);
+
+    if (!both)
+      send_beat(line, 1'b0, cycle + 2);
+    stop_stream();
+    misses = miss_count;
+    send(sequential_window(line));
+    wait_idle();
+    if (miss_count != misses)
+      fail($sformatf("line %h missed after its fill", line));
+  endtask
+
+  // Two blocks of the lower half a window meet at the banks in every cycle.
+  // A lower-half beat takes the priority cycle w, after which the older
+  // block's pipeline holds a packet and the other one none, so the two
+  // conflict rules name different pipelines. A write serviced in cycle
+  // s = w + offset changes the bits from one value to another. Each cycle's
+  // grant is compared with the rule of its own cycle, and the rise of both
+  // conflict counters between two snapshots with the losers of the cycles
+  // before each snapshot's service.
+  task automatic rule_switch_case(bit [39:0] line, bit [1:0] old_value, bit [1:0] new_value, int offset,
+                                  ref int decided[2]);
+    bit        priority_cycles[longint];
+    bit        waiting[longint];
+    bit [1:0]  lost[longint];
+    bit        decisive[longint];
+    bit        contested[2] = '{1, 0};
+    longint    arrival[2];
+    longint    written[2];
+    longint    service;
+    longint    from;
+    longint    upto;
+    longint    first_snapshot;
+    bit [31:0] first_counts[2];
+    bit [31:0] last_counts[2];
+    int        expected[2];
+    int        misses;
+    string     name = $sformatf("ARBITRATION %0d to %0d serviced %0d cycles after the priority cycle", old_value, new_value, offset);
+
+    $display("- %s", name);
+    orphan_miss(line);
+    if (arbitration_shadow != old_value)
+      apb_write(REG_ARBITRATION, {30'b0, old_value});
+    start_stream(1);
+    from = cycle;
+    apb_write(REG_SNAPSHOT, 32'h1);
+    first_snapshot = snapshot_cycle;
+    apb_read(REG_CONFLICT_P0, first_counts[0]);
+    apb_read(REG_CONFLICT_P1, first_counts[1]);
+
+    start_arbitration_write(new_value, service);
+    arrival = '{service - offset - FILL_REQUEST_DELAY - FILL_WAIT_LIMIT, -1};
+    send_beat(line, 1'b0, arrival[0]);
+    finish_arbitration_write(service);
+    while (cycle < service + 30)
+      clk_wait(1);
+    apb_write(REG_SNAPSHOT, 32'h1);
+    apb_read(REG_CONFLICT_P0, last_counts[0]);
+    apb_read(REG_CONFLICT_P1, last_counts[1]);
+    upto = cycle - 1;
+
+    // The upper half completes the line after the checked cycles
+    send_beat(line, 1'b1, cycle + 2);
+    stop_stream();
+
+    predict_fill(arrival, contested, upto, written, priority_cycles, waiting);
+    if (priority_cycles.size() != 1 || !priority_cycles.exists(service - offset))
+      fail($sformatf("bench: %s: the beat does not take cycle %0d", name, service - offset));
+    check_stream_grants(from, upto, priority_cycles, name, lost, decisive);
+    expected = '{0, 0};
+    foreach (lost[x])
+      if (x >= first_snapshot && x < snapshot_cycle)
+        for (int c = 0; c < 2; c++)
+          expected[c] += int'(lost[x][c]);
+    for (int c = 0; c < 2; c++)
+      if (int'(last_counts[c] - first_counts[c]) != expected[c])
+        fail($sformatf("%s: CONFLICT_P%0d rose by %0d, expected %0d", name, c,
+                       int'(last_counts[c] - first_counts[c]), expected[c]));
+    if (decisive.exists(service))
+      decided[0]++;
+    if (decisive.exists(service + 1))
+      decided[1]++;
+
+    misses = miss_count;
+    send(sequential_window(line));
+    wait_idle();
+    if (miss_count != misses)
+      fail($sformatf("line %h missed after its fill", line));
+  endtask
+
+  task automatic run_arbitration_bits();
+    int decided[2] = '{0, 0};
+    int index      = 0;
+    int pairs[4][2] = '{'{3, 2}, '{2, 3}, '{3, 0}, '{2, 1}};
+
+    calm_knobs();
+    arbitration_start = -1;
+    make_hot_lines(32);
+    arbitration_register_case();
+
+    make_pair_lines();
+    for (int k = 0; k <= FILL_WAIT_LIMIT + 1; k++) begin
+      priority_switch_case(line_at(8'(8'h60 + 2 * index), 32'h0014_0000 + 32'(index)), k, 1'b0);
+      index++;
+    end
+    for (int k = FILL_WAIT_LIMIT; k <= FILL_WAIT_LIMIT + 1; k++) begin
+      priority_switch_case(line_at(8'(8'h60 + 2 * index), 32'h0014_0000 + 32'(index)), k, 1'b1);
+      index++;
+    end
+
+    // Both directions of the conflict rule with the change in the cycle
+    // after the priority cycle and in the one after that, then both bits at
+    // once with the count of 4 registered in the cycle of the change
+    for (int pair = 0; pair < 2; pair++)
+      for (int offset = -1; offset <= 1; offset++) begin
+        rule_switch_case(line_at(8'(8'h60 + 2 * index), 32'h0014_0000 + 32'(index)), 2'(pairs[pair][0]),
+                         2'(pairs[pair][1]), offset, decided);
+        index++;
+      end
+    for (int pair = 2; pair < 4; pair++) begin
+      rule_switch_case(line_at(8'(8'h60 + 2 * index), 32'h0014_0000 + 32'(index)), 2'(pairs[pair][0]),
+                       2'(pairs[pair][1]), -1, decided);
+      index++;
+    end
+    $display("- rule changes: %0d decided by the old rule in the cycle of the write, %0d by the new one in the next",
+             decided[0], decided[1]);
+    if (decided[0] == 0 || decided[1] == 0)
+      fail("bench: no rule change met a conflict that the two rules decide differently");
+    apb_write(REG_ARBITRATION, {30'b0, ARBITRATION_RESET});
+
+    for (int value = 0; value < 3; value++)
+      apb_reset_bits_case(2'(value), value % 2, hot_lines[16 + value]);
+    core_reset_bits_case(2'b00);
+    core_reset_access_case();
     settle();
   endtask
 
@@ -3713,7 +4365,9 @@
   // Run: apb
   // ==========================================================================
   task automatic run_apb();
-    bit [11:0]   unmapped[5] = '{12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
+    // C0 maps 0x01C (ARBITRATION), which A0 and B0 leave unmapped. 0x03C
+    // keeps an unmapped address that decodes register index 7.
+    bit [11:0]   unmapped[5] = '{12'h03C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
     apb_result_t result;
     bit [31:0]   value;
     counters_t   first_counts;
@@ -3961,6 +4615,9 @@
     mode_shadow         = MODE_RESET;
     snapshots_clear     = 1;
     mode_write_pending  = 0;
+    arbitration_shadow  = ARBITRATION_RESET;
+    arbitration_unknown = 0;
+    snapshot_cycle      = -1;
     mode_changed_cycle  = 0;
     order_lag_limit     = 2 * ORDER_GROUPS;
     miss_open           = 0;
@@ -4016,9 +4673,13 @@
     depth_known = 0;
     depth = DEFAULT_DEPTH;
     void'($value$plusargs("holding_limit=%d", limit_override));
+    arbitration_start = -1;
+    void'($value$plusargs("arbitration=%d", arbitration_start));
     cluster_limit = holding_limit(depth);
     void'($urandom(seed));
     $display("bench test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
+    if (arbitration_start >= 0)
+      $display("bench writes ARBITRATION %0d after each core reset", arbitration_start);
 
     bring_up();
     case (test_name)
@@ -4034,6 +4695,7 @@
       "seq_wrap":     run_seq_wrap();
       "random":       run_random();
       "arbitration":  run_arbitration();
+      "arbitration_bits": run_arbitration_bits();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 

B0 fill rule: a fill beat that has waited four cycles takes its banks ahead of both pipelines, in the reference model and the testbench.

--- a/model/ifu_ref_model.sv
+++ b/model/ifu_ref_model.sv
@@ -203,6 +203,14 @@
   // cycle, after eight lost conflicts and two fill priority cycles
   localparam int REQUEST_CYCLE_LIMIT = 11;
 
+  // A buffered fill beat that has lost its banks for this many cycles in a
+  // row takes them in the next cycle, ahead of both pipelines. A beat at the
+  // pins in cycle t requests its banks from cycle t + 2, and a block granted
+  // in cycle g is valid at its cluster's port in cycle g + 3.
+  localparam int FILL_WAIT_LIMIT    = 4;
+  localparam int FILL_REQUEST_DELAY = 2;
+  localparam int GRANT_TO_PACKET    = 3;
+
   // ==========================================================================
   // Tags, victim choice and parity
   // ==========================================================================
--- a/tb/bachata_ifu_tb.sv
+++ b/tb/bachata_ifu_tb.sv
@@ -1832,6 +1832,8 @@
   // Filled in by the arbiter monitor, which only the make build binds
   bit arbiter_monitor_on;
   int request_cycles_max;
+  int fill_priority_writes;
+  int fill_priority_lost;
 
   // Leaves the given numbers of packets waiting in the two delivery buffers.
   // The cluster that gets more stalls first while the other drains, then both
@@ -2271,6 +2273,335 @@
     check_rise(first_counts, last_counts, expected, $sformatf("longest span in pipeline %0d", starved));
   endtask
 
+  // ==========================================================================
+  // Run: arbitration, fill beats behind reads
+  // ==========================================================================
+  // The stream lines hit in way 0 of even sets, so their halves read bank
+  // pairs 0 and 1, which are the pairs of a fill into way 0 of an even set.
+  bit [39:0] pair_lines[$];
+  bit [1:0]  valid_log[longint];
+  bit        stream_on;
+  bit        stream_running;
+  bit        stream_lower;
+  int        stream_first_uid;
+  int        fill_wait_max;
+  int        fill_loss_first;
+  int        fill_loss_second;
+
+  task automatic make_pair_lines();
+    pair_lines.delete();
+    for (int index = 0; index < 16; index++)
+      pair_lines.push_back(line_at(8'(8'h20 + 2 * index), 32'h0012_0000 + 32'(index)));
+    preload(pair_lines);
+    foreach (pair_lines[index]) begin
+      int way = cache.find(pair_lines[index], mode_shadow[MODE_PARITY_CHECK]);
+      if (way != 0)
+        fail($sformatf("bench: stream line %h in way %0d", pair_lines[index], way));
+    end
+  endtask
+
+  // One window a cycle, either whole lines, one half to each pipeline, or
+  // two blocks of the lower half, which meet at the banks in every cycle.
+  // Both packet valids are logged in every cycle.
+  task automatic stream();
+    int index = 0;
+    stream_running = 1;
+    while (stream_on) begin
+      while (window_queue.size() < 4) begin
+        bit [39:0] line = pair_lines[index % pair_lines.size()];
+        if (stream_lower)
+          send(branch_window(line, 6'd2, 2'b11, 6'd12, 6'd14, 6'd30));
+        else
+          send(sequential_window(line));
+        index++;
+      end
+      clk_wait(1);
+      valid_log[cycle] = pkt_valid;
+    end
+    stream_running = 0;
+  endtask
+
+  task automatic start_stream(bit lower);
+    stream_lower     = lower;
+    stream_on        = 1;
+    stream_first_uid = next_uid;
+    valid_log.delete();
+    fork
+      stream();
+    join_none
+    clk_wait(60);
+  endtask
+
+  task automatic stop_stream();
+    stream_on = 0;
+    wait (!stream_running);
+    window_queue.delete();
+    wait_idle();
+  endtask
+
+  // A block of the line misses and a back-end redirect kills it after it
+  // has allocated. The miss stays busy with no block waiting, so that its
+  // beats can come in while other lines stream.
+  task automatic orphan_miss(bit [39:0] line);
+    int misses = miss_count;
+    if (cache.choose_victim(line, mode_shadow[MODE_PARITY_CHECK]) != 0)
+      fail($sformatf("bench: line %h has no victim in way 0", line));
+    fill_hold = 1;
+    send(one_block(line, 1'b0));
+    while (miss_count == misses) clk_wait(1);
+    plan(cycle + 1, 2, -1, 0);
+    clk_wait(10);
+    fill_hold = 0;
+    withheld.delete();
+  endtask
+
+  function automatic void send_beat(bit [39:0] line, bit half, longint when);
+    beat_queue.push_back('{when, line, half, half_data(line, half)});
+  endfunction
+
+  task automatic read_fill_wait(output bit [31:0] value);
+    apb_write(REG_SNAPSHOT, 32'h1);
+    apb_read(REG_FILL_WAIT, value);
+  endtask
+
+  // Sends one beat, or both halves, the given cycles after the start and
+  // compares the rise of FILL_WAIT, which counts the cycles of all of them
+  task automatic timed_beats(bit [39:0] line, bit half, int delay[$], int expected, string name,
+                             output longint start);
+    bit [31:0] first_value;
+    bit [31:0] last_value;
+    int        rise;
+    read_fill_wait(first_value);
+    start = cycle;
+    foreach (delay[index])
+      send_beat(line, index == 0 ? half : !half, start + delay[index]);
+    while (cycle < start + delay[delay.size() - 1] + 20)
+      clk_wait(1);
+    read_fill_wait(last_value);
+    rise = int'(last_value - first_value);
+    if (rise != expected)
+      fail($sformatf("%s: FILL_WAIT rose by %0d, expected %0d", name, rise, expected));
+    if (rise > fill_wait_max)
+      fill_wait_max = rise;
+  endtask
+
+  // Every cycle from one to the other shows a packet on both clusters,
+  // except the cycles in the gap list, which show none
+  function automatic void check_gaps(longint from, longint upto, bit gaps[longint], string name);
+    for (longint x = from; x <= upto; x++) begin
+      bit [1:0] expected = gaps.exists(x) ? 2'b00 : 2'b11;
+      if (!valid_log.exists(x)) begin
+        fail($sformatf("bench: %s: cycle %0d not logged", name, x));
+        return;
+      end
+      if (valid_log[x] != expected)
+        fail($sformatf("%s: packet valids %b in cycle %0d, expected %b", name, valid_log[x], x, expected));
+    end
+  endfunction
+
+  function automatic int max_of(int a, int b);
+    return a > b ? a : b;
+  endfunction
+
+  // Largest number of packet cycles that one cluster misses in the span
+  function automatic int missed_cycles(longint from, longint upto);
+    int missed[2] = '{0, 0};
+    for (longint x = from; x <= upto; x++)
+      for (int c = 0; c < 2; c++)
+        if (valid_log.exists(x) && !valid_log[x][c])
+          missed[c]++;
+    return max_of(missed[0], missed[1]);
+  endfunction
+
+  // Packet cycle that both clusters lose to a beat at the pins in the
+  // given cycle, which waits four cycles and is written in the fifth
+  function automatic longint gap_of(longint when);
+    return when + FILL_REQUEST_DELAY + FILL_WAIT_LIMIT + GRANT_TO_PACKET;
+  endfunction
+
+  // The tag write follows the line's last beat by a cycle and takes the tag
+  // port of both pipelines. Blocks held back by the beat are granted in the
+  // write's cycle. The blocks behind them read the tags before the write, so
+  // they look up again and are granted three cycles later, and both clusters
+  // miss the second and third packet cycles after the beat's own gap.
+  function automatic void add_tag_write_gaps(ref bit gaps[longint], input longint beat_gap);
+    gaps[beat_gap + 2] = 1;
+    gaps[beat_gap + 3] = 1;
+  endfunction
+
+  // Both beats wait behind a stream of whole lines, far apart and in the
+  // given order. Each waits four cycles, and in the next one neither
+  // pipeline is granted, so both clusters miss one packet cycle. The second
+  // beat ends the line, and its tag write costs two more.
+  task automatic starved_beats_case(bit [39:0] line, bit first_half);
+    bit     gaps[longint];
+    longint from;
+    longint when;
+    longint second;
+    longint upto;
+    int     misses;
+
+    orphan_miss(line);
+    start_stream(0);
+    from = cycle;
+    for (int beat = 0; beat < 2; beat++) begin
+      bit half = beat == 0 ? first_half : !first_half;
+      timed_beats(line, half, '{2}, FILL_WAIT_LIMIT, $sformatf("beat of half %0d behind a stream", half), when);
+      gaps[gap_of(when + 2)] = 1;
+      if (beat == 0)
+        second = cycle;
+    end
+    add_tag_write_gaps(gaps, gap_of(when + 2));
+    upto = gap_of(when + 2) + 10;
+    while (cycle <= upto)
+      clk_wait(1);
+    check_gaps(from, upto, gaps, "beats behind a stream");
+    fill_loss_first  = max_of(fill_loss_first, missed_cycles(from, second - 1));
+    fill_loss_second = max_of(fill_loss_second, missed_cycles(second, upto));
+    stop_stream();
+
+    misses = miss_count;
+    send(sequential_window(line));
+    wait_idle();
+    if (miss_count != misses)
+      fail($sformatf("line %h missed after its fill", line));
+  endtask
+
+  // The upper-half beat waits, then the lower half arrives the given cycles
+  // later and is requested instead, with the count that the upper half
+  // started. The lower half is written in the fifth cycle of that count, and
+  // the count is kept, so the upper half is written in the next cycle. A
+  // lower half four cycles late is requested first in that fifth cycle.
+  // FILL_WAIT rises by four in all, and both clusters miss the packets of
+  // both writes and of the tag write.
+  task automatic overtaken_beat_case(bit [39:0] line, int delay);
+    bit     gaps[longint];
+    longint from;
+    longint when;
+    longint upto;
+
+    orphan_miss(line);
+    start_stream(0);
+    from = cycle;
+    timed_beats(line, 1'b1, '{2, 2 + delay}, FILL_WAIT_LIMIT,
+                $sformatf("lower half %0d cycles after the upper half", delay), when);
+    gaps[gap_of(when + 2)]     = 1;
+    gaps[gap_of(when + 2) + 1] = 1;
+    add_tag_write_gaps(gaps, gap_of(when + 2) + 1);
+    upto = gap_of(when + 2) + 12;
+    check_gaps(from, upto, gaps, $sformatf("lower half %0d cycles after the upper half", delay));
+    stop_stream();
+  endtask
+
+  // Both rules at once. Two blocks of the lower half a window meet at the
+  // banks in every cycle, so one block is granted a cycle. The upper-half
+  // beat finds its pair free and waits no cycle. The lower-half beat waits
+  // four, and in its fifth cycle neither pipeline is granted. Every other
+  // cycle grants exactly the pipeline that the occupancy rule names, from
+  // the counts of that cycle. A cluster that is always ready has a packet in
+  // its buffer exactly while its packet is valid, and its packets are valid
+  // three cycles after their grants.
+  task automatic fill_conflict_case(bit [39:0] line);
+    longint grant_of[2][$];
+    longint position_of[2][$];
+    int     head[2] = '{0, 0};
+    int     younger_wins = 0;
+    longint from;
+    longint start;
+    longint fill_cycle;
+
+    orphan_miss(line);
+    start_stream(1);
+    from = cycle;
+    timed_beats(line, 1'b1, '{2}, 0, "upper half beside a conflict stream", start);
+    timed_beats(line, 1'b0, '{2}, FILL_WAIT_LIMIT, "lower half behind a conflict stream", start);
+    fill_cycle = start + 2 + FILL_REQUEST_DELAY + FILL_WAIT_LIMIT;
+    stop_stream();
+
+    for (int uid = stream_first_uid; uid < next_uid; uid++)
+      if (blocks.exists(uid) && blocks[uid].first_valid_cycle >= 0) begin
+        grant_of[blocks[uid].cluster].push_back(blocks[uid].first_valid_cycle - GRANT_TO_PACKET);
+        position_of[blocks[uid].cluster].push_back(blocks[uid].position);
+      end
+
+    // The line's tag write follows the fill's cycle and sends the waiting
+    // blocks back to the tags, so the check ends in the cycle after the fill
+    for (longint x = from; x <= fill_cycle + 1; x++) begin
+      bit [1:0] granted;
+      int       older;
+      int       winner;
+      for (int c = 0; c < 2; c++) begin
+        while (head[c] < grant_of[c].size() && grant_of[c][head[c]] < x)
+          head[c]++;
+        granted[c] = head[c] < grant_of[c].size() && grant_of[c][head[c]] == x;
+      end
+      if (head[0] >= grant_of[0].size() || head[1] >= grant_of[1].size()) begin
+        fail($sformatf("bench: conflict stream ran dry in cycle %0d", x));
+        return;
+      end
+      older  = position_of[0][head[0]] < position_of[1][head[1]] ? 0 : 1;
+      winner = conflict_winner(int'(valid_log[x][0]), int'(valid_log[x][1]), older);
+      if (x != fill_cycle && winner != older)
+        younger_wins++;
+      if (x == fill_cycle && granted != 2'b00)
+        fail($sformatf("conflict stream: pipelines %b granted in the fill's cycle %0d", granted, x));
+      else if (x != fill_cycle && granted != 2'b01 << winner)
+        fail($sformatf("conflict stream: pipelines %b granted in cycle %0d, expected %0d (packets %b, older %0d)",
+                       granted, x, winner, valid_log[x], older));
+    end
+    $display("- conflict stream: %0d cycles checked, %0d won by the younger block", fill_cycle + 2 - from, younger_wins);
+  endtask
+
+  // The longest span with both priority writes. The span's blocks read the
+  // banks of the line's lower half. That half, at the pins in t + 2, waits
+  // from t + 4 to t + 7 and is written by the priority in t + 8, and the
+  // upper half, buffered behind it, follows in t + 9. Block x, which lost
+  // eight conflicts up to t + 7, loses both cycles and is granted in t + 10,
+  // the cycle of the tag write.
+  task automatic starved_span_case(int starved, bit [39:0] line, bit [39:0] fill_line);
+    counters_t first_counts;
+    counters_t last_counts;
+    bit [31:0] first_wait;
+    bit [31:0] last_wait;
+    int        expected[2];
+    int        misses;
+    longint    start;
+
+    orphan_miss(fill_line);
+    read_counters(first_counts);
+    read_fill_wait(first_wait);
+    span_start(starved, line, start);
+    send_beat(fill_line, 1'b0, start + 2);
+    send_beat(fill_line, 1'b1, start + 3);
+    span_finish(starved, start);
+    read_fill_wait(last_wait);
+    read_counters(last_counts);
+
+    expected[starved]     = 8;
+    expected[1 - starved] = 0;
+    check_rise(first_counts, last_counts, expected,
+               $sformatf("longest span in pipeline %0d with both priority writes", starved));
+    if (int'(last_wait - first_wait) != FILL_WAIT_LIMIT)
+      fail($sformatf("longest span in pipeline %0d: FILL_WAIT rose by %0d, expected %0d", starved,
+                     int'(last_wait - first_wait), FILL_WAIT_LIMIT));
+
+    misses = miss_count;
+    send(sequential_window(fill_line));
+    wait_idle();
+    if (miss_count != misses)
+      fail($sformatf("line %h missed after its fill", fill_line));
+  endtask
+
+  task automatic fill_cases();
+    make_pair_lines();
+    for (int index = 0; index < 2; index++)
+      starved_beats_case(line_at(8'(8'h60 + 2 * index), 32'h0013_0000 + 32'(index)), 1'(index));
+    for (int delay = 1; delay <= FILL_WAIT_LIMIT; delay++)
+      overtaken_beat_case(line_at(8'(8'h62 + 2 * delay), 32'h0013_0001 + 32'(delay)), delay);
+    for (int index = 0; index < 2; index++)
+      fill_conflict_case(line_at(8'(8'h6c + 2 * index), 32'h0013_0006 + 32'(index)));
+  endtask
+
   task automatic run_arbitration();
     calm_knobs();
     make_hot_lines(32);
@@ -2283,6 +2614,17 @@
       $display("- longest span: starved pipeline %0d", starved);
       longest_span_case(starved, hot_lines[30 + starved]);
     end
+    fill_wait_max    = 0;
+    fill_loss_first  = 0;
+    fill_loss_second = 0;
+    fill_cases();
+    for (int starved = 0; starved < 2; starved++) begin
+      $display("- longest span with both priority writes: starved pipeline %0d", starved);
+      starved_span_case(starved, pair_lines[starved], line_at(8'(8'h70 + 2 * starved), 32'h0013_0010 + 32'(starved)));
+    end
+    $display("FIGURE fill_wait_max_cycles %0d", fill_wait_max);
+    $display("FIGURE fill_loss_first_beat_cycles %0d", fill_loss_first);
+    $display("FIGURE fill_loss_second_beat_cycles %0d", fill_loss_second);
     settle();
   endtask
 
@@ -3702,8 +4044,13 @@
     $display("bench saw %0d restart windows, %0d new-path and %0d old-path windows discarded",
              restarts_taken, windows_discarded, junk_discarded);
     $display("FIGURE latency_cycles %0d", figure_latency);
-    if (arbiter_monitor_on)
+    if (arbiter_monitor_on) begin
       $display("FIGURE request_cycles_max %0d", request_cycles_max);
+      $display("FIGURE fill_priority_writes %0d", fill_priority_writes);
+      $display("FIGURE fill_priority_lost_packets %0d", fill_priority_lost);
+      $display("FIGURE fill_priority_loss_per_beat %0.2f",
+               fill_priority_writes > 0 ? real'(fill_priority_lost) / fill_priority_writes : 0.0);
+    end
     if (error_count > 0)
       finish_fail();
     $display("BENCH PASS");
--- a/tb/arbiter_monitor.sv
+++ b/tb/arbiter_monitor.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// arbiter_monitor.sv : B0 bank arbiter request spans
+// arbiter_monitor.sv : B0 bank arbiter request spans and fill priority
 // ============================================================================
 // Bound into the bench by the make build only, because the sign-off bench
 // must not look inside the design. A span is a run of cycles in which the
@@ -20,6 +20,8 @@
     flagged = '{0, 0};
     bachata_ifu_tb.arbiter_monitor_on = 1;
     bachata_ifu_tb.request_cycles_max = 0;
+    bachata_ifu_tb.fill_priority_writes = 0;
+    bachata_ifu_tb.fill_priority_lost   = 0;
   end
 
   always @(negedge bachata_ifu_tb.clk) begin
@@ -55,6 +57,33 @@
       end
     end
   end
+
+  // A priority cycle writes a starved beat and holds off both pipelines. A
+  // pipeline that would have been granted without it, for a block that reads
+  // none of the beat's banks, loses a packet cycle to it.
+  always @(negedge bachata_ifu_tb.clk) begin
+    bit       want[2];
+    bit [7:0] pair[2];
+    bit       conflict;
+    bit       first0;
+    bit       grant[2];
+
+    if (bachata_ifu_tb.dut.u_arbiter.reset_n && bachata_ifu_tb.dut.u_arbiter.fill_first &&
+        bachata_ifu_tb.dut.u_arbiter.fill_request) begin
+      want[0]  = bachata_ifu_tb.dut.u_arbiter.request_valid0 & bachata_ifu_tb.dut.u_arbiter.credit0;
+      want[1]  = bachata_ifu_tb.dut.u_arbiter.request_valid1 & bachata_ifu_tb.dut.u_arbiter.credit1;
+      pair[0]  = bachata_ifu_tb.dut.u_arbiter.request_pair0;
+      pair[1]  = bachata_ifu_tb.dut.u_arbiter.request_pair1;
+      first0   = bachata_ifu_tb.dut.u_arbiter.first0;
+      conflict = want[0] & want[1] & (|(pair[0] & pair[1]));
+      grant[0] = want[0] & ~(conflict & ~first0);
+      grant[1] = want[1] & ~(conflict & first0);
+      bachata_ifu_tb.fill_priority_writes++;
+      for (int p = 0; p < 2; p++)
+        if (grant[p] && !(|(pair[p] & bachata_ifu_tb.dut.u_arbiter.fill_pair)))
+          bachata_ifu_tb.fill_priority_lost++;
+    end
+  end
 endmodule
 
 bind bachata_ifu_tb arbiter_monitor u_arbiter_monitor ();

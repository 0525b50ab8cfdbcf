B0 fill rule: a fill beat that has waited four cycles takes its banks ahead of both pipelines, in the reference model and the testbench.

--- a/model/ifu_ref_model.sv
+++ b/model/ifu_ref_model.sv
@@ -199,6 +199,14 @@
     return older_pipe;
   endfunction
 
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
@@ -1970,11 +1970,307 @@
       end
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
+  // the counts of the cycle before. A cluster that is always ready has a
+  // packet in its buffer exactly while its packet is valid, and its packets
+  // are valid three cycles after their grants.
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
+      winner = conflict_winner(int'(valid_log[x - 1][0]), int'(valid_log[x - 1][1]), older);
+      if (x != fill_cycle && winner != older)
+        younger_wins++;
+      if (x == fill_cycle && granted != 2'b00)
+        fail($sformatf("conflict stream: pipelines %b granted in the fill's cycle %0d", granted, x));
+      else if (x != fill_cycle && granted != 2'b01 << winner)
+        fail($sformatf("conflict stream: pipelines %b granted in cycle %0d, expected %0d (packets %b before, older %0d)",
+                       granted, x, winner, valid_log[x - 1], older));
+    end
+    $display("- conflict stream: %0d cycles checked, %0d won by the younger block", fill_cycle + 2 - from, younger_wins);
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
     occupancy_cases();
     killed_meet_cases();
+    fill_wait_max    = 0;
+    fill_loss_first  = 0;
+    fill_loss_second = 0;
+    fill_cases();
+    $display("FIGURE fill_wait_max_cycles %0d", fill_wait_max);
+    $display("FIGURE fill_loss_first_beat_cycles %0d", fill_loss_first);
+    $display("FIGURE fill_loss_second_beat_cycles %0d", fill_loss_second);
     settle();
   endtask
 

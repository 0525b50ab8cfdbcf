// ============================================================================
// bachata_ifu_tb.sv : self-checking top-level testbench of the fetch unit
// ============================================================================

module bachata_ifu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ifu_ref_model::*;

  localparam longint FAR              = 64'h3fff_ffff_ffff_ffff;
  localparam int     AGE_MARGIN       = 40;
  localparam int     MAX_ERRORS       = 10;
  localparam int     APB_TIMEOUT      = 40;
  localparam int     STALL_LIMIT      = 4000;
  localparam longint RUN_CYCLE_LIMIT  = 60000;
  localparam int     KILL_SWEEP       = 10;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         bp_valid;
  wire          bp_ready;
  logic [47:0]  bp_start_addr;
  logic [1:0]   bp_taken_valid;
  logic [5:0]   bp_taken_end0;
  logic [5:0]   bp_taken_end1;
  logic [5:0]   bp_target0;
  logic         bp_restart;
  wire          bp_kill_valid;
  wire  [5:0]   bp_kill_seq;
  logic [33:0]  itlb_frame;
  wire          c0_pkt_valid;
  logic         c0_pkt_ready;
  wire  [255:0] c0_pkt_data;
  wire  [4:0]   c0_pkt_start;
  wire  [4:0]   c0_pkt_end;
  wire  [5:0]   c0_pkt_seq;
  wire          c0_kill_valid;
  wire  [5:0]   c0_kill_seq;
  wire          c0_kill_all;
  logic         c0_resteer_valid;
  logic [5:0]   c0_resteer_seq;
  wire          c1_pkt_valid;
  logic         c1_pkt_ready;
  wire  [255:0] c1_pkt_data;
  wire  [4:0]   c1_pkt_start;
  wire  [4:0]   c1_pkt_end;
  wire  [5:0]   c1_pkt_seq;
  wire          c1_kill_valid;
  wire  [5:0]   c1_kill_seq;
  wire          c1_kill_all;
  logic         c1_resteer_valid;
  logic [5:0]   c1_resteer_seq;
  wire          l2_req_valid;
  logic         l2_req_ready;
  wire  [39:0]  l2_req_paddr;
  logic         l2_fill_valid;
  logic [39:0]  l2_fill_paddr;
  logic         l2_fill_half;
  logic [255:0] l2_fill_data;
  logic         be_redirect_valid;
  logic [5:0]   be_redirect_seq;
  wire  [1:0]   ord_valid;
  logic         ord_ready;
  wire  [5:0]   ord_seq;
  wire          ord_kill_valid;
  wire  [5:0]   ord_kill_seq;
  wire          ord_kill_all;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  bachata_ifu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .bp_valid          (bp_valid),
    .bp_ready          (bp_ready),
    .bp_start_addr     (bp_start_addr),
    .bp_taken_valid    (bp_taken_valid),
    .bp_taken_end0     (bp_taken_end0),
    .bp_taken_end1     (bp_taken_end1),
    .bp_target0        (bp_target0),
    .bp_restart        (bp_restart),
    .bp_kill_valid     (bp_kill_valid),
    .bp_kill_seq       (bp_kill_seq),
    .itlb_frame        (itlb_frame),
    .c0_pkt_valid      (c0_pkt_valid),
    .c0_pkt_ready      (c0_pkt_ready),
    .c0_pkt_data       (c0_pkt_data),
    .c0_pkt_start      (c0_pkt_start),
    .c0_pkt_end        (c0_pkt_end),
    .c0_pkt_seq        (c0_pkt_seq),
    .c0_kill_valid     (c0_kill_valid),
    .c0_kill_seq       (c0_kill_seq),
    .c0_kill_all       (c0_kill_all),
    .c0_resteer_valid  (c0_resteer_valid),
    .c0_resteer_seq    (c0_resteer_seq),
    .c1_pkt_valid      (c1_pkt_valid),
    .c1_pkt_ready      (c1_pkt_ready),
    .c1_pkt_data       (c1_pkt_data),
    .c1_pkt_start      (c1_pkt_start),
    .c1_pkt_end        (c1_pkt_end),
    .c1_pkt_seq        (c1_pkt_seq),
    .c1_kill_valid     (c1_kill_valid),
    .c1_kill_seq       (c1_kill_seq),
    .c1_kill_all       (c1_kill_all),
    .c1_resteer_valid  (c1_resteer_valid),
    .c1_resteer_seq    (c1_resteer_seq),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_paddr      (l2_req_paddr),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_paddr     (l2_fill_paddr),
    .l2_fill_half      (l2_fill_half),
    .l2_fill_data      (l2_fill_data),
    .be_redirect_valid (be_redirect_valid),
    .be_redirect_seq   (be_redirect_seq),
    .ord_valid         (ord_valid),
    .ord_ready         (ord_ready),
    .ord_seq           (ord_seq),
    .ord_kill_valid    (ord_kill_valid),
    .ord_kill_seq      (ord_kill_seq),
    .ord_kill_all      (ord_kill_all),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Cluster ports as arrays
  wire  [1:0]   pkt_valid = {c1_pkt_valid, c0_pkt_valid};
  wire  [255:0] pkt_data  [2];
  wire  [4:0]   pkt_start [2];
  wire  [4:0]   pkt_end   [2];
  wire  [5:0]   pkt_seq   [2];
  wire  [1:0]   kill_valid = {c1_kill_valid, c0_kill_valid};
  wire  [5:0]   kill_seq  [2];
  wire  [1:0]   kill_all   = {c1_kill_all, c0_kill_all};
  logic [1:0]   pkt_ready;
  logic [1:0]   resteer_valid;
  logic [5:0]   resteer_seq [2];

  assign pkt_data[0]      = c0_pkt_data;
  assign pkt_data[1]      = c1_pkt_data;
  assign pkt_start[0]     = c0_pkt_start;
  assign pkt_start[1]     = c1_pkt_start;
  assign pkt_end[0]       = c0_pkt_end;
  assign pkt_end[1]       = c1_pkt_end;
  assign pkt_seq[0]       = c0_pkt_seq;
  assign pkt_seq[1]       = c1_pkt_seq;
  assign kill_seq[0]      = c0_kill_seq;
  assign kill_seq[1]      = c1_kill_seq;
  assign c0_pkt_ready     = pkt_ready[0];
  assign c1_pkt_ready     = pkt_ready[1];
  assign c0_resteer_valid = resteer_valid[0];
  assign c1_resteer_valid = resteer_valid[1];
  assign c0_resteer_seq   = resteer_seq[0];
  assign c1_resteer_seq   = resteer_seq[1];

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef struct {
    window_t window;
    bit      figure_probe;
    int      latency[4];
  } stimulus_t;

  typedef struct {
    longint    position;
    int        cluster;
    bit        half;
    bit [4:0]  first;
    bit [4:0]  last;
    bit [39:0] line;
    longint    accept_cycle;
    bit        figure_probe;
    int        expected_latency;
    bit        packet_done;
    bit        order_done;
    bit        released;
    bit        present_at_accept;
    int        installs_at_accept;
    longint    first_valid_cycle;
  } block_t;

  typedef struct {
    longint    cycle;
    bit [39:0] line;
    bit        half;
    bit [255:0] data;
  } beat_t;

  typedef struct {
    longint cycle;
    int     source;
    int     uid;
    int     back_end_age;
  } planned_redirect_t;

  typedef struct {
    longint position;
    longint accept_cycle;
    int     uid;
  } done_record_t;

  typedef struct {
    longint position;
    bit     all;
  } kill_t;

  string      test_name;
  int         seed;
  int         depth;
  real        period_ns;
  longint     cycle;
  longint     pclk_cycle;
  int         error_count;
  bit         started;
  bit         trace;
  bit         ready_seen;
  bit         depth_known;

  cache_model    cache;
  redirect_model redirects;
  restart_model  restarts;

  block_t     blocks[int];
  int         next_uid;
  longint     next_position;
  longint     youngest_position;
  int         packet_expect[2][$];
  int         order_expect[$];
  int         program_list[$];
  int         held[2][$];
  done_record_t done_history[$];
  stimulus_t  window_queue[$];

  // Stimulus knobs
  bit         predictor_on;
  int         predictor_gap_percent;
  int         ready_percent[2];
  int         retire_percent;
  int         ord_ready_percent;
  int         l2_ready_percent;
  int         resteer_permille[2];
  int         back_end_permille;
  int         fill_delay_min;
  int         fill_delay_max;
  int         beat_order;
  int         stray_permille;
  bit         fill_hold;
  bit         reset_redirects;
  bit         merge_clusters;
  int         merge_queue;
  bit         age_release;
  int         react_min;
  int         react_max;
  int         junk_percent;
  int         quick_percent;
  int         spurious_restart_percent;

  // Reset pins and windows
  int         core_reset_request;
  int         core_reset_left;
  longint     core_fall_cycle;
  longint     core_rise_cycle;
  realtime    core_edge_time[$];
  bit         core_edge_value[$];
  longint     apb_fall_cycle;
  longint     apb_rise_cycle;

  // Miss and fill model
  bit         miss_open;
  bit [39:0]  miss_line;
  int         miss_way;
  bit [1:0]   miss_halves;
  int         miss_count;
  beat_t      beat_queue[$];
  beat_t      withheld[$];
  int         installs[bit [39:0]];
  bit         wanted_lines[bit [39:0]];
  int         live_wanting[bit [39:0]];
  bit         previous_l2_wait;
  bit [39:0]  previous_l2_paddr;

  // Redirects and kills
  planned_redirect_t planned[$];
  kill_t      kill_apply[longint];
  kill_t      expected_kill[longint];
  bit         bp_ready_low[longint];
  int         kill_count;
  int         stale_ignored;
  longint     release_hold_until[2];
  int         redirects_met;
  int         cluster_limit;
  int         limit_override;

  // Predictor restart
  bit         restart_owed;
  longint     react_cycle;
  longint     quiet_until;
  int         windows_discarded;
  int         junk_discarded;
  int         restarts_taken;
  int         spurious_restarts;

  // Output stability
  bit         previous_packet_wait[2];
  bit [255:0] previous_packet_data[2];
  bit [15:0]  previous_packet_fields[2];
  bit         previous_order_wait;
  bit [7:0]   previous_order_fields;
  bit         kill_applied_previous;

  // Snapshot registers hold their reset value until the first SNAPSHOT write
  bit         snapshots_clear;

  // Mode shadow
  bit [3:0]   mode_shadow;
  bit         mode_write_pending;
  longint     mode_changed_cycle;

  // Figures
  int         figure_latency;
  longint     delivered_blocks;
  longint     last_progress_cycle;
  bit         measuring;
  longint     measure_first_cycle;
  longint     measure_last_cycle;
  longint     measure_blocks;
  int         order_lag_limit;

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  function automatic void finish_fail();
    $display("BENCH FAIL test=%s errors=%0d cycle=%0d", test_name, error_count, cycle);
    $error("bench failed");
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= MAX_ERRORS)
      finish_fail();
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic bit chance_permille(int permille);
    return ($urandom % 1000) < permille;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The APB clock starts 3.33 ns late, so its edges keep clear of clk edges.
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.33;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    cycle      = 0;
    pclk_cycle = 0;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge pclk)
    pclk_cycle = pclk_cycle + 1;

  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
    #0.05;
  endtask

  // ==========================================================================
  // Reset phases
  // ==========================================================================
  // Registers take their reset values on the third edge after the pin
  // falls. Tag initialization fills the 256 cycles from the second edge
  // after the pin rises, and bp_ready stays low for one cycle more.
  function automatic bit core_quiet();
    return cycle >= core_fall_cycle + SYNC_STAGES + 1 &&
           cycle <= core_rise_cycle + SYNC_STAGES + TAG_INIT_CYCLES;
  endfunction

  function automatic bit core_active();
    return rst_n && cycle > core_rise_cycle + SYNC_STAGES + TAG_INIT_CYCLES;
  endfunction

  function automatic bit outputs_defined();
    return cycle >= 3;
  endfunction

  // Pin level of rst_n held over a whole interval
  function automatic bit core_pin_constant(realtime from_time, realtime to_time, bit level);
    bit value = 1'b0;
    foreach (core_edge_time[index]) begin
      if (core_edge_time[index] <= from_time)
        value = core_edge_value[index];
      else if (core_edge_time[index] <= to_time)
        return 1'b0;
    end
    return value == level;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic void flush_for_reset();
    blocks.delete();
    for (int c = 0; c < 2; c++) begin
      packet_expect[c].delete();
      held[c].delete();
      previous_packet_wait[c] = 0;
    end
    order_expect.delete();
    program_list.delete();
    done_history.delete();
    window_queue.delete();
    planned.delete();
    kill_apply.delete();
    expected_kill.delete();
    bp_ready_low.delete();
    wanted_lines.delete();
    live_wanting.delete();
    release_hold_until = '{0, 0};
    next_position       = 0;
    youngest_position   = -1;
    miss_open           = 0;
    miss_halves         = 0;
    previous_l2_wait    = 0;
    previous_order_wait = 0;
    kill_applied_previous = 0;
    cache.reset();
    redirects.reset();
    restarts.reset();
    restart_owed        = 0;
    react_cycle         = 0;
    quiet_until         = -1;
    mode_shadow         = MODE_RESET;
    mode_changed_cycle  = cycle;
    snapshots_clear     = 1;
    measuring           = 0;
  endfunction

  function automatic void accept_window(stimulus_t stimulus);
    span_t     spans[$];
    bit [39:0] line = window_line(stimulus.window);
    split_window(stimulus.window, spans);
    wanted_lines[line] = 1;
    live_wanting[line] = (live_wanting.exists(line) ? live_wanting[line] : 0) + int'(spans.size());
    if (!installs.exists(line))
      installs[line] = 0;
    foreach (spans[index]) begin
      block_t block;
      int     uid = next_uid;
      next_uid++;
      block.position           = next_position;
      next_position++;
      block.cluster            = int'(block.position[0]);
      block.half               = spans[index].half;
      block.first              = spans[index].first;
      block.last               = spans[index].last;
      block.line               = line;
      block.accept_cycle       = cycle;
      block.figure_probe       = stimulus.figure_probe;
      block.expected_latency   = index < 4 ? stimulus.latency[index] : 0;
      block.packet_done        = 0;
      block.order_done         = 0;
      block.released           = 0;
      block.present_at_accept  = cache.present(line, mode_shadow[MODE_PARITY_CHECK]);
      block.installs_at_accept = installs[line];
      block.first_valid_cycle  = -1;
      blocks[uid] = block;
      packet_expect[block.cluster].push_back(uid);
      order_expect.push_back(uid);
      program_list.push_back(uid);
      youngest_position = block.position;
    end
  endfunction

  // A block is allocated once its packet and order entry have left and its
  // cluster has released it, and only then may the back end name it.
  function automatic void retire_done_blocks();
    while (program_list.size() > 0 && blocks[program_list[0]].packet_done &&
           blocks[program_list[0]].order_done && blocks[program_list[0]].released) begin
      int uid = program_list.pop_front();
      done_history.push_back('{blocks[uid].position, blocks[uid].accept_cycle, uid});
      if (done_history.size() > 256)
        void'(done_history.pop_front());
    end
  endfunction

  // Everything younger than the named block is gone, numbering restarts.
  // A back-end kill removes every block not yet allocated, and the back end
  // names only allocated blocks, so the two rules must agree.
  function automatic void apply_kill(kill_t kill);
    longint position = kill.position;
    if (kill.all)
      foreach (program_list[index])
        if (blocks[program_list[index]].position <= position)
          fail($sformatf("bench: back end named position %0d with position %0d not allocated",
                         position, blocks[program_list[index]].position));
    for (int c = 0; c < 2; c++) begin
      int kept[$];
      foreach (packet_expect[c][index])
        if (blocks[packet_expect[c][index]].position <= position) begin
          kept.push_back(packet_expect[c][index]);
        end else begin
          live_wanting[blocks[packet_expect[c][index]].line]--;
        end
      packet_expect[c] = kept;
    end
    begin
      int kept[$];
      foreach (order_expect[index])
        if (blocks[order_expect[index]].position <= position)
          kept.push_back(order_expect[index]);
      order_expect = kept;
    end
    begin
      int kept[$];
      foreach (program_list[index])
        if (blocks[program_list[index]].position <= position)
          kept.push_back(program_list[index]);
      program_list = kept;
    end
    while (done_history.size() > 0 && done_history[$].position > position)
      void'(done_history.pop_back());
    next_position     = position + 1;
    youngest_position = position;
    kill_count++;
    restarts.kill_applied();
    retire_done_blocks();
  endfunction

  // Clusters act on the kill pins, which check_kills has compared with the
  // model in this cycle
  function automatic void cluster_drop(int c, kill_t kill);
    int kept[$];
    if (!kill.all)
      foreach (held[c][index])
        if (blocks[held[c][index]].position <= kill.position)
          kept.push_back(held[c][index]);
    held[c] = kept;
  endfunction

  function automatic bit scoreboard_idle();
    return window_queue.size() == 0 && program_list.size() == 0 &&
           packet_expect[0].size() == 0 && packet_expect[1].size() == 0 &&
           order_expect.size() == 0 && !miss_open && beat_queue.size() == 0 &&
           kill_apply.size() == 0 && expected_kill.size() == 0 && planned.size() == 0;
  endfunction

  // ==========================================================================
  // Packet ports
  // ==========================================================================
  function automatic void check_packets();
    for (int c = 0; c < 2; c++) begin
      bit [15:0] fields = {pkt_seq[c], pkt_start[c], pkt_end[c]};

      if (previous_packet_wait[c] && !kill_applied_previous) begin
        if (!pkt_valid[c])
          fail($sformatf("cluster %0d dropped a packet that was not taken", c));
        else if (fields != previous_packet_fields[c] || pkt_data[c] != previous_packet_data[c])
          fail($sformatf("cluster %0d changed a packet that was not taken", c));
      end

      if (pkt_valid[c]) begin
        if (packet_expect[c].size() == 0) begin
          fail($sformatf("cluster %0d packet seq %0d with none expected", c, pkt_seq[c]));
        end else begin
          int     uid   = packet_expect[c][0];
          block_t block = blocks[uid];
          if (pkt_seq[c] != seq_of(block.position) || pkt_start[c] != block.first ||
              pkt_end[c] != block.last)
            fail($sformatf("cluster %0d packet seq %0d start %0d end %0d, expected seq %0d start %0d end %0d",
                           c, pkt_seq[c], pkt_start[c], pkt_end[c], seq_of(block.position),
                           block.first, block.last));
          else if (pkt_data[c] != half_data(block.line, block.half))
            fail($sformatf("cluster %0d packet seq %0d data differs from line %h half %0d",
                           c, pkt_seq[c], block.line, block.half));
          if (block.first_valid_cycle < 0) begin
            longint latency = cycle - block.accept_cycle;
            blocks[uid].first_valid_cycle = cycle;
            if (!block.present_at_accept && installs[block.line] == block.installs_at_accept)
              fail($sformatf("cluster %0d seq %0d delivered line %h that was never filled",
                             c, pkt_seq[c], block.line));
            if (block.expected_latency > 0 && latency != block.expected_latency)
              fail($sformatf("cluster %0d seq %0d latency %0d, expected %0d",
                             c, pkt_seq[c], latency, block.expected_latency));
            if (block.figure_probe && latency > figure_latency)
              figure_latency = int'(latency);
          end
          if (pkt_ready[c]) begin
            if (trace)
              $display("%0d packet c%0d seq %0d line %h half %0d", cycle, c, pkt_seq[c], block.line, block.half);
            void'(packet_expect[c].pop_front());
            blocks[uid].packet_done = 1;
            live_wanting[block.line]--;
            held[c].push_back(uid);
            delivered_blocks++;
            last_progress_cycle = cycle;
            if (measuring) begin
              if (measure_blocks == 0)
                measure_first_cycle = cycle;
              measure_last_cycle = cycle;
              measure_blocks++;
            end
          end
        end
      end

      previous_packet_wait[c]   = pkt_valid[c] && !pkt_ready[c];
      previous_packet_fields[c] = fields;
      previous_packet_data[c]   = pkt_data[c];
    end
  endfunction

  // ==========================================================================
  // Order stream
  // ==========================================================================
  function automatic void check_order();
    bit [7:0] fields = {ord_valid, ord_seq};
    int       lag    = 0;

    if (previous_order_wait && !kill_applied_previous && fields != previous_order_fields)
      fail($sformatf("order group changed while not taken: %b/%0d to %b/%0d",
                     previous_order_fields[7:6], previous_order_fields[5:0], ord_valid, ord_seq));

    if (ord_valid[0]) begin
      if (order_expect.size() == 0) begin
        fail($sformatf("order group seq %0d with none expected", ord_seq));
      end else begin
        int     first  = order_expect[0];
        longint position = blocks[first].position;
        if (ord_seq != seq_of(position))
          fail($sformatf("order seq %0d, expected %0d", ord_seq, seq_of(position)));
        if (ord_valid[1]) begin
          if (order_expect.size() < 2)
            fail($sformatf("order group of two at seq %0d with one block expected", ord_seq));
          else if (mode_shadow[MODE_SINGLE_ISSUE] && !mode_write_pending &&
                   blocks[first].accept_cycle > mode_changed_cycle + 2)
            fail($sformatf("order group of two at seq %0d under single_issue", ord_seq));
        end
        if (ord_ready) begin
          int count = ord_valid[1] ? 2 : 1;
          if (trace)
            $display("%0d order %b seq %0d", cycle, ord_valid, ord_seq);
          for (int index = 0; index < count && order_expect.size() > 0; index++)
            blocks[order_expect.pop_front()].order_done = 1;
          last_progress_cycle = cycle;
        end
      end
    end

    // Issue stops when the order queue is full
    foreach (program_list[index])
      if (blocks[program_list[index]].packet_done && !blocks[program_list[index]].order_done)
        lag++;
    if (lag > order_lag_limit)
      fail($sformatf("%0d blocks delivered ahead of their order entries", lag));

    previous_order_wait   = ord_valid != 2'b00 && !ord_ready;
    previous_order_fields = fields;
  endfunction

  // ==========================================================================
  // Predictor
  // ==========================================================================
  // The predictor learns of each applied kill from bp_kill and reacts
  // between react_min and react_max cycles later. Until then it may present
  // old-path windows, which must be discarded. Before bp_kill it keeps
  // presenting the queue head unmarked, unless the redirect made it pause,
  // and a discarded head is presented again with bp_restart.
  function automatic void drive_predictor(bit accept_allowed);
    bit        kill_now = kill_apply.exists(cycle);
    bit        head;
    bit        junk;
    bit        restart;
    stimulus_t stimulus;

    if (accept_allowed && bp_kill_valid) begin
      restart_owed = 1;
      react_cycle  = cycle + 1 + rand_range(react_min, react_max);
      quiet_until  = -1;
    end

    head = predictor_on && window_queue.size() > 0 && !chance(predictor_gap_percent) &&
           cycle >= react_cycle && cycle > quiet_until;
    junk = predictor_on && !head && cycle < react_cycle && hot_lines.size() > 0 &&
           chance(junk_percent);
    restart = head && (restart_owed || chance(spurious_restart_percent));

    if (head)
      stimulus = window_queue[0];
    else if (junk)
      stimulus = plain(random_window(hot_lines[$urandom % hot_lines.size()]));
    if (head || junk) begin
      bp_valid       = 1'b1;
      bp_restart     = restart;
      bp_start_addr  = stimulus.window.start;
      bp_taken_valid = stimulus.window.taken;
      bp_taken_end0  = stimulus.window.end0;
      bp_taken_end1  = stimulus.window.end1;
      bp_target0     = stimulus.window.target0;
      itlb_frame     = stimulus.window.frame;
    end else begin
      bp_valid       = 1'b0;
      bp_restart     = 1'($urandom);
      bp_start_addr  = {$urandom, $urandom};
      bp_taken_valid = 2'($urandom);
      itlb_frame     = {$urandom, 2'($urandom)};
    end

    if (bp_ready_low.exists(cycle)) begin
      if (bp_ready)
        fail("bp_ready high in the second cycle after a redirect");
      bp_ready_low.delete(cycle);
    end

    if ((head || junk) && bp_ready && accept_allowed) begin
      bit kept = restarts.take(restart, kill_now);
      if (trace)
        $display("%0d window line %h start %0d taken %b restart %0d %s from position %0d", cycle,
                 window_line(stimulus.window), stimulus.window.start[5:0], stimulus.window.taken,
                 restart, kept ? "taken" : "discarded", next_position);
      if (kept) begin
        if (junk)
          fail("bench: an old-path window was taken");
        if (restart && restart_owed)
          restarts_taken++;
        else if (restart)
          spurious_restarts++;
        if (restart)
          restart_owed = 0;
        accept_window(stimulus);
        if (head)
          void'(window_queue.pop_front());
      end else if (junk) begin
        junk_discarded++;
      end else begin
        windows_discarded++;
      end
      last_progress_cycle = cycle;
    end
  endfunction

  // ==========================================================================
  // Level 2 port
  // ==========================================================================
  function automatic void schedule_beats(bit [39:0] line, longint start_cycle);
    bit first_half = beat_order == 1 ? 1'b0 : beat_order == 2 ? 1'b1 : 1'($urandom);
    longint when = start_cycle + rand_range(fill_delay_min, fill_delay_max);
    beat_queue.push_back('{when, line, first_half, half_data(line, first_half)});
    when = when + rand_range(1, 6);
    beat_queue.push_back('{when, line, !first_half, half_data(line, !first_half)});
  endfunction

  function automatic void check_l2_request(bit active);
    if (!active)
      return;
    if (previous_l2_wait && (!l2_req_valid || l2_req_paddr != previous_l2_paddr))
      fail("l2 request withdrawn or changed before it was accepted");

    // A new request needs a block that still waits for the line. The request
    // register follows the allocation by one cycle, and this check runs
    // before the kill of this cycle is applied, so a block killed in the
    // cycle in which it allocated or earlier no longer counts.
    if (l2_req_valid && !previous_l2_wait &&
        !(live_wanting.exists(l2_req_paddr) && live_wanting[l2_req_paddr] > 0))
      fail($sformatf("l2 request %h with no block waiting for the line", l2_req_paddr));

    if (l2_req_valid && l2_req_ready) begin
      bit [39:0] line = l2_req_paddr;
      if (miss_open)
        fail($sformatf("l2 request %h while miss %h is outstanding", line, miss_line));
      else if (!wanted_lines.exists(line))
        fail($sformatf("l2 request %h for a line no window named", line));
      else if (cache.present(line, mode_shadow[MODE_PARITY_CHECK]))
        fail($sformatf("l2 request %h for a line already in the cache", line));
      if (trace)
        $display("%0d l2 request %h", cycle, line);
      miss_open   = 1;
      miss_line   = line;
      miss_halves = 0;
      miss_way    = cache.allocate(line, mode_shadow[MODE_PARITY_CHECK], mode_shadow[MODE_PARITY_INJECT]);
      miss_count++;
      last_progress_cycle = cycle;
      if (fill_hold) begin
        withheld.push_back('{0, line, 1'b0, half_data(line, 1'b0)});
        withheld.push_back('{0, line, 1'b1, half_data(line, 1'b1)});
      end else begin
        schedule_beats(line, cycle);
      end
    end

    previous_l2_wait  = l2_req_valid && !l2_req_ready;
    previous_l2_paddr = l2_req_paddr;
  endfunction

  // A beat counts only for the outstanding miss, outside reset
  function automatic void drive_fill(bit active);
    l2_fill_valid = 1'b0;
    l2_fill_paddr = {$urandom, 8'($urandom)};
    l2_fill_half  = 1'($urandom);
    l2_fill_data  = {8{$urandom}};

    if (beat_queue.size() > 0 && beat_queue[0].cycle <= cycle) begin
      beat_t beat = beat_queue.pop_front();
      l2_fill_valid = 1'b1;
      l2_fill_paddr = beat.line;
      l2_fill_half  = beat.half;
      l2_fill_data  = beat.data;
      if (trace)
        $display("%0d beat %h half %0d", cycle, beat.line, beat.half);
      if (active && miss_open && beat.line == miss_line && !miss_halves[beat.half]) begin
        miss_halves[beat.half] = 1'b1;
        if (miss_halves == 2'b11) begin
          cache.install(miss_line, miss_way, mode_shadow[MODE_PARITY_INJECT]);
          installs[miss_line] = installs.exists(miss_line) ? installs[miss_line] + 1 : 1;
          miss_open = 0;
        end
      end
    end else if (chance_permille(stray_permille)) begin
      bit [39:0] stray = {$urandom, 8'($urandom)};
      if (!(miss_open && stray == miss_line)) begin
        l2_fill_valid = 1'b1;
        l2_fill_paddr = stray;
      end
    end
  endfunction

  function automatic void release_withheld(int delay);
    longint when = cycle + delay;
    foreach (withheld[index]) begin
      withheld[index].cycle = when;
      beat_queue.push_back(withheld[index]);
      when += rand_range(1, 4);
    end
    withheld.delete();
  endfunction

  // ==========================================================================
  // Clusters and back end
  // ==========================================================================
  function automatic int pick_held(int c);
    int choices[$];
    foreach (held[c][index])
      if (blocks[held[c][index]].position + AGE_MARGIN >= youngest_position)
        choices.push_back(held[c][index]);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom % choices.size()];
  endfunction

  // Youngest block that, with every older block, has left the unit
  function automatic longint back_end_choice(int age);
    for (int index = done_history.size() - 1; index >= 0; index--)
      if (done_history[index].accept_cycle + age + 2 <= cycle)
        return done_history[index].position;
    return -1;
  endfunction

  function automatic void drive_redirects(bit active);
    redirect_t cluster_request[2];
    redirect_t back_end_request;
    longint    winner;

    resteer_valid     = 2'b00;
    be_redirect_valid = 1'b0;
    resteer_seq[0]    = 6'($urandom);
    resteer_seq[1]    = 6'($urandom);
    be_redirect_seq   = 6'($urandom);
    cluster_request[0]   = '{0, 0};
    cluster_request[1]   = '{0, 0};
    back_end_request     = '{0, 0};

    if (!active) begin
      if (reset_redirects && core_quiet() &&
          cycle < core_rise_cycle + SYNC_STAGES + TAG_INIT_CYCLES - 8) begin
        resteer_valid     = 2'($urandom);
        be_redirect_valid = chance(20);
      end
      return;
    end

    // Planned requests
    while (planned.size() > 0 && planned[0].cycle < cycle)
      void'(planned.pop_front());
    while (planned.size() > 0 && planned[0].cycle == cycle) begin
      planned_redirect_t plan = planned.pop_front();
      if (plan.source < 2) begin
        if (blocks.exists(plan.uid)) begin
          cluster_request[plan.source] = '{1, blocks[plan.uid].position};
        end
      end else begin
        longint position = plan.uid >= 0 ? blocks[plan.uid].position : back_end_choice(plan.back_end_age);
        if (position >= 0)
          back_end_request = '{1, position};
      end
    end

    // Random requests
    for (int c = 0; c < 2; c++)
      if (!cluster_request[c].valid && chance_permille(resteer_permille[c])) begin
        int uid = pick_held(c);
        if (uid >= 0)
          cluster_request[c] = '{1, blocks[uid].position};
      end
    if (!back_end_request.valid && chance_permille(back_end_permille)) begin
      longint position = back_end_choice(0);
      if (position >= 0)
        back_end_request = '{1, position};
    end

    for (int c = 0; c < 2; c++)
      if (cluster_request[c].valid) begin
        resteer_valid[c]      = 1'b1;
        resteer_seq[c]        = seq_of(cluster_request[c].position);
        release_hold_until[c] = cycle + 3;
      end
    if (back_end_request.valid) begin
      be_redirect_valid = 1'b1;
      be_redirect_seq   = seq_of(back_end_request.position);
    end

    for (int c = 0; c < 2; c++)
      if (cluster_request[c].valid && !back_end_request.valid && redirects.stale(cycle, cluster_request[c].position))
        stale_ignored++;
    if (back_end_request.valid && (cluster_request[0].valid || cluster_request[1].valid))
      redirects_met++;
    if (!back_end_request.valid && cluster_request[0].valid && cluster_request[1].valid)
      redirects_met++;
    if (trace && (back_end_request.valid || cluster_request[0].valid || cluster_request[1].valid))
      $display("%0d requests: back end %0d/%0d, cluster 0 %0d/%0d, cluster 1 %0d/%0d", cycle,
               back_end_request.valid, back_end_request.position, cluster_request[0].valid,
               cluster_request[0].position, cluster_request[1].valid, cluster_request[1].position);
    if ((back_end_request.valid || cluster_request[0].valid || cluster_request[1].valid) &&
        !chance(quick_percent))
      quiet_until = cycle + KILL_SHOWN;

    winner = redirects.resolve(cycle, back_end_request, cluster_request);
    if (winner >= 0) begin
      kill_t kill = '{winner, redirects.winner_back_end};
      if (trace)
        $display("%0d redirect wins at position %0d seq %0d, all %0d", cycle, winner,
                 seq_of(winner), kill.all);
      kill_apply[cycle + 1]             = kill;
      expected_kill[cycle + KILL_SHOWN] = kill;
      bp_ready_low[cycle + KILL_SHOWN]  = 1;
    end
  endfunction

  function automatic void check_kills(bit active, bit quiet);
    bit     expected = expected_kill.exists(cycle);
    kill_t  kill     = expected ? expected_kill[cycle] : '{0, 0};
    bit     all      = expected && kill.all;
    bit [5:0] seq    = seq_of(kill.position);

    if (quiet) begin
      if (kill_valid != 2'b00 || ord_kill_valid || bp_kill_valid)
        fail("kill output during reset or tag initialization");
      return;
    end
    if (!active)
      return;

    for (int c = 0; c < 2; c++) begin
      if (kill_valid[c] != expected)
        fail($sformatf("cluster %0d kill valid %0d, expected %0d", c, kill_valid[c], expected));
      else if (expected && (kill_seq[c] != seq || kill_all[c] != all))
        fail($sformatf("cluster %0d kill seq %0d all %0d, expected seq %0d all %0d", c,
                       kill_seq[c], kill_all[c], seq, all));
    end
    if (ord_kill_valid != expected)
      fail($sformatf("order kill valid %0d, expected %0d", ord_kill_valid, expected));
    else if (expected && (ord_kill_seq != seq || ord_kill_all != all))
      fail($sformatf("order kill seq %0d all %0d, expected seq %0d all %0d",
                     ord_kill_seq, ord_kill_all, seq, all));
    if (bp_kill_valid != expected)
      fail($sformatf("bp_kill_valid %0d, expected %0d", bp_kill_valid, expected));
    else if (expected && bp_kill_seq != seq)
      fail($sformatf("bp_kill_seq %0d, expected %0d", bp_kill_seq, seq));
  endfunction

  // A cluster that merges like allocation takes a packet when its block is
  // the next one allocation needs, or while its own queue has room.
  function automatic int next_needed();
    foreach (program_list[index])
      if (!blocks[program_list[index]].released)
        return blocks[program_list[index]].order_done ? program_list[index] : -1;
    return -1;
  endfunction

  function automatic void drive_readiness();
    int needed = merge_clusters ? next_needed() : -1;
    for (int c = 0; c < 2; c++) begin
      pkt_ready[c] = chance(ready_percent[c]) && held[c].size() < cluster_limit;
      if (merge_clusters)
        pkt_ready[c] &= held[c].size() < merge_queue ||
                        (pkt_valid[c] && packet_expect[c].size() > 0 && packet_expect[c][0] == needed);
    end
    ord_ready    = chance(ord_ready_percent);
    l2_req_ready = chance(l2_ready_percent);
  endfunction

  // Clusters release blocks, and never hold one too old for the age rule
  // A cluster keeps the block it resteered at, and all after it, for a few
  // cycles, so that the back end never names a block a resteer has named.
  function automatic void retire_held();
    if (merge_clusters) begin
      for (int count = 0; count < 2 && chance(retire_percent); count++) begin
        int uid = next_needed();
        int c;
        if (uid < 0)
          break;
        c = blocks[uid].cluster;
        if (held[c].size() == 0 || held[c][0] != uid || cycle <= release_hold_until[c])
          break;
        blocks[held[c].pop_front()].released = 1;
      end
      return;
    end
    for (int c = 0; c < 2; c++)
      while (held[c].size() > 0 && cycle > release_hold_until[c] &&
             ((age_release && blocks[held[c][0]].position + AGE_MARGIN < youngest_position) ||
              chance(retire_percent)))
        blocks[held[c].pop_front()].released = 1;
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  function automatic void step();
    bit quiet;
    bit active;

    // Core reset pin
    if (core_reset_request > 0 && rst_n) begin
      rst_n           = 1'b0;
      core_fall_cycle = cycle;
      core_rise_cycle = FAR;
      core_edge_time.push_back($realtime);
      core_edge_value.push_back(1'b0);
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
      flush_for_reset();
    end else if (!rst_n && core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n           = 1'b1;
        core_rise_cycle = cycle;
        core_edge_time.push_back($realtime);
        core_edge_value.push_back(1'b1);
        mode_changed_cycle = cycle;
      end
    end

    quiet  = core_quiet();
    active = core_active();
    if (trace && rst_n && bp_ready && !ready_seen) begin
      $display("%0d bp_ready first high, %0d cycles after rst_n rose", cycle, cycle - core_rise_cycle);
      ready_seen = 1;
    end
    if (!rst_n)
      ready_seen = 0;

    // Quiet outputs
    if (outputs_defined() && ord_valid == 2'b10)
      fail("ord_valid is 10");
    if (quiet && (bp_ready || pkt_valid != 2'b00 || ord_valid != 2'b00 || l2_req_valid))
      fail($sformatf("valid output during reset or tag initialization: bp_ready %0d pkt %b ord %b l2 %0d",
                     bp_ready, pkt_valid, ord_valid, l2_req_valid));

    drive_readiness();

    if (active) begin
      check_packets();
      check_order();
    end else begin
      previous_packet_wait = '{0, 0};
      previous_order_wait  = 0;
    end

    drive_predictor(active);
    check_l2_request(active);
    drive_fill(active);
    check_kills(active, quiet);
    drive_redirects(active);

    // Kill application after this cycle's transfers
    kill_applied_previous = 0;
    if (kill_apply.exists(cycle)) begin
      apply_kill(kill_apply[cycle]);
      kill_apply.delete(cycle);
      kill_applied_previous = 1;
    end
    if (expected_kill.exists(cycle)) begin
      cluster_drop(0, expected_kill[cycle]);
      cluster_drop(1, expected_kill[cycle]);
      expected_kill.delete(cycle);
    end
    if (quiet) begin
      restart_owed = 0;
      react_cycle  = 0;
    end

    if (active) begin
      retire_done_blocks();
      retire_held();
      if (!scoreboard_idle() && cycle - last_progress_cycle > STALL_LIMIT) begin
        fail("no progress");
        finish_fail();
      end
    end else begin
      last_progress_cycle = cycle;
    end
  endfunction

  always @(negedge clk)
    if (started)
      step();

  // ==========================================================================
  // APB master
  // ==========================================================================
  typedef struct {
    bit        done;
    bit        dropped;
    bit        error;
    bit [31:0] data;
    int        waits;
    realtime   start_time;
    realtime   end_time;
  } apb_result_t;

  bit apb_traffic_running;

  // The APB side leaves reset on the second pclk edge after presetn rises
  function automatic bit apb_up();
    return presetn && pclk_cycle >= apb_rise_cycle + SYNC_STAGES;
  endfunction

  always @(negedge pclk)
    if (pclk_cycle >= apb_fall_cycle + 3 && pclk_cycle <= apb_rise_cycle + 1 && apb_pready)
      fail("apb_pready during APB reset");

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output apb_result_t result);
    result = '{0, 0, 0, 32'h0, 0, 0.0, 0.0};
    @(negedge pclk);
    result.start_time = $realtime;
    if (!apb_up()) begin
      result.dropped = 1;
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      if (!presetn) begin
        result.dropped = 1;
        break;
      end
      if (apb_pready) begin
        result.done  = 1;
        result.error = apb_pslverr;
        result.data  = apb_prdata;
        break;
      end
      result.waits++;
      if (result.waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    result.end_time = $realtime;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // Checks one completed access against the register map. Accesses that
  // overlap a core reset edge may see either side of it.
  task automatic apb_serve(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                           output apb_result_t result);
    register_kind_t kind = register_kind(address);
    bit             firm_reset;
    bit             firm_run;
    bit             expect_error;
    bit [3:0]       mode_before = mode_shadow;

    if (write && address[11:2] == REG_MODE[11:2])
      mode_write_pending = 1;
    apb_access(write, address, write_data, result);
    mode_write_pending = 0;
    // A write that a core reset overtook took effect before that reset
    if (write && kind == REGISTER_CORE_WO && !(result.done && result.error) &&
        !(core_edge_time[$] >= result.start_time - 60.0 && !core_edge_value[$]))
      snapshots_clear = 0;
    if (!result.done)
      return;

    firm_reset = core_pin_constant(result.start_time - 40.0, result.end_time, 1'b0);
    firm_run   = core_pin_constant(result.start_time - 60.0, result.end_time, 1'b1);
    if (trace)
      $display("%0d apb %s %h data %h pslverr %0d waits %0d reset %0d run %0d", cycle,
               write ? "write" : "read", address, write ? write_data : result.data,
               result.error, result.waits, firm_reset, firm_run);

    if (kind == REGISTER_UNMAPPED || kind == REGISTER_APB_RO || (write && kind == REGISTER_CORE_RO)) begin
      expect_error = access_is_error(address, write, 1'b0);
      if (result.error != expect_error)
        fail($sformatf("APB %s %h: pslverr %0d, expected %0d", write ? "write" : "read",
                       address, result.error, expect_error));
      if (result.waits != 0)
        fail($sformatf("APB access to %h took %0d wait states", address, result.waits));
    end else if (firm_reset) begin
      if (!result.error || result.waits != 0)
        fail($sformatf("APB access to %h in core reset: pslverr %0d after %0d waits",
                       address, result.error, result.waits));
    end else if (firm_run) begin
      if (result.error)
        fail($sformatf("APB access to %h gave pslverr with the core running", address));
      if (result.waits == 0)
        fail($sformatf("APB access to core register %h completed with no wait state", address));
    end

    if (!result.error && !write) begin
      case (kind)
        REGISTER_CORE_RW:
          if (firm_run && result.data != {28'b0, mode_before})
            fail($sformatf("MODE read %h, expected %h", result.data, mode_before));
        REGISTER_CORE_WO:
          if (result.data != 0)
            fail($sformatf("SNAPSHOT read %h, expected 0", result.data));
        REGISTER_CORE_RO:
          if (firm_run && snapshots_clear && result.data != 0)
            fail($sformatf("register %h read %h after a core reset and before any SNAPSHOT write",
                           address, result.data));
        REGISTER_APB_RO: begin
          if ((result.data & ~32'hF1) != 0 || (depth_known && result.data[7:4] != 4'(depth)))
            fail($sformatf("STATUS read %h, depth %0d expected", result.data, depth));
          if (firm_reset && !result.data[0])
            fail("STATUS bit 0 low with the core in reset");
          if (core_pin_constant(result.start_time - 400.0, result.end_time, 1'b1) && result.data[0])
            fail("STATUS bit 0 high with the core running");
        end
        default: ;
      endcase
    end

    // A core reset after the access has ended still clears the mode
    if (write && kind == REGISTER_CORE_RW) begin
      if (!result.error && core_pin_constant(result.start_time - 60.0, $realtime, 1'b1)) begin
        mode_shadow        = write_data[3:0];
        mode_changed_cycle = cycle;
      end
    end
  endtask

  // One process drives the bus for every caller
  typedef struct {
    int        ticket;
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  apb_result_t  apb_results[int];
  int           apb_next_ticket;

  initial begin
    apb_request_t request;
    apb_result_t  result;
    apb_next_ticket = 0;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      apb_serve(request.write, request.address, request.data, result);
      apb_results[request.ticket] = result;
    end
  end

  task automatic apb_checked(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                             output apb_result_t result);
    int ticket = apb_next_ticket;
    apb_next_ticket++;
    apb_requests.push_back('{ticket, write, address, write_data});
    wait (apb_results.exists(ticket));
    result = apb_results[ticket];
    apb_results.delete(ticket);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    apb_result_t result;
    apb_checked(1'b0, address, 32'h0, result);
    if (!result.done || result.error)
      fail($sformatf("APB read of %h failed", address));
    data = result.data;
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    apb_result_t result;
    apb_checked(1'b1, address, data, result);
    if (!result.done || result.error)
      fail($sformatf("APB write of %h failed", address));
  endtask

  task automatic write_mode(bit [3:0] mode);
    apb_write(REG_MODE, {28'b0, mode});
    clk_wait(4);
  endtask

  typedef struct {
    bit [31:0] conflict[2];
    bit [31:0] fill_wait;
    bit [31:0] parity_errors;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_read(REG_CONFLICT_P0, counters.conflict[0]);
    apb_read(REG_CONFLICT_P1, counters.conflict[1]);
    apb_read(REG_FILL_WAIT, counters.fill_wait);
    apb_read(REG_PARITY_ERRORS, counters.parity_errors);
  endtask

  // Every snapshot register reads 0 after a core reset
  task automatic check_snapshots_clear();
    bit [31:0] value;
    if (!snapshots_clear)
      fail("SNAPSHOT written before the reset values were read");
    for (bit [11:0] address = REG_CONFLICT_P0; address <= REG_PARITY_ERRORS; address += 4) begin
      apb_read(address, value);
      if (value != 0)
        fail($sformatf("register %h read %h after a core reset", address, value));
    end
  endtask

  // Background accesses that leave the mode unchanged
  bit apb_traffic_on;

  task automatic apb_traffic();
    apb_result_t result;
    apb_traffic_running = 1;
    while (apb_traffic_on) begin
      int choice = rand_range(0, 7);
      if (!apb_up()) begin
        @(negedge pclk);
        continue;
      end
      case (choice)
        0: apb_checked(1'b0, REG_MODE, 32'h0, result);
        1: apb_checked(1'b0, REG_STATUS, 32'h0, result);
        2: apb_checked(1'b1, REG_SNAPSHOT, 32'h0, result);
        3: apb_checked(1'b0, REG_CONFLICT_P0 + 12'(4 * rand_range(0, 3)), 32'h0, result);
        4: apb_checked(1'b0, 12'h01C + 12'(4 * rand_range(0, 100)), 32'h0, result);
        5: apb_checked(1'b1, REG_CONFLICT_P0 + 12'(4 * rand_range(0, 4)), $urandom, result);
        6: apb_checked(1'b0, REG_SNAPSHOT, 32'h0, result);
        default: if (core_pin_constant($realtime - 60.0, $realtime, 1'b1))
                   apb_checked(1'b1, REG_MODE, {28'b0, mode_shadow}, result);
      endcase
      repeat (rand_range(0, 3)) @(negedge pclk);
    end
    apb_traffic_running = 0;
  endtask

  task automatic stop_apb_traffic();
    apb_traffic_on = 0;
    wait (!apb_traffic_running);
  endtask

  task automatic apb_reset_pulse(int pclk_cycles);
    @(posedge pclk);
    #1.0;
    presetn        = 1'b0;
    apb_fall_cycle = pclk_cycle;
    apb_rise_cycle = FAR;
    repeat (pclk_cycles) @(posedge pclk);
    #1.0;
    presetn        = 1'b1;
    apb_rise_cycle = pclk_cycle;
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  function automatic bit [35:0] upper_bits();
    return {4'($urandom), $urandom};
  endfunction

  function automatic stimulus_t plain(window_t window);
    stimulus_t stimulus;
    stimulus.window       = window;
    stimulus.figure_probe = 0;
    stimulus.latency      = '{0, 0, 0, 0};
    return stimulus;
  endfunction

  function automatic window_t sequential_window(bit [39:0] line);
    return make_window(line, 6'd0, upper_bits());
  endfunction

  function automatic window_t branch_window(bit [39:0] line, bit [5:0] start, bit [1:0] taken,
                                            bit [5:0] end0, bit [5:0] target0, bit [5:0] end1);
    window_t window = make_window(line, start, upper_bits());
    window.taken   = taken;
    window.end0    = end0;
    window.target0 = target0;
    window.end1    = end1;
    return window;
  endfunction

  function automatic window_t random_window(bit [39:0] line);
    window_t window = make_window(line, 6'($urandom), upper_bits());
    int      kind   = rand_range(0, 9);
    window.taken = kind < 4 ? 2'b00 : kind < 7 ? 2'b01 : kind < 9 ? 2'b11 : 2'b10;
    window.end0    = 6'(rand_range(int'(window.start[5:0]), 63));
    window.target0 = 6'($urandom);
    window.end1    = 6'(rand_range(int'(window.target0), 63));
    if (window.taken == 2'b10) begin
      window.end0 = 6'($urandom);
      window.end1 = 6'($urandom);
    end
    return window;
  endfunction

  function automatic void send(window_t window);
    window_queue.push_back(plain(window));
  endfunction

  // Line address from frame and virtual bits 11:6
  function automatic bit [39:0] line_of(bit [33:0] frame, bit [5:0] index);
    return {frame, index};
  endfunction

  // Line in a chosen set with a chosen tag
  function automatic bit [39:0] line_at(bit [7:0] set, bit [31:0] tag);
    return {tag, set};
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    clk_wait(2);
    while (!scoreboard_idle() || !core_active()) begin
      clk_wait(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("unit did not drain: windows %0d blocks %0d packets %0d/%0d order %0d miss %0d",
                       window_queue.size(), program_list.size(), packet_expect[0].size(),
                       packet_expect[1].size(), order_expect.size(), miss_open));
        finish_fail();
      end
    end
    clk_wait(4);
  endtask

  task automatic wait_bp_ready();
    int waited = 0;
    while (!core_active()) clk_wait(1);
    while (!bp_ready) begin
      clk_wait(1);
      if (++waited > 1000) begin
        fail("bp_ready never rose after reset");
        finish_fail();
      end
    end
  endtask

  // Puts the next block into the chosen pipeline with a one-block window
  task automatic align_pipe(int pipe, bit [39:0] pad_line);
    if (int'(next_position[0]) != pipe)
      send(branch_window(pad_line, 6'd40, 2'b00, 6'd0, 6'd0, 6'd0));
  endtask

  function automatic window_t one_block(bit [39:0] line, bit half);
    return branch_window(line, {half, 5'd8}, 2'b01, {half, 5'd31}, 6'd0, 6'd0);
  endfunction

  function automatic int uid_of_line(bit [39:0] line);
    foreach (program_list[index])
      if (blocks[program_list[index]].line == line)
        return program_list[index];
    return -1;
  endfunction

  task automatic calm_knobs();
    predictor_on          = 1;
    predictor_gap_percent = 0;
    ready_percent         = '{100, 100};
    retire_percent        = 100;
    ord_ready_percent     = 100;
    l2_ready_percent      = 100;
    resteer_permille      = '{0, 0};
    back_end_permille     = 0;
    fill_delay_min        = 4;
    fill_delay_max        = 12;
    beat_order            = 0;
    stray_permille        = 0;
    fill_hold             = 0;
    merge_clusters        = 0;
    merge_queue           = 2;
    age_release           = 1;
    react_min             = 0;
    react_max             = 0;
    junk_percent          = 0;
    quick_percent         = 100;
    spurious_restart_percent = 0;
  endtask

  task automatic busy_knobs();
    predictor_on          = 1;
    predictor_gap_percent = 20;
    ready_percent         = '{80, 75};
    retire_percent        = 30;
    ord_ready_percent     = 85;
    l2_ready_percent      = 70;
    resteer_permille      = '{8, 8};
    back_end_permille     = 4;
    fill_delay_min        = 3;
    fill_delay_max        = 30;
    beat_order            = 0;
    stray_permille        = 20;
    react_min             = 0;
    react_max             = 3;
    junk_percent          = 50;
    quick_percent         = 50;
  endtask

  // ==========================================================================
  // Bring-up and latency probes
  // ==========================================================================
  task automatic core_reset(int cycles);
    clk_wait(1);
    core_reset_request = cycles;
    clk_wait(cycles + 2);
  endtask

  // The depth comes from STATUS, and a +depth plusarg must agree with it
  task automatic check_depth();
    bit [31:0] status;
    int        stated;
    apb_read(REG_STATUS, status);
    if (int'(status[7:4]) < MIN_DEPTH || int'(status[7:4]) > MAX_DEPTH)
      fail($sformatf("STATUS depth %0d outside the accepted range", status[7:4]));
    else
      depth = int'(status[7:4]);
    depth_known = 1;
    if ($value$plusargs("depth=%d", stated) && stated != depth)
      fail($sformatf("STATUS depth %0d, expected %0d", depth, stated));
    cluster_limit = limit_override > 0 ? limit_override : holding_limit(depth);
  endtask

  task automatic preload(bit [39:0] lines[$]);
    foreach (lines[index])
      send(sequential_window(lines[index]));
    wait_idle();
  endtask

  // Probe windows enter an idle unit, so the FTQ holds no unissued block
  // when each is accepted.
  task automatic probe(window_t window, int latency[4]);
    stimulus_t stimulus = plain(window);
    stimulus.figure_probe = 1;
    stimulus.latency      = latency;
    window_queue.push_back(stimulus);
    wait_idle();
  endtask

  localparam int FIRST = LATENCY_FIRST_PAIR;
  localparam int LATER = LATENCY_LATER_PAIR;

  task automatic run_probes();
    bit [39:0] lines[$];
    for (int index = 0; index < 4; index++)
      lines.push_back(line_of(34'h2_0000 + 34'(index * 5), 6'(7 * index + 3)));
    preload(lines);
    probe(sequential_window(lines[0]), '{FIRST, FIRST, 0, 0});
    probe(branch_window(lines[1], 6'd8, 2'b11, 6'd40, 6'd20, 6'd50), '{FIRST, FIRST, LATER, LATER});
    probe(branch_window(lines[2], 6'd40, 2'b00, 6'd0, 6'd0, 6'd0), '{FIRST, 0, 0, 0});
    probe(branch_window(lines[3], 6'd5, 2'b01, 6'd20, 6'd0, 6'd0), '{FIRST, 0, 0, 0});
    probe(branch_window(lines[0], 6'd30, 2'b11, 6'd33, 6'd60, 6'd62), '{FIRST, FIRST, LATER, 0});
    probe(branch_window(lines[1], 6'd0, 2'b11, 6'd63, 6'd2, 6'd40), '{FIRST, FIRST, LATER, LATER});
  endtask

  task automatic bring_up();
    presetn = 1'b0;
    rst_n   = 1'b0;
    core_edge_time.push_back(0.0);
    core_edge_value.push_back(1'b0);
    core_fall_cycle = 0;
    core_rise_cycle = FAR;
    apb_fall_cycle  = 0;
    apb_rise_cycle  = FAR;
    started = 1;
    repeat (6) @(posedge pclk);
    #1.0;
    presetn        = 1'b1;
    apb_rise_cycle = pclk_cycle;
    clk_wait(1);
    core_reset_left = 2;
    wait_bp_ready();
    check_depth();
    check_snapshots_clear();
    run_probes();
  endtask

  // ==========================================================================
  // Line pools
  // ==========================================================================
  bit [39:0] hot_lines[$];

  task automatic make_hot_lines(int count);
    hot_lines.delete();
    for (int index = 0; index < count; index++)
      hot_lines.push_back(line_of(34'h1_4000 + 34'(index / 64), 6'(index % 64)));
    preload(hot_lines);
  endtask

  // Cold lines crowd a few sets so that victims are chosen often
  function automatic bit [39:0] cold_line();
    bit [7:0] set = 8'(8'h90 + 8'(rand_range(0, 7) * 3));
    return line_at(set, 32'h0005_0000 + 32'(rand_range(0, 11)));
  endfunction

  function automatic bit [39:0] mixed_line(int cold_percent);
    if (chance(cold_percent) || hot_lines.size() == 0)
      return cold_line();
    return hot_lines[$urandom % hot_lines.size()];
  endfunction

  task automatic random_traffic(int cycles, int cold_percent);
    repeat (cycles) begin
      while (window_queue.size() < 4)
        send(random_window(mixed_line(cold_percent)));
      clk_wait(1);
    end
    window_queue.delete();
  endtask

  task automatic settle();
    calm_knobs();
    wait_idle();
  endtask

  // ==========================================================================
  // Design review coverage
  // ==========================================================================
  // Each fault of the design review has a case that fails on it. The
  // patches bench_dr*.patch in tests/cases put them into a copy of the RTL.
  //
  // DR-01  misses       two pages with equal physical bits 45:14, other frames
  // DR-02  workload     blocks_per_cycle 2.0 with ord_ready high
  //        backpressure ord_ready throttled and held low
  // DR-03  misses       victim hit waiting behind a full delivery buffer
  // DR-04  bench-depths workload at DELIVERY_DEPTH 3 and 6
  // DR-05  every run    latency_cycles from probe windows
  // DR-06  redirects    back-end redirects 20 and 40 cycles after issue,
  //                     all three sources in one cycle
  // DR-07  redirects    other cluster holding younger blocks, stale resteer
  // DR-08  apb_reset    presetn alone, access in the first cycle after
  //        core_reset   rst_n alone with accesses running
  // DR-09  core_reset   miss beats returned after the reset, also in misses
  // DR-12  backpressure clusters in allocation order, fill banks under a
  //                     pipeline without room
  // DR-13  redirects    predictor reaction delays, old-path and early
  //                     windows, kills in successive cycles
  // DR-14  redirects    back end more than 63 blocks behind the youngest
  // DR-15  misses       victim hit swept across the tag stage
  // DR-16  redirects    resteers one to three cycles after a kill
  // DR-17  backpressure both clusters at the holding limit; the old limit
  //                     must fail (bench_dr17_old_holding_limit)
  //
  // bench_snapshot_reset and bench_killed_block_miss hold two faults that
  // only the mutant check had found: snapshot registers that leave core
  // reset nonzero, and a miss from a block killed as it leaves the tag stage.

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    real rate;
    calm_knobs();
    make_hot_lines(128);

    measuring      = 1;
    measure_blocks = 0;
    for (int index = 0; index < 800; index++)
      send(sequential_window(hot_lines[index % hot_lines.size()]));
    wait_idle();
    measuring = 0;
    rate = real'(measure_blocks) / real'(measure_last_cycle - measure_first_cycle + 1);
    $display("FIGURE blocks_per_cycle %0.3f", rate);
    if (measure_blocks != 1600 || rate < 2.0)
      fail($sformatf("sequential all-hit windows gave %0.3f blocks a cycle over %0d blocks",
                     rate, measure_blocks));

    busy_knobs();
    random_traffic(4000, 12);
    settle();
  endtask

  // ==========================================================================
  // Run: conflicts
  // ==========================================================================
  // Two blocks in one half of one line always meet at the banks. A single
  // block first puts the younger one into the chosen pipeline.
  task automatic conflict_probe(bit [39:0] line, bit half, int younger_pipe);
    stimulus_t stimulus;
    bit [5:0]  base = {half, 5'd0};
    if (int'(next_position[0]) == younger_pipe) begin
      send(branch_window(line, 6'd40, 2'b00, 6'd0, 6'd0, 6'd0));
      wait_idle();
    end
    stimulus = plain(branch_window(line, base + 6'd2, 2'b11, base + 6'd12, base + 6'd14, base + 6'd30));
    stimulus.latency = '{FIRST, LATER, 0, 0};
    window_queue.push_back(stimulus);
    wait_idle();
  endtask

  task automatic run_conflicts();
    counters_t first_counts;
    counters_t last_counts;
    int        expected[2];
    int        pipe;

    calm_knobs();
    make_hot_lines(64);

    read_counters(first_counts);
    expected = '{0, 0};
    for (int index = 0; index < 12; index++) begin
      pipe = (index / 2) % 2;
      conflict_probe(hot_lines[index], 1'(index % 3 == 0), pipe);
      expected[pipe]++;
    end
    read_counters(last_counts);
    for (int c = 0; c < 2; c++)
      if (last_counts.conflict[c] - first_counts.conflict[c] != expected[c])
        fail($sformatf("CONFLICT_P%0d rose by %0d, expected %0d", c,
                       last_counts.conflict[c] - first_counts.conflict[c], expected[c]));
    if (last_counts.parity_errors != first_counts.parity_errors)
      fail("PARITY_ERRORS moved without a parity error");

    // Counters hold while count_enable is clear
    write_mode(MODE_RESET & ~(4'b1 << MODE_COUNT_ENABLE));
    read_counters(first_counts);
    for (int index = 0; index < 6; index++)
      conflict_probe(hot_lines[index + 20], 1'(index % 2), index % 2);
    read_counters(last_counts);
    if (last_counts != first_counts)
      fail("counters moved with count_enable clear");
    write_mode(MODE_RESET);

    // Blocks of neighbouring windows meeting in one cycle
    for (int index = 0; index < 300; index++) begin
      bit [39:0] line = hot_lines[rand_range(0, 15)];
      int        start = rand_range(0, 1) * 32 + rand_range(0, 20);
      send(branch_window(line, 6'(start), 2'b01, 6'(start + rand_range(0, 31 - start % 32)), 6'd0, 6'd0));
    end
    wait_idle();

    busy_knobs();
    ready_percent = '{60, 60};
    for (int index = 0; index < 600; index++) begin
      bit [39:0] line  = hot_lines[rand_range(0, 63)];
      int        start = rand_range(0, 31);
      send(branch_window(line, 6'(start), 2'b11, 6'(rand_range(start, 31)), 6'(rand_range(0, 40)), 6'd63));
    end
    wait_idle();
    settle();
  endtask

  // ==========================================================================
  // Run: misses
  // ==========================================================================
  // Fills a set, then visits five lines of it so that only the model's
  // victim may be requested again.
  task automatic victim_case(bit [7:0] set);
    bit [39:0] lines[$];
    for (int index = 0; index < 6; index++)
      lines.push_back(line_at(set, 32'h0007_1000 + 32'(index)));
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < 6; index++) begin
        send(sequential_window(lines[index]));
        wait_idle();
      end
  endtask

  // Two pages whose physical bits 45:14 are equal and whose virtual bits
  // 13:6 are equal too
  task automatic page_alias_case();
    window_t first  = make_window(line_of(34'h1, 6'h01), 6'd0, 36'h11);
    window_t second = make_window(line_of(34'h2, 6'h01), 6'd0, 36'h21);
    int      misses = miss_count;
    send(first);
    wait_idle();
    send(second);
    wait_idle();
    send(first);
    send(second);
    wait_idle();
    if (miss_count - misses != 2)
      fail($sformatf("two aliased pages took %0d misses, expected 2", miss_count - misses));
  endtask

  // Pipeline 1 holds a hit on the next victim way behind a full delivery
  // buffer while pipeline 0 misses in the same set. Cluster 1 wakes up at
  // a chosen cycle around the beats, so that some round lets the held
  // block reach the banks between the beat write and the tag write.
  task automatic stale_victim_case(int wake);
    bit [7:0]  set = 8'h5C;
    bit [39:0] fill[$];
    bit [39:0] victim_line;
    bit [39:0] new_line = line_at(set, 32'h0009_0F00 + 32'(wake));
    int        misses;
    int        way;
    longint    beat_cycle;

    for (int index = 0; index < 4; index++)
      fill.push_back(line_at(set, 32'h0009_0000 + 32'(index)));
    preload(fill);
    way         = cache.choose_victim(new_line, mode_shadow[MODE_PARITY_CHECK]);
    victim_line = cache.line_in(set, way);

    if (next_position[0])
      send(branch_window(victim_line, 6'd40, 2'b00, 6'd0, 6'd0, 6'd0));
    wait_idle();
    ready_percent[1] = 0;
    for (int index = 0; index < depth + 3; index++)
      send(branch_window(victim_line, 6'd0, 2'b00, 6'd0, 6'd0, 6'd0));
    clk_wait(30);

    misses    = miss_count;
    fill_hold = 1;
    send(branch_window(new_line, 6'd0, 2'b00, 6'd0, 6'd0, 6'd0));
    while (miss_count == misses) clk_wait(1);
    fill_hold = 0;
    withheld.delete();
    beat_cycle = cycle + 4;
    beat_queue.push_back('{beat_cycle, new_line, 1'b0, half_data(new_line, 1'b0)});
    beat_queue.push_back('{beat_cycle + 1, new_line, 1'b1, half_data(new_line, 1'b1)});
    while (cycle < beat_cycle + wake) clk_wait(1);
    ready_percent[1] = 100;
    wait_idle();
  endtask

  // A miss outstanding across a core reset returns its beats afterwards
  task automatic stale_fill_case();
    bit [39:0] old_line = line_at(8'h33, 32'h000A_0001);
    bit [39:0] new_line = line_at(8'h33, 32'h000A_0002);
    int        misses;

    fill_hold = 1;
    send(sequential_window(old_line));
    while (!miss_open) clk_wait(1);
    clk_wait(5);
    core_reset(12);
    release_withheld(3);
    wait_bp_ready();
    check_snapshots_clear();
    misses = miss_count;
    send(sequential_window(new_line));
    while (miss_count == misses) clk_wait(1);
    clk_wait(5);
    fill_hold = 0;
    beat_queue.push_back('{cycle + 2, old_line, 1'b1, half_data(old_line, 1'b1)});
    beat_queue.push_back('{cycle + 3, old_line, 1'b0, half_data(old_line, 1'b0)});
    release_withheld(8);
    wait_idle();
    send(sequential_window(old_line));
    send(sequential_window(new_line));
    wait_idle();
  endtask

  // A back-end redirect kills a lone missing block at each cycle from its
  // window's acceptance on. A kill that comes before the block allocates
  // leaves no request, so once a request is sent every later kill must send
  // it too, and the sweep must see both outcomes.
  task automatic killed_miss_case(int pipe);
    bit [39:0] pad_line = line_at(8'hCF, 32'h000E_00FF);
    bit        sent[KILL_SWEEP];
    int        misses;
    longint    accept;

    for (int delay = 0; delay < KILL_SWEEP; delay++) begin
      bit [39:0] line = line_at(8'(8'hD0 + 2 * delay + pipe), 32'h000E_0000);
      if (int'(next_position[0]) != pipe)
        send(branch_window(pad_line, 6'd40, 2'b00, 6'd0, 6'd0, 6'd0));
      wait_idle();

      misses = miss_count;
      accept = cycle;
      send(branch_window(line, 6'd40, 2'b00, 6'd0, 6'd0, 6'd0));
      plan(accept + delay, 2, -1, 0);
      clk_wait(1);
      if (program_list.size() == 0 || blocks[program_list[$]].accept_cycle != accept)
        fail($sformatf("kill sweep window not accepted in cycle %0d", accept));
      wait_idle();
      sent[delay] = miss_count != misses;
    end

    if (sent[0])
      fail($sformatf("pipeline %0d sent a request for a block killed as its window was accepted", pipe));
    if (!sent[KILL_SWEEP - 1])
      fail($sformatf("pipeline %0d sent no request for a block killed %0d cycles after acceptance",
                     pipe, KILL_SWEEP - 1));
    for (int delay = 1; delay < KILL_SWEEP; delay++)
      if (sent[delay - 1] && !sent[delay])
        fail($sformatf("pipeline %0d sent a request when killed %0d cycles after acceptance, none at %0d",
                       pipe, delay - 1, delay));
  endtask

  // The simulation build binds a report of the stage that B reached
  bit       stage_probe_on;
  bit [5:0] stage_probe_seq;

  // Block A misses in pipeline 0 and takes the way in which block B, in
  // pipeline 1, hits. Cluster 1 is stalled with its delivery path full, so
  // B waits without room. The beat of B's half is written long before the
  // other, and cluster 1 wakes between them. B must not deliver the new
  // line's half. The offset is B's acceptance cycle less A's, and the sweep
  // moves B's compare across the allocation cycle and the write after it.
  task automatic tag_stage_case(int offset);
    bit [7:0]  set = 8'(8'hC4 + offset);
    bit [39:0] old_line;
    bit [39:0] new_line = line_at(set, 32'h0010_0F00);
    int        misses;
    int        way;

    // One block a window, so that only B can meet a tag write
    for (int index = 0; index < 4; index++) begin
      send(one_block(line_at(set, 32'h0010_0000 + 32'(index)), 1'b1));
      wait_idle();
    end
    way      = cache.choose_victim(new_line, mode_shadow[MODE_PARITY_CHECK]);
    old_line = cache.line_in(set, way);

    align_pipe(0, hot_lines[0]);
    wait_idle();
    ready_percent[1] = 0;
    for (int index = 0; index < depth + 1; index++)
      send(sequential_window(hot_lines[index + 1]));
    clk_wait(30);

    fill_hold      = 1;
    misses         = miss_count;
    stage_probe_on = 1;
    if (offset < 0) begin
      send(one_block(hot_lines[0], 1'b1));
      stage_probe_seq = seq_of(next_position + 1);
      send(one_block(old_line, 1'b1));
      clk_wait(1 - offset);
      send(one_block(new_line, 1'b1));
    end else begin
      stage_probe_seq = seq_of(next_position + 1);
      send(one_block(new_line, 1'b1));
      clk_wait(offset);
      send(one_block(old_line, 1'b1));
    end
    while (miss_count == misses) clk_wait(1);
    fill_hold = 0;
    withheld.delete();
    beat_queue.push_back('{cycle + 4, new_line, 1'b1, half_data(new_line, 1'b1)});
    beat_queue.push_back('{cycle + 34, new_line, 1'b0, half_data(new_line, 1'b0)});
    clk_wait(10);
    stage_probe_on   = 0;
    ready_percent[1] = 100;
    wait_idle();
  endtask

  task automatic run_misses();
    bit [39:0] line;
    counters_t first_counts;
    counters_t last_counts;

    calm_knobs();
    make_hot_lines(16);
    for (int offset = -3; offset <= 6; offset++) begin
      if (offset == 0)
        continue;
      $display("- tag-stage sweep: offset %0d from cycle %0d", offset, cycle);
      tag_stage_case(offset);
    end
    page_alias_case();

    // Lone misses in an idle unit leave the banks free for the beats
    read_counters(first_counts);
    beat_order = 1;
    victim_case(8'h71);
    beat_order = 2;
    victim_case(8'h72);
    beat_order = 0;
    read_counters(last_counts);
    if (last_counts != first_counts)
      fail($sformatf("counters moved over lone misses: fill_wait %0d to %0d",
                     first_counts.fill_wait, last_counts.fill_wait));

    // One request for a line that many blocks want
    line = line_at(8'h44, 32'h000B_0000);
    fill_delay_min = 25;
    fill_delay_max = 40;
    for (int index = 0; index < 6; index++)
      send(random_window(line));
    wait_idle();

    // Stray beats, also for lines of the same set
    stray_permille = 200;
    for (int index = 0; index < 20; index++)
      send(sequential_window(line_at(8'h45, 32'h000B_0100 + 32'(index))));
    wait_idle();
    stray_permille = 0;
    fill_hold = 1;
    send(sequential_window(line_at(8'h46, 32'h000B_0200)));
    while (!miss_open) clk_wait(1);
    beat_queue.push_back('{cycle + 2, line_at(8'h46, 32'h000B_0201), 1'b0,
                          half_data(line_at(8'h46, 32'h000B_0201), 1'b0)});
    beat_queue.push_back('{cycle + 3, line_at(8'h47, 32'h000B_0200), 1'b1,
                          half_data(line_at(8'h47, 32'h000B_0200), 1'b1)});
    fill_hold = 0;
    release_withheld(6);
    wait_idle();

    for (int wake = 0; wake < 10; wake++)
      stale_victim_case(wake);
    stale_fill_case();
    killed_miss_case(0);
    killed_miss_case(1);

    busy_knobs();
    fill_delay_min = 2;
    random_traffic(3000, 40);
    settle();
  endtask

  // ==========================================================================
  // Run: redirects
  // ==========================================================================
  task automatic plan(longint when, int source, int uid, int back_end_age = 0);
    planned.push_back('{when, source, uid, back_end_age});
  endtask

  function automatic int held_uid(int c, int from_end);
    if (held[c].size() <= from_end)
      return -1;
    return held[c][held[c].size() - 1 - from_end];
  endfunction

  task automatic keep_streaming(int cycles);
    repeat (cycles) begin
      while (window_queue.size() < 3)
        send(random_window(hot_lines[$urandom % hot_lines.size()]));
      clk_wait(1);
    end
  endtask

  task automatic wait_held(int c, int count);
    int waited = 0;
    while (held[c].size() < count) begin
      keep_streaming(1);
      if (++waited > 2000) begin
        fail("cluster never held enough blocks");
        finish_fail();
      end
    end
  endtask

  // Cluster 0 resteers at an older block while cluster 1 holds younger ones,
  // and cluster 1 then resteers at one of those killed blocks.
  task automatic other_cluster_case();
    int     named;
    int     stale;
    longint when;
    retire_percent = 0;
    ready_percent  = '{100, 100};
    forever begin
      wait_held(1, 3);
      named = held_uid(0, 2);
      stale = held_uid(1, 0);
      if (named >= 0 && stale >= 0 && blocks[stale].position > blocks[named].position &&
          blocks[named].position + AGE_MARGIN >= youngest_position)
        break;
      keep_streaming(1);
    end
    when = cycle + 2;
    plan(when, 0, named);
    plan(when + 1, 1, stale);
    keep_streaming(20);
    retire_percent = 100;
    keep_streaming(20);
  endtask

  // A stale resteer is ignored, but an older one a cycle later still applies
  task automatic older_after_kill_case();
    int     younger;
    int     older;
    longint when;
    retire_percent = 0;
    forever begin
      wait_held(0, 4);
      wait_held(1, 4);
      younger = held_uid(0, 0);
      older   = held_uid(1, 3);
      if (younger >= 0 && older >= 0 && blocks[older].position < blocks[younger].position &&
          blocks[older].position + AGE_MARGIN >= youngest_position)
        break;
      keep_streaming(1);
    end
    when = cycle + 2;
    plan(when, 0, younger);
    plan(when + 2, 1, older);
    keep_streaming(20);
    retire_percent = 100;
  endtask

  // A resteer, then a back-end redirect at an older block in the next cycle,
  // then a resteer from a block that the first kill removed.
  task automatic back_end_after_kill_case();
    int     named;
    int     stale;
    longint when;
    retire_percent = 20;
    for (int waited = 0; ; waited++) begin
      named = -1;
      stale = -1;
      if (waited > 2000) begin
        fail("no held blocks fit the back-end case");
        finish_fail();
      end
      if (done_history.size() > 0)
        for (int c = 0; c < 2; c++)
          if (held[c].size() > 2 && blocks[held[c][1]].position > done_history[$].position &&
              blocks[held[c][1]].position + AGE_MARGIN >= youngest_position)
            named = held[c][1];
      if (named >= 0) begin
        int other = blocks[named].cluster ^ 1;
        foreach (held[other][index])
          if (blocks[held[other][index]].position > blocks[named].position)
            stale = held[other][index];
      end
      if (named >= 0 && stale >= 0)
        break;
      keep_streaming(1);
    end
    when = cycle + 2;
    plan(when, blocks[named].cluster, named);
    plan(when + 1, 2, -1, 0);
    plan(when + 2, blocks[stale].cluster, stale);
    keep_streaming(20);
    retire_percent = 100;
    keep_streaming(20);
  endtask

  // A back-end redirect names an allocated block more than 63 blocks behind
  // the youngest, while both clusters hold blocks. Cluster c then resteers
  // from one of its killed blocks, which must be ignored.
  task automatic far_back_end_case(int c, int delay);
    int     named = -1;
    int     stale;
    int     kills;
    longint when;

    retire_percent = 100;
    keep_streaming(60);
    retire_percent = 0;
    keep_streaming(6);
    foreach (done_history[index])
      if (youngest_position - done_history[index].position >= 66)
        named = done_history[index].uid;
    stale = held_uid(c, 0);
    if (named < 0 || stale < 0) begin
      fail("bench: no allocated block far enough behind the youngest");
      finish_fail();
    end
    $display("- far back end: youngest %0d, named %0d, cluster %0d resteers %0d cycles later",
             youngest_position, blocks[named].position, c, delay);

    kills = kill_count;
    when  = cycle + 2;
    plan(when, 2, named);
    plan(when + delay, c, stale);
    keep_streaming(20);
    if (kill_count - kills != 1)
      fail($sformatf("bench: far back-end case gave %0d kills, expected 1", kill_count - kills));
    retire_percent = 100;
    keep_streaming(20);
  endtask

  // Cluster 0 resteers at block s while both clusters hold younger and older
  // blocks. In the three cycles after, a resteer from a block younger than s
  // is ignored and one from an older block is applied. Kind 0 and 2 name a
  // killed block of cluster 1 and cluster 0, kind 1 an older block of
  // cluster 1. Kind 3 applies a second kill at an older block r a cycle
  // later, then names a block between r and s, which only the second kill
  // ignores.
  task automatic stale_window_case(int kind, int delay);
    int     named;
    int     second;
    int     other;
    int     expected;
    int     kills;
    longint when;

    retire_percent = 0;
    for (int waited = 0; ; waited++) begin
      if (waited > 2000) begin
        fail("bench: no held blocks fit the stale window case");
        finish_fail();
      end
      wait_held(0, 6);
      wait_held(1, 3);
      named  = held[0][3];
      second = held_uid(1, held[1].size() - 1);
      other  = kind == 0 ? held_uid(1, 0) : kind == 1 ? second : held_uid(0, 0);
      if (kind == 3)
        other = held[0][2];
      if (blocks[second].position < blocks[held[0][2]].position &&
          (kind == 1 || kind == 3 || blocks[other].position > blocks[named].position))
        break;
      keep_streaming(1);
    end
    if (trace)
      $display("%0d stale window kind %0d: youngest %0d, s %0d, r %0d, named %0d", cycle, kind,
               youngest_position, blocks[named].position, blocks[second].position,
               blocks[other].position);

    kills    = kill_count;
    expected = kind == 1 || kind == 3 ? 2 : 1;
    when     = cycle + 2;
    plan(when, 0, named);
    if (kind == 3) begin
      plan(when + 1, 1, second);
      plan(when + 1 + delay, 0, other);
    end else begin
      plan(when + delay, blocks[other].cluster, other);
    end
    keep_streaming(20);
    if (kill_count - kills != expected)
      fail($sformatf("bench: stale window kind %0d gave %0d kills, expected %0d", kind,
                     kill_count - kills, expected));
    retire_percent = 100;
    keep_streaming(20);
  endtask

  task automatic run_redirects();
    int uid;

    calm_knobs();
    make_hot_lines(64);
    retire_percent = 10;

    // Each source alone
    for (int source = 0; source < 3; source++)
      for (int round = 0; round < 4; round++) begin
        keep_streaming(40);
        if (source < 2) begin
          uid = pick_held(source);
          if (uid >= 0)
            plan(cycle + 2, source, uid);
        end else begin
          plan(cycle + 2, 2, -1, 0);
        end
        keep_streaming(10);
      end

    // All three in one cycle
    for (int round = 0; round < 4; round++) begin
      int named[2];
      keep_streaming(40);
      named[0] = pick_held(0);
      named[1] = pick_held(1);
      for (int c = 0; c < 2; c++)
        if (named[c] >= 0)
          plan(cycle + 2, c, named[c]);
      plan(cycle + 2, 2, -1, 0);
      keep_streaming(10);
    end

    // Back end 20 and 40 cycles after the named block
    for (int round = 0; round < 3; round++) begin
      keep_streaming(60);
      plan(cycle + 2, 2, -1, 20);
      keep_streaming(60);
      plan(cycle + 2, 2, -1, 40);
      keep_streaming(10);
    end
    wait_idle();

    for (int round = 0; round < 3; round++) begin
      other_cluster_case();
      older_after_kill_case();
      back_end_after_kill_case();
    end
    wait_idle();

    for (int kind = 0; kind < 4; kind++)
      for (int delay = 1; delay <= IGNORE_CYCLES; delay++)
        stale_window_case(kind, delay);
    for (int c = 0; c < 2; c++)
      for (int delay = 1; delay <= IGNORE_CYCLES; delay++)
        far_back_end_case(c, delay);
    wait_idle();

    // During a miss and during a fill
    for (int round = 0; round < 4; round++) begin
      bit [39:0] line = cold_line();
      while (cache.present(line, mode_shadow[MODE_PARITY_CHECK]))
        line = cold_line();
      retire_percent = 0;
      fill_hold = 1;
      send(sequential_window(line));
      keep_streaming(3);
      while (!miss_open) clk_wait(1);
      keep_streaming(5);
      if (round % 2 == 0) begin
        uid = held_uid(round % 2, 0);
        if (uid >= 0)
          plan(cycle + 2, round % 2, uid);
        else
          plan(cycle + 2, 2, -1, 0);
        keep_streaming(6);
        fill_hold = 0;
        release_withheld(2);
      end else begin
        fill_hold = 0;
        release_withheld(1);
        clk_wait(1);
        plan(cycle + 2, 2, -1, 0);
      end
      retire_percent = 100;
      keep_streaming(30);
      window_queue.delete();
      wait_idle();
      send(sequential_window(line));
      wait_idle();
    end

    restart_cases();

    busy_knobs();
    resteer_permille = '{25, 25};
    back_end_permille = 10;
    random_traffic(2500, 10);
    settle();
    if (windows_discarded == 0 || junk_discarded == 0 || spurious_restarts == 0)
      fail($sformatf("redirects discarded %0d new-path and %0d old-path windows, %0d stray restarts",
                     windows_discarded, junk_discarded, spurious_restarts));
  endtask

  // ==========================================================================
  // Run: redirects, predictor restart
  // ==========================================================================
  // Two kills in successive cycles: a resteer, then a resteer at an older
  // block or a back-end redirect a cycle later
  task automatic successive_kills_case(int round);
    int     younger;
    int     older;
    int     kills;
    longint when;

    retire_percent = 0;
    for (int waited = 0; ; waited++) begin
      if (waited > 2000) begin
        fail("bench: no held blocks fit the successive kills case");
        finish_fail();
      end
      wait_held(0, 3);
      wait_held(1, 3);
      younger = held_uid(round % 2, 0);
      older   = held_uid(1 - round % 2, 2);
      if (blocks[older].position < blocks[younger].position)
        break;
      keep_streaming(1);
    end
    kills = kill_count;
    when  = cycle + 2;
    plan(when, round % 2, younger);
    if (round < 4)
      plan(when + 1, 1 - round % 2, older);
    else
      plan(when + 1, 2, -1, 0);
    keep_streaming(20);
    if (kill_count - kills != 2)
      fail($sformatf("bench: successive kills case gave %0d kills, expected 2", kill_count - kills));
    retire_percent = 100;
    keep_streaming(10);
  endtask

  task automatic restart_cases();
    int uid;
    int restarts_before;

    calm_knobs();
    make_hot_lines(64);
    retire_percent = 10;

    // Each reaction delay, with old-path windows or none, and with the
    // predictor pausing at the redirect or presenting its guess at once
    for (int delay = 0; delay <= 3; delay++)
      for (int style = 0; style < 4; style++) begin
        int source = (delay + style) % 3;
        react_min     = delay;
        react_max     = delay;
        junk_percent  = style % 2 == 1 ? 100 : 0;
        quick_percent = style / 2 == 1 ? 100 : 0;
        restarts_before = restarts_taken;
        keep_streaming(30);
        uid = source < 2 ? pick_held(source) : -1;
        if (source < 2 && uid < 0)
          source = 2;
        plan(cycle + 2, source, uid);
        keep_streaming(15);
        if (restarts_taken != restarts_before + 1)
          fail($sformatf("%0d restart windows taken after one kill with reaction delay %0d",
                         restarts_taken - restarts_before, delay));
      end

    react_min     = 0;
    react_max     = 3;
    junk_percent  = 50;
    quick_percent = 50;
    for (int round = 0; round < 8; round++)
      successive_kills_case(round);

    // bp_restart on windows with no kill pending
    spurious_restart_percent = 20;
    keep_streaming(200);
    spurious_restart_percent = 0;
    window_queue.delete();
    wait_idle();
  endtask

  // ==========================================================================
  // Run: backpressure, clusters in allocation order
  // ==========================================================================
  // Clusters merge like allocation. A block misses in one pipeline, the
  // other cluster backs up behind it, and the other pipeline's next blocks
  // wait without room, hitting in the bank pair that the beat of the
  // missing half must write. The beat must still be written.
  task automatic fill_room_case(int pipe, int round);
    bit [7:0]  miss_set  = 8'(8'hE0 + 2 * round);
    bit [7:0]  hit_set   = 8'(8'hF0 + 2 * round);
    bit [39:0] miss_line = line_at(miss_set, 32'h000F_0000 + 32'(round));
    bit [39:0] hit_line  = line_at(hit_set, 32'h000F_0100 + 32'(round));
    int        hit_way;
    int        victim;
    int        uid;
    int        waited;

    send(sequential_window(hit_line));
    align_pipe(pipe, hot_lines[0]);
    wait_idle();
    hit_way = cache.find(hit_line, mode_shadow[MODE_PARITY_CHECK]);
    victim  = cache.choose_victim(miss_line, mode_shadow[MODE_PARITY_CHECK]);
    if (hit_way < 0 || hit_way / 2 != victim / 2)
      fail($sformatf("bench: hit way %0d and victim way %0d use different banks", hit_way, victim));

    fill_hold = 1;
    send(one_block(miss_line, 1'b1));
    for (int index = 0; index < 2 * depth + 12; index++) begin
      send(one_block(hit_line, 1'b1));
      send(one_block(hit_line, 1'b0));
    end
    clk_wait(40);
    uid = uid_of_line(miss_line);
    if (uid < 0 || blocks[uid].packet_done) begin
      fail("bench: the missing block was not held up");
      finish_fail();
    end
    $display("- merge: %0d blocks issued after the missing block, cluster %0d holds %0d",
             youngest_ordered() - blocks[uid].position, 1 - pipe, held[1 - pipe].size());
    fill_hold = 0;
    release_withheld(2);

    for (waited = 0; waited < 300 && !blocks[uid].packet_done; waited++)
      clk_wait(1);
    if (!blocks[uid].packet_done) begin
      fail($sformatf("line %h never arrived with pipeline %0d waiting on the fill banks, the unit hangs",
                     miss_line, 1 - pipe));
      finish_fail();
    end
    wait_idle();
  endtask

  // Cluster 1 holds its ready low, pipeline 1 is full and its next block
  // waits with a hit in the bank pair of a fill beat. The block after it
  // misses in pipeline 0. Its line must arrive on cluster 0 while cluster 1
  // stays stalled, and the beats must not wait for their banks.
  task automatic stalled_fill_case(int round);
    bit [7:0]  miss_set  = 8'(8'hE8 + 2 * round);
    bit [7:0]  hit_set   = 8'(8'hF8 + 2 * round);
    bit [39:0] miss_line = line_at(miss_set, 32'h000F_0200 + 32'(round));
    bit [39:0] hit_line  = line_at(hit_set, 32'h000F_0300 + 32'(round));
    counters_t first_counts;
    counters_t last_counts;
    int        hit_way;
    int        victim;
    int        uid;

    send(sequential_window(hit_line));
    align_pipe(0, hot_lines[0]);
    wait_idle();
    hit_way = cache.find(hit_line, mode_shadow[MODE_PARITY_CHECK]);
    victim  = cache.choose_victim(miss_line, mode_shadow[MODE_PARITY_CHECK]);
    if (hit_way < 0 || hit_way / 2 != victim / 2)
      fail($sformatf("bench: hit way %0d and victim way %0d use different banks", hit_way, victim));

    read_counters(first_counts);
    ready_percent[1] = 0;
    for (int index = 0; index < depth + 2; index++) begin
      send(one_block(hot_lines[index + 1], 1'b1));
      send(one_block(hit_line, 1'b1));
    end
    clk_wait(30);
    send(one_block(miss_line, 1'b1));
    clk_wait(2);
    uid = uid_of_line(miss_line);
    for (int waited = 0; waited < 200 && uid >= 0 && !blocks[uid].packet_done; waited++)
      clk_wait(1);
    if (uid < 0 || !blocks[uid].packet_done)
      fail($sformatf("line %h did not arrive on cluster 0 while cluster 1 was stalled", miss_line));
    read_counters(last_counts);
    if (last_counts.fill_wait != first_counts.fill_wait)
      fail($sformatf("fill beats waited %0d cycles behind a pipeline without room",
                     last_counts.fill_wait - first_counts.fill_wait));
    ready_percent[1] = 100;
    wait_idle();
  endtask

  task automatic merge_cases();
    calm_knobs();
    make_hot_lines(32);
    for (int round = 0; round < 2; round++)
      stalled_fill_case(round);
    merge_clusters = 1;
    merge_queue    = 2;
    for (int round = 0; round < 4; round++)
      fill_room_case(round % 2, round);

    busy_knobs();
    merge_clusters = 1;
    merge_queue    = 3;
    random_traffic(2000, 25);
    settle();
  endtask

  // ==========================================================================
  // Run: backpressure, holding limit
  // ==========================================================================
  // Both clusters take packets up to the holding limit and allocation takes
  // none, so the unit fills up. Cluster 0 then resteers from its oldest
  // block, and every younger block must be killed. The resteer comes
  // earlier if the youngest issued block gets 64 ahead of that block, which
  // only a limit above the specified one allows. The youngest issued block
  // is taken from the order stream, which never runs ahead of issue.
  function automatic longint youngest_ordered();
    longint youngest = -1;
    foreach (program_list[index])
      if (blocks[program_list[index]].order_done)
        youngest = blocks[program_list[index]].position;
    return youngest;
  endfunction

  task automatic holding_case();
    longint last_youngest = -1;
    longint still         = 0;
    int     oldest;
    int     kills;

    retire_percent = 0;
    age_release    = 0;
    window_queue.delete();
    wait_idle();
    for (int waited = 0; ; waited++) begin
      longint youngest;
      keep_streaming(1);
      youngest = youngest_ordered();
      still    = youngest == last_youngest ? still + 1 : 0;
      last_youngest = youngest;
      if (held[0].size() > 0 && youngest - blocks[held[0][0]].position >= 64)
        break;
      if (held[0].size() >= cluster_limit && held[1].size() >= cluster_limit && still >= 30)
        break;
      if (waited > 3000) begin
        fail("bench: the unit never filled up");
        finish_fail();
      end
    end
    oldest = held[0][0];
    $display("- holding: clusters hold %0d and %0d blocks, limit %0d, youngest issued %0d ahead of the oldest",
             held[0].size(), held[1].size(), cluster_limit,
             youngest_ordered() - blocks[oldest].position);

    kills = kill_count;
    plan(cycle, 0, oldest);
    keep_streaming(30);
    if (kill_count - kills != 1)
      fail($sformatf("bench: holding case gave %0d kills, expected 1", kill_count - kills));
    retire_percent = 100;
    age_release    = 1;
    window_queue.delete();
    wait_idle();
  endtask

  task automatic holding_cases();
    calm_knobs();
    make_hot_lines(64);
    for (int round = 0; round < 3; round++)
      holding_case();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  // With the order queue full, a cluster names the first block of a group
  // of two that has not left, so that group must leave as 01. The group is
  // picked by its place in the queue.
  task automatic order_split_case(int c, int place);
    int candidates[$];
    ready_percent  = '{100, 100};
    if (int'(next_position[0]) != c)
      send(branch_window(hot_lines[0], 6'd40, 2'b00, 6'd0, 6'd0, 6'd0));
    wait_idle();
    retire_percent    = 0;
    ord_ready_percent = 0;
    repeat (ORDER_GROUPS + 2)
      send(sequential_window(hot_lines[$urandom % hot_lines.size()]));
    clk_wait(40);
    foreach (held[c][index])
      if (!blocks[held[c][index]].order_done && blocks[held[c][index]].position < youngest_position)
        candidates.push_back(held[c][index]);
    if (candidates.size() == 0) begin
      fail($sformatf("no block of cluster %0d waited in the order queue", c));
      finish_fail();
    end
    plan(cycle + 2, c, candidates[place < candidates.size() ? place : candidates.size() - 1]);
    clk_wait(8);
    ord_ready_percent = 100;
    retire_percent    = 100;
    window_queue.delete();
    wait_idle();
  endtask

  task automatic run_backpressure();
    calm_knobs();
    make_hot_lines(64);

    for (int place = 0; place < ORDER_GROUPS; place++)
      order_split_case(place % 2, place);

    // Each cluster stalled alone, then both
    for (int c = 0; c < 3; c++) begin
      ready_percent = '{c == 0 ? 0 : 100, c == 1 ? 0 : 100};
      if (c == 2)
        ready_percent = '{0, 0};
      keep_streaming(200);
      ready_percent = '{100, 100};
      keep_streaming(50);
    end
    ready_percent = '{30, 70};
    keep_streaming(800);
    ready_percent = '{90, 20};
    keep_streaming(800);
    window_queue.delete();
    wait_idle();

    // Order stream held and throttled
    ready_percent = '{100, 100};
    ord_ready_percent = 0;
    keep_streaming(300);
    ord_ready_percent = 100;
    keep_streaming(50);
    for (int percent = 10; percent <= 90; percent += 20) begin
      ord_ready_percent = percent;
      keep_streaming(300);
    end
    window_queue.delete();
    ord_ready_percent = 100;
    wait_idle();

    merge_cases();
    holding_cases();

    busy_knobs();
    ord_ready_percent = 40;
    ready_percent     = '{50, 50};
    random_traffic(2500, 8);
    settle();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  task automatic run_core_reset();
    apb_result_t result;
    bit [31:0]   value;
    counters_t   counters;

    calm_knobs();
    make_hot_lines(32);
    write_mode(4'h5);

    // Reset in mid-traffic with accesses running and a miss outstanding
    for (int round = 0; round < 3; round++) begin
      busy_knobs();
      apb_traffic_on = 1;
      fork
        apb_traffic();
      join_none
      fill_hold = round == 0;
      random_traffic(300, 30);
      reset_redirects = 1;
      send(random_window(cold_line()));
      core_reset(20 + 13 * round);
      release_withheld(30);
      stray_permille = 300;

      // Background accesses pause for the reset values, during tag initialization
      stop_apb_traffic();
      clk_wait(40);
      check_snapshots_clear();
      apb_traffic_on = 1;
      fork
        apb_traffic();
      join_none
      while (!core_active()) clk_wait(1);
      stray_permille  = 0;
      reset_redirects = 0;
      stop_apb_traffic();
      calm_knobs();
      wait_bp_ready();
      make_hot_lines(32);
    end

    // Mode bits and counters come back at their reset values
    apb_read(REG_MODE, value);
    if (value != {28'b0, MODE_RESET})
      fail($sformatf("MODE after core reset %h", value));
    read_counters(counters);
    if (counters.conflict[0] != 0 || counters.conflict[1] != 0 || counters.parity_errors != 0)
      fail("counters not cleared by core reset");

    // Access in the first pclk cycle after the reset ends
    for (int round = 0; round < 2; round++) begin
      core_reset_request = 16;
      wait (!rst_n);
      wait (rst_n);
      repeat (SYNC_STAGES) @(posedge clk);
      @(posedge pclk);
      apb_checked(round == 0 ? 1'b0 : 1'b1, REG_MODE, {28'b0, MODE_RESET}, result);
      if (!result.done)
        fail("access after core reset did not complete");
      repeat (8) @(posedge pclk);
      apb_checked(1'b0, REG_MODE, 32'h0, result);
      if (result.error || result.data != {28'b0, MODE_RESET})
        fail($sformatf("MODE read after core reset: pslverr %0d data %h", result.error, result.data));
      wait_bp_ready();
      check_snapshots_clear();
    end

    // Accesses during a long core reset end at once
    core_reset_request = 200;
    wait (!rst_n);
    clk_wait(60);
    apb_checked(1'b0, REG_MODE, 32'h0, result);
    apb_checked(1'b1, REG_SNAPSHOT, 32'h0, result);
    apb_checked(1'b0, REG_STATUS, 32'h0, result);
    if (!result.data[0])
      fail("STATUS bit 0 low in core reset");
    wait_bp_ready();
    check_snapshots_clear();
    stale_fill_case();
    settle();
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================
  bit traffic_running;

  task automatic run_apb_reset();
    counters_t   first_counts;
    counters_t   last_counts;
    apb_result_t result;
    bit [31:0]   value;
    int          expected[2];
    int          pipe;

    calm_knobs();
    make_hot_lines(64);
    write_mode(4'h4);

    for (int round = 0; round < 3; round++) begin
      read_counters(first_counts);
      expected = '{0, 0};
      apb_traffic_on = 1;
      fork
        apb_traffic();
      join_none
      fork
        begin
          clk_wait(20 + 7 * round);
          apb_reset_pulse(4 + round);
        end
      join_none
      for (int index = 0; index < 6; index++) begin
        pipe = (index + round) % 2;
        conflict_probe(hot_lines[index + 8 * round], 1'(index % 2), pipe);
        expected[pipe]++;
      end
      stop_apb_traffic();
      wait (presetn);
      repeat (SYNC_STAGES + 1) @(posedge pclk);
      read_counters(last_counts);
      for (int c = 0; c < 2; c++)
        if (last_counts.conflict[c] - first_counts.conflict[c] != expected[c])
          fail($sformatf("CONFLICT_P%0d rose by %0d across an APB reset, expected %0d", c,
                         last_counts.conflict[c] - first_counts.conflict[c], expected[c]));
      apb_read(REG_MODE, value);
      if (value != 32'h4)
        fail($sformatf("MODE %h after an APB reset, expected 4", value));
    end

    // Access in the first pclk cycle after the reset ends, then a write
    for (int round = 0; round < 2; round++) begin
      busy_knobs();
      resteer_permille  = '{0, 0};
      back_end_permille = 0;
      traffic_running = 1;
      fork
        begin
          random_traffic(150, 5);
          traffic_running = 0;
        end
      join_none
      apb_reset_pulse(3);
      repeat (SYNC_STAGES) @(posedge pclk);
      apb_checked(1'b0, REG_MODE, 32'h0, result);
      if (!result.done || result.error || result.data != {28'b0, mode_shadow})
        fail($sformatf("first access after APB reset: done %0d pslverr %0d data %h",
                       result.done, result.error, result.data));
      write_mode(round == 0 ? 4'h5 : 4'h4);
      apb_read(REG_MODE, value);
      if (value != {28'b0, mode_shadow})
        fail($sformatf("MODE %h after a write following an APB reset", value));
      wait (!traffic_running);
      settle();
    end

    busy_knobs();
    random_traffic(1500, 10);
    settle();
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================
  task automatic run_apb();
    bit [11:0]   unmapped[5] = '{12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
    apb_result_t result;
    bit [31:0]   value;
    counters_t   first_counts;
    counters_t   last_counts;
    int          expected[2];
    int          pipe;

    calm_knobs();
    make_hot_lines(64);

    apb_read(REG_MODE, value);
    if (value != {28'b0, MODE_RESET})
      fail($sformatf("MODE reset value %h", value));
    apb_read(REG_SNAPSHOT, value);
    apb_read(REG_STATUS, value);

    // Mode bits one at a time, upper bits ignored, address bits 1:0 ignored
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_mode(4'(1 << bit_index));
      apb_read(REG_MODE, value);
      apb_read(REG_MODE | 12'h3, value);
    end
    apb_write(REG_MODE | 12'h2, 32'hFFFF_FFF0 | 32'h6);
    apb_read(REG_MODE, value);

    // Unmapped addresses and read-only registers
    foreach (unmapped[index]) begin
      apb_checked(1'b0, unmapped[index], 32'h0, result);
      apb_checked(1'b1, unmapped[index], 32'h1, result);
    end
    for (int offset = 'h8; offset <= 'h18; offset += 4)
      apb_checked(1'b1, 12'(offset), 32'hFFFF_FFFF, result);
    apb_read(REG_MODE, value);

    // Counters through SNAPSHOT
    read_counters(first_counts);
    expected = '{0, 0};
    for (int index = 0; index < 9; index++) begin
      pipe = (index / 3) % 2;
      conflict_probe(hot_lines[index], 1'(index % 2), pipe);
      expected[pipe]++;
      if (index % 3 == 2) begin
        read_counters(last_counts);
        for (int c = 0; c < 2; c++)
          if (last_counts.conflict[c] - first_counts.conflict[c] != expected[c])
            fail($sformatf("CONFLICT_P%0d rose by %0d, expected %0d", c,
                           last_counts.conflict[c] - first_counts.conflict[c], expected[c]));
      end
    end

    // single_issue in traffic, then back
    write_mode(4'h7);
    for (int index = 0; index < 200; index++)
      send(sequential_window(hot_lines[index % hot_lines.size()]));
    wait_idle();
    write_mode(4'h6);

    // Random accesses beside traffic
    busy_knobs();
    apb_traffic_on = 1;
    fork
      apb_traffic();
    join_none
    random_traffic(1500, 10);
    stop_apb_traffic();
    settle();
  endtask

  // ==========================================================================
  // Run: parity
  // ==========================================================================
  // Fills one line while parity_inject is set, so that its tag alone fails
  task automatic inject_line(bit [39:0] line, bit [3:0] mode_after);
    write_mode(4'hC);
    send(sequential_window(line));
    wait_idle();
    write_mode(mode_after);
  endtask

  task automatic run_parity();
    counters_t first_counts;
    counters_t last_counts;
    bit [39:0] line;
    bit [39:0] fill[$];
    int        misses;

    calm_knobs();
    make_hot_lines(16);

    for (int round = 0; round < 4; round++) begin
      fill.delete();
      for (int index = 0; index < 3 + round % 2; index++)
        fill.push_back(line_at(8'(8'hA0 + round), 32'h000C_0000 + 32'(index)));
      preload(fill);
      line = line_at(8'(8'hA0 + round), 32'h000C_0100);

      // With parity_check a refetch, counted
      inject_line(line, 4'h6);
      read_counters(first_counts);
      misses = miss_count;
      send(branch_window(line, 6'd0, 2'b01, 6'd10, 6'd0, 6'd0));
      wait_idle();
      read_counters(last_counts);
      if (miss_count != misses + 1)
        fail($sformatf("parity error took %0d misses, expected 1", miss_count - misses));
      if (last_counts.parity_errors - first_counts.parity_errors != 1)
        fail($sformatf("PARITY_ERRORS rose by %0d for one failing tag read",
                       last_counts.parity_errors - first_counts.parity_errors));
      send(sequential_window(line));
      wait_idle();

      // Without parity_check a hit
      line = line_at(8'(8'hA0 + round), 32'h000C_0200);
      inject_line(line, 4'h4);
      misses = miss_count;
      send(sequential_window(line));
      send(branch_window(line, 6'd33, 2'b00, 6'd0, 6'd0, 6'd0));
      wait_idle();
      if (miss_count != misses)
        fail("a tag with bad parity missed with parity_check clear");
      write_mode(4'h6);
      foreach (fill[index])
        send(sequential_window(fill[index]));
      wait_idle();
    end

    // With both bits set every fill fails parity, and each block still
    // proceeds with the victim way after its own refill.
    write_mode(4'hE);
    for (int index = 0; index < 4; index++)
      send(sequential_window(line_at(8'hB0, 32'h000C_0300 + 32'(index))));
    wait_idle(3000);
    write_mode(4'h6);

    busy_knobs();
    random_traffic(1000, 10);
    settle();
  endtask

  // ==========================================================================
  // Run: seq_wrap
  // ==========================================================================
  task automatic run_seq_wrap();
    calm_knobs();
    make_hot_lines(32);
    retire_percent = 5;

    for (int round = 0; round < 6; round++) begin
      int target = round % 2 == 0 ? 63 : 62 - round;
      int found  = -1;
      while (found < 0) begin
        keep_streaming(1);
        for (int c = 0; c < 2; c++)
          foreach (held[c][index])
            if (seq_of(blocks[held[c][index]].position) == 6'(target) &&
                blocks[held[c][index]].position + AGE_MARGIN >= youngest_position)
              found = held[c][index];
      end
      plan(cycle + 2, blocks[found].cluster, found);
      keep_streaming(100);
    end

    calm_knobs();
    for (int index = 0; index < 300; index++)
      send(random_window(hot_lines[index % hot_lines.size()]));
    wait_idle();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic run_random();
    calm_knobs();
    make_hot_lines(96);
    for (int phase = 0; phase < 6; phase++) begin
      busy_knobs();
      ready_percent[0]  = rand_range(30, 100);
      ready_percent[1]  = rand_range(30, 100);
      ord_ready_percent = rand_range(40, 100);
      l2_ready_percent  = rand_range(30, 100);
      resteer_permille[0] = rand_range(0, 30);
      resteer_permille[1] = rand_range(0, 30);
      back_end_permille = rand_range(0, 12);
      stray_permille    = rand_range(0, 60);
      retire_percent    = rand_range(5, 80);
      if (phase == 3)
        write_mode(4'h7);
      if (phase == 4)
        write_mode(4'h6);
      apb_traffic_on = phase % 2;
      fork
        if (apb_traffic_on)
          apb_traffic();
      join_none
      random_traffic(1200, rand_range(3, 30));
      stop_apb_traffic();
      if (phase == 2) begin
        core_reset(rand_range(5, 40));
        wait_bp_ready();
        check_snapshots_clear();
        calm_knobs();
        make_hot_lines(32);
      end
    end
    settle();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    error_count         = 0;
    started             = 0;
    next_uid            = 0;
    next_position       = 0;
    youngest_position   = -1;
    kill_count          = 0;
    stale_ignored       = 0;
    release_hold_until  = '{0, 0};
    redirects_met       = 0;
    miss_count          = 0;
    figure_latency      = 0;
    delivered_blocks    = 0;
    last_progress_cycle = 0;
    measuring           = 0;
    measure_blocks      = 0;
    measure_first_cycle = 0;
    measure_last_cycle  = 0;
    core_reset_request  = 0;
    core_reset_left     = 0;
    windows_discarded   = 0;
    junk_discarded      = 0;
    restarts_taken      = 0;
    spurious_restarts   = 0;
    restart_owed        = 0;
    react_cycle         = 0;
    quiet_until         = -1;
    limit_override      = 0;
    stage_probe_on      = 0;
    stage_probe_seq     = 0;
    reset_redirects     = 0;
    apb_traffic_on      = 0;
    apb_traffic_running = 0;
    traffic_running     = 0;
    mode_shadow         = MODE_RESET;
    snapshots_clear     = 1;
    mode_write_pending  = 0;
    mode_changed_cycle  = 0;
    order_lag_limit     = 2 * ORDER_GROUPS;
    miss_open           = 0;
    miss_halves         = 0;
    previous_l2_wait    = 0;
    previous_order_wait = 0;
    previous_packet_wait = '{0, 0};
    kill_applied_previous = 0;
    cache     = new();
    redirects = new();
    restarts  = new();
    redirects.reset();
    restarts.reset();

    rst_n             = 1'b0;
    presetn           = 1'b0;
    bp_valid          = 1'b0;
    bp_start_addr     = '0;
    bp_taken_valid    = '0;
    bp_taken_end0     = '0;
    bp_taken_end1     = '0;
    bp_target0        = '0;
    bp_restart        = 1'b0;
    itlb_frame        = '0;
    pkt_ready         = 2'b00;
    resteer_valid     = 2'b00;
    resteer_seq[0]    = '0;
    resteer_seq[1]    = '0;
    l2_req_ready      = 1'b0;
    l2_fill_valid     = 1'b0;
    l2_fill_paddr     = '0;
    l2_fill_half      = 1'b0;
    l2_fill_data      = '0;
    be_redirect_valid = 1'b0;
    be_redirect_seq   = '0;
    ord_ready         = 1'b0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    calm_knobs();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace       = $test$plusargs("trace");
    ready_seen  = 0;
    depth_known = 0;
    depth = DEFAULT_DEPTH;
    void'($value$plusargs("holding_limit=%d", limit_override));
    cluster_limit = holding_limit(depth);
    void'($urandom(seed));
    $display("bench test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    bring_up();
    case (test_name)
      "workload":     run_workload();
      "conflicts":    run_conflicts();
      "misses":       run_misses();
      "redirects":    run_redirects();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "apb":          run_apb();
      "parity":       run_parity();
      "seq_wrap":     run_seq_wrap();
      "random":       run_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("bench delivered %0d blocks, %0d kills, %0d misses in %0d cycles",
             delivered_blocks, kill_count, miss_count, cycle);
    $display("bench saw %0d stale resteers ignored, %0d cycles with redirects meeting",
             stale_ignored, redirects_met);
    $display("bench saw %0d restart windows, %0d new-path and %0d old-path windows discarded",
             restarts_taken, windows_discarded, junk_discarded);
    $display("FIGURE latency_cycles %0d", figure_latency);
    if (error_count > 0)
      finish_fail();
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1.0;
    wait (cycle >= RUN_CYCLE_LIMIT);
    $display("watchdog expired at cycle %0d", cycle);
    finish_fail();
  end

endmodule

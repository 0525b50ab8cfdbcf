// ============================================================================
// ifu_ftq.sv : fetch target queue, block split, issue and order queue
// ============================================================================
module ifu_ftq (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        init_active,
  input  logic        single_issue,

  // predictor and TLB pins
  input  logic        bp_valid,
  output logic        bp_ready,
  input  logic        bp_restart,
  input  logic [11:0] bp_start_addr,
  input  logic [1:0]  bp_taken_valid,
  input  logic [5:0]  bp_taken_end0,
  input  logic [5:0]  bp_taken_end1,
  input  logic [5:0]  bp_target0,
  input  logic [33:0] itlb_frame,

  // issue to the pipelines
  input  logic [1:0]  pipe_ready,
  output logic [1:0]  issue_valid,
  output logic [5:0]  issue_seq   [2],
  output logic [7:0]  issue_set   [2],
  output logic [31:0] issue_tag   [2],
  output logic        issue_half  [2],
  output logic [4:0]  issue_start [2],
  output logic [4:0]  issue_end   [2],

  // kill
  input  logic        kill_valid,
  input  logic        kill_all,
  input  logic        kill_c0,
  input  logic        kill_c1,
  input  logic [5:0]  kill_seq,
  input  logic [5:0]  kill_seq0,
  input  logic [5:0]  kill_seq1,
  input  logic [5:0]  kill_distance0,
  input  logic [5:0]  kill_distance1,
  output logic [5:0]  youngest,

  // order stream
  output logic [1:0]  ord_valid,
  output logic [5:0]  ord_seq,
  input  logic        ord_ready
);

  localparam int ENTRIES = 24;
  localparam int WIDTH   = 86;

  // ===========================================================================
  // Window port register
  // ===========================================================================
  logic        port_valid;
  logic [11:0] port_start;
  logic [1:0]  port_taken;
  logic [5:0]  port_end0;
  logic [5:0]  port_end1;
  logic [5:0]  port_target0;
  logic [33:0] port_frame;
  logic        accept;
  logic        discarding;

  assign accept = bp_valid & bp_ready;

  // After a kill the predictor may still send old-path windows, so every window is
  // dropped until one arrives marked as the restart of the new path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      discarding <= 1'b0;
    end else begin
      port_valid <= accept & ~kill_valid & (~discarding | bp_restart);
      discarding <= kill_valid | (discarding & ~(accept & bp_restart));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_start   <= bp_start_addr;
      port_taken   <= bp_taken_valid;
      port_end0    <= bp_taken_end0;
      port_end1    <= bp_taken_end1;
      port_target0 <= bp_target0;
      port_frame   <= itlb_frame;
    end
  end

  // ===========================================================================
  // Split into blocks {half, start, end}
  // ===========================================================================
  logic [5:0]  first_end;
  logic        second_segment;
  logic        first_cross;
  logic        second_cross;
  logic [10:0] first_head;
  logic [10:0] first_tail;
  logic [10:0] second_head;
  logic [10:0] second_tail;
  logic [10:0] port_block [4];
  logic [1:0]  port_last;
  logic [WIDTH-1:0] port_word;

  assign first_end      = port_taken[0] ? port_end0 : 6'd63;
  assign second_segment = port_taken[0] & port_taken[1];
  assign first_cross    = port_start[5] ^ first_end[5];
  assign second_cross   = port_target0[5] ^ port_end1[5];

  assign first_head  = first_cross ? {1'b0, port_start[4:0], 5'd31}
                                   : {port_start[5], port_start[4:0], first_end[4:0]};
  assign first_tail  = {1'b1, 5'd0, first_end[4:0]};
  assign second_head = second_cross ? {1'b0, port_target0[4:0], 5'd31}
                                    : {port_target0[5], port_target0[4:0], port_end1[4:0]};
  assign second_tail = {1'b1, 5'd0, port_end1[4:0]};

  assign port_block[0] = first_head;
  assign port_block[1] = first_cross ? first_tail : second_head;
  assign port_block[2] = first_cross ? second_head : second_tail;
  assign port_block[3] = second_tail;

  assign port_last = {1'b0, first_cross}
                   + (second_segment ? {1'b0, 1'b1} + {1'b0, second_cross} : 2'd0);

  // Entry word: set, tag, index of the last block, four blocks
  assign port_word = {port_frame[1:0], port_start[11:6], port_frame[33:2], port_last,
                      port_block[3], port_block[2], port_block[1], port_block[0]};

  // ===========================================================================
  // Window entries
  // ===========================================================================
  logic [ENTRIES-1:0] head;
  logic [ENTRIES-1:0] tail;
  logic [4:0]         count;
  logic               write;
  logic [WIDTH-1:0]   entry_word [ENTRIES];

  assign write = port_valid & ~kill_valid;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word_q;

    ifu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write & tail[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= port_word;
    end

    assign entry_word[i] = word_q;
  end

  // ===========================================================================
  // First two windows, the port register standing in behind the entries
  // ===========================================================================
  logic [ENTRIES-1:0] head_next_window;
  logic [WIDTH-1:0]   head_word;
  logic [WIDTH-1:0]   next_word;
  logic [WIDTH-1:0]   w0_word;
  logic [7:0]         w1_set;
  logic [31:0]        w1_tag;
  logic [1:0]         w1_last;
  logic [10:0]        w1_first_block;
  logic               w0_valid;
  logic               w1_valid;
  logic               count_zero;
  logic               count_one;

  assign head_next_window = {head[ENTRIES-2:0], head[ENTRIES-1]};

  always_comb begin
    head_word = '0;
    next_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_word |= {WIDTH{head[i]}} & entry_word[i];
      next_word |= {WIDTH{head_next_window[i]}} & entry_word[i];
    end
  end

  assign count_zero = count == 5'd0;
  assign count_one  = count == 5'd1;

  assign w0_word  = count_zero ? port_word : head_word;
  // Only the set, tag and first block of the second window are used
  assign w1_set         = (count_zero | count_one) ? port_word[85:78] : next_word[85:78];
  assign w1_tag         = (count_zero | count_one) ? port_word[77:46] : next_word[77:46];
  assign w1_last        = (count_zero | count_one) ? port_word[45:44] : next_word[45:44];
  assign w1_first_block = (count_zero | count_one) ? port_word[10:0] : next_word[10:0];
  assign w0_valid = ~count_zero | port_valid;
  assign w1_valid = ~(count_zero | count_one) | (count_one & port_valid);

  // ===========================================================================
  // Issue of up to two blocks
  // ===========================================================================
  logic [1:0]  block_index;
  logic [5:0]  next_seq;
  logic [1:0]  w0_last;
  logic [10:0] w0_block [4];
  logic [10:0] a_block;
  logic [10:0] b_block;
  logic [7:0]  a_set;
  logic [31:0] a_tag;
  logic [7:0]  b_set;
  logic [31:0] b_tag;
  logic        a_last;
  logic        b_last;
  logic        b_valid;
  logic [1:0]  b_index;
  logic        order_full;
  logic        issue_a;
  logic        issue_b;
  logic        a_pipe;

  assign w0_last = w0_word[45:44];

  for (genvar k = 0; k < 4; k++) begin : g_block
    assign w0_block[k] = w0_word[11*k +: 11];
  end

  assign b_index = block_index + 2'd1;
  assign a_block = w0_block[block_index];
  assign a_set   = w0_word[85:78];
  assign a_tag   = w0_word[77:46];
  assign a_last  = block_index == w0_last;

  // The second block comes from the next window once the first is used up
  assign b_block = a_last ? w1_first_block : w0_block[b_index];
  assign b_set   = a_last ? w1_set : a_set;
  assign b_tag   = a_last ? w1_tag : a_tag;
  assign b_valid = ~a_last | w1_valid;
  assign b_last  = a_last ? (w1_last == 2'd0) : (b_index == w0_last);

  assign a_pipe  = next_seq[0];
  assign issue_a = w0_valid & ~kill_valid & ~order_full & pipe_ready[a_pipe];
  assign issue_b = issue_a & ~single_issue & b_valid & pipe_ready[~a_pipe];

  for (genvar p = 0; p < 2; p++) begin : g_issue
    logic is_a;

    assign is_a           = a_pipe == 1'(p);
    assign issue_valid[p] = is_a ? issue_a : issue_b;
    assign issue_seq[p]   = is_a ? next_seq : next_seq + 6'd1;
    assign issue_set[p]   = is_a ? a_set : b_set;
    assign issue_tag[p]   = is_a ? a_tag : b_tag;
    assign issue_half[p]  = is_a ? a_block[10] : b_block[10];
    assign issue_start[p] = is_a ? a_block[9:5] : b_block[9:5];
    assign issue_end[p]   = is_a ? a_block[4:0] : b_block[4:0];
  end

  // ===========================================================================
  // Queue pointers
  // ===========================================================================
  logic [1:0] retire;
  logic [1:0] block_index_next;

  always_comb begin
    retire           = 2'd0;
    block_index_next = block_index;
    if (issue_b & a_last) begin
      retire           = b_last ? 2'd2 : 2'd1;
      block_index_next = b_last ? 2'd0 : 2'd1;
    end else if (issue_b) begin
      retire           = {1'b0, b_last};
      block_index_next = b_last ? 2'd0 : block_index + 2'd2;
    end else if (issue_a) begin
      retire           = {1'b0, a_last};
      block_index_next = a_last ? 2'd0 : b_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head        <= ENTRIES'(1);
      tail        <= ENTRIES'(1);
      count       <= '0;
      block_index <= '0;
    end else if (kill_valid) begin
      head        <= tail;
      count       <= '0;
      block_index <= '0;
    end else begin
      if (write) begin
        tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
      end
      if (retire == 2'd2) begin
        head <= {head[ENTRIES-3:0], head[ENTRIES-1:ENTRIES-2]};
      end else if (retire == 2'd1) begin
        head <= head_next_window;
      end
      count       <= count + {4'b0, write} - {3'b0, retire};
      block_index <= block_index_next;
    end
  end

  // ===========================================================================
  // Sequence numbers
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_seq <= '0;
      youngest <= 6'd63;
    end else if (kill_valid) begin
      next_seq <= kill_seq + 6'd1;
      youngest <= kill_seq;
    end else if (issue_b) begin
      next_seq <= next_seq + 6'd2;
      youngest <= next_seq + 6'd1;
    end else if (issue_a) begin
      next_seq <= next_seq + 6'd1;
      youngest <= next_seq;
    end
  end

  // ===========================================================================
  // Predictor ready
  // ===========================================================================
  logic [5:0] committed;

  // Counts the window in the port register and one accepted now, which leaves room for a window
  // taken next cycle
  assign committed = {1'b0, count} + {5'b0, port_valid} + {5'b0, accept};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bp_ready <= 1'b0;
    end else begin
      bp_ready <= ~kill_valid & ~init_active & (committed < 6'(ENTRIES));
    end
  end

  // ===========================================================================
  // Order queue, eight issue groups, entry 0 drives the pins
  // ===========================================================================
  logic [7:0] order_valid;
  logic [7:0] order_second;
  logic [5:0] order_seq [8];
  logic [7:0] order_live;
  logic [7:0] order_second_live;
  logic [7:0] order_shifted;
  logic [7:0] order_second_shifted;
  logic [5:0] order_seq_shifted [8];
  logic [7:0] order_push;
  logic       order_pop;

  for (genvar i = 0; i < 8; i++) begin : g_order_kill
    logic [5:0] age;
    logic       first_killed;
    logic       second_killed;

    // Only the second block of the group naming the kill can die alone
    assign age           = youngest - order_seq[i];
    assign first_killed  = kill_all | (kill_c0 & (age < kill_distance0)) | (kill_c1 & (age < kill_distance1));
    assign second_killed = (kill_c0 & (kill_seq0 == order_seq[i])) | (kill_c1 & (kill_seq1 == order_seq[i]));

    assign order_live[i]        = order_valid[i] & ~first_killed;
    assign order_second_live[i] = order_second[i] & order_live[i] & ~second_killed;
  end

  assign order_pop            = ord_ready & order_live[0];
  assign order_shifted        = order_pop ? {1'b0, order_live[7:1]} : order_live;
  assign order_second_shifted = order_pop ? {1'b0, order_second_live[7:1]} : order_second_live;

  for (genvar i = 0; i < 8; i++) begin : g_order_shift
    if (i == 7) begin : g_last
      assign order_seq_shifted[i] = order_seq[i];
      assign order_push[i]        = issue_a & ~order_shifted[i] & order_shifted[i-1];
    end else if (i == 0) begin : g_first
      assign order_seq_shifted[i] = order_pop ? order_seq[i+1] : order_seq[i];
      assign order_push[i]        = issue_a & ~order_shifted[i];
    end else begin : g_middle
      assign order_seq_shifted[i] = order_pop ? order_seq[i+1] : order_seq[i];
      assign order_push[i]        = issue_a & ~order_shifted[i] & order_shifted[i-1];
    end
  end

  assign order_full = order_valid[7];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_valid  <= '0;
      order_second <= '0;
    end else begin
      order_valid  <= order_shifted | order_push;
      order_second <= (order_second_shifted & ~order_push) | (order_push & {8{issue_b}});
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_order_entry
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        order_seq[i] <= '0;
      end else begin
        order_seq[i] <= order_push[i] ? next_seq : order_seq_shifted[i];
      end
    end
  end

  assign ord_valid = {order_second[0], order_valid[0]};
  assign ord_seq   = order_seq[0];

endmodule

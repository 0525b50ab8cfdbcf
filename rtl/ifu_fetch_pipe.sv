// ============================================================================
// ifu_fetch_pipe.sv : one fetch pipeline from issue to data register
// ============================================================================
module ifu_fetch_pipe (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         parity_check,

  // issue from the queue
  input  logic         issue_valid,
  input  logic [5:0]   issue_seq,
  input  logic [7:0]   issue_set,
  input  logic [31:0]  issue_tag,
  input  logic         issue_half,
  input  logic [4:0]   issue_start,
  input  logic [4:0]   issue_end,
  output logic         issue_ready,

  // tag writes from the miss unit
  input  logic         tag_write_valid,
  input  logic [7:0]   tag_write_set,
  input  logic [3:0]   tag_write_ways,
  input  logic [33:0]  tag_write_word,

  // kill
  input  logic         kill_all,
  input  logic         kill_c0,
  input  logic         kill_c1,
  input  logic [5:0]   kill_distance0,
  input  logic [5:0]   kill_distance1,
  input  logic [5:0]   youngest,

  // bank request
  output logic         request_valid,
  output logic [7:0]   request_pair,
  output logic [7:0]   request_row,
  output logic [5:0]   request_seq,
  input  logic         grant,

  // miss allocation
  output logic         miss_valid,
  output logic [5:0]   miss_seq,
  output logic [7:0]   miss_set,
  output logic [31:0]  miss_tag,
  output logic         miss_victim_valid,
  output logic [1:0]   miss_victim,
  input  logic         miss_accept,
  input  logic         fill_done,
  input  logic [1:0]   fill_way,

  // data stage
  output logic         read_valid,
  output logic [7:0]   read_pair,
  input  logic [255:0] read_data,

  // data register
  output logic         deliver_valid,
  output logic         deliver_pending,
  output logic [5:0]   deliver_seq,
  output logic [4:0]   deliver_start,
  output logic [4:0]   deliver_end,
  output logic [255:0] deliver_data,

  output logic         parity_error
);

  // ===========================================================================
  // Issue skid buffer, entry 0 is the head
  // ===========================================================================
  logic        skid_valid  [2];
  logic [5:0]  skid_seq    [2];
  logic [7:0]  skid_set    [2];
  logic [31:0] skid_tag    [2];
  logic        skid_half   [2];
  logic [4:0]  skid_start  [2];
  logic [4:0]  skid_end    [2];
  logic [5:0]  skid_age    [2];
  logic        skid_killed [2];
  logic        skid_live   [2];

  for (genvar i = 0; i < 2; i++) begin : g_skid_kill
    assign skid_age[i]    = youngest - skid_seq[i];
    assign skid_killed[i] = kill_all | (kill_c0 & (skid_age[i] < kill_distance0)) | (kill_c1 & (skid_age[i] < kill_distance1));
    assign skid_live[i]   = skid_valid[i] & ~skid_killed[i];
  end

  // ===========================================================================
  // Tag stage and arbitrate register state
  // ===========================================================================
  logic        t_valid;
  logic        t_fresh;
  logic        t_stale;
  logic [5:0]  t_seq;
  logic [7:0]  t_set;
  logic [31:0] t_tag;
  logic        t_half;
  logic [4:0]  t_start;
  logic [4:0]  t_end;
  logic        t_saved_hit;
  logic [1:0]  t_saved_way;
  logic        t_saved_victim_valid;
  logic [1:0]  t_saved_victim;

  logic        h_valid;
  logic        h_stale;
  logic        h_wait;
  logic        h_relookup_fresh;
  logic        h_request;
  logic        h_miss;
  logic [5:0]  h_seq;
  logic [7:0]  h_set;
  logic [31:0] h_tag;
  logic        h_half;
  logic [4:0]  h_start;
  logic [4:0]  h_end;
  logic        h_hit;
  logic [1:0]  h_way;
  logic        h_victim_valid;
  logic [1:0]  h_victim;
  logic [7:0]  h_pair;
  logic [7:0]  h_row;

  // ===========================================================================
  // Stage movement
  // ===========================================================================
  logic relookup_read;
  logic head_read;
  logic h_free;
  logic t_move;
  logic t_free;
  logic head_advance;

  // A stale block in the arbitrate register takes the tag port ahead of the head
  assign relookup_read = h_valid & h_stale & ~h_wait & ~h_relookup_fresh & ~tag_write_valid;
  assign head_read     = skid_valid[0] & ~tag_write_valid & ~relookup_read;

  assign h_free       = ~h_valid | grant;
  assign t_move       = t_valid & h_free;
  assign t_free       = ~t_valid | t_move;
  assign head_advance = head_read & t_free;

  // ===========================================================================
  // Tag macros
  // ===========================================================================
  logic [7:0]  read_set;
  logic [33:0] tag_word [4];

  assign read_set = relookup_read ? h_set : skid_set[0];

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       chip_enable;
    logic       write_enable;
    logic [7:0] address;

    assign write_enable = tag_write_valid & tag_write_ways[way];
    assign chip_enable  = write_enable | head_read | relookup_read;
    assign address      = tag_write_valid ? tag_write_set : read_set;

    ifu_sram_tag u_tag (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (tag_write_word),
      .read_data    (tag_word[way])
    );
  end

  // ===========================================================================
  // Compare, parity and victim
  // ===========================================================================
  logic [31:0] lookup_tag;
  logic [3:0]  way_hit;
  logic [3:0]  way_parity_error;
  logic [3:0]  way_invalid;
  logic [3:0]  victim_candidates;
  logic        lookup_hit;
  logic [1:0]  lookup_way;
  logic        lookup_victim_valid;
  logic [1:0]  lookup_victim;
  logic        lookup_fresh;

  // Tag of the block whose read is in flight, registered to keep the mux off the compare path
  always_ff @(posedge clk) begin
    if (head_read | relookup_read) begin
      lookup_tag <= relookup_read ? h_tag : skid_tag[0];
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_parity_error[way] = parity_check & (^tag_word[way]);
    assign way_invalid[way]      = ~tag_word[way][32];
    assign way_hit[way]          = tag_word[way][32]
                                 & (tag_word[way][31:0] == lookup_tag)
                                 & ~way_parity_error[way];
  end

  assign lookup_hit    = |way_hit;
  assign lookup_way[1] = ~way_hit[0] & ~way_hit[1];
  assign lookup_way[0] = ~way_hit[0] & (way_hit[1] | ~way_hit[2]);

  // Parity errors outrank invalid ways, else the miss unit's round robin decides
  assign victim_candidates   = (|way_parity_error) ? way_parity_error : way_invalid;
  assign lookup_victim_valid = |victim_candidates;
  assign lookup_victim[1]    = ~victim_candidates[0] & ~victim_candidates[1];
  assign lookup_victim[0]    = ~victim_candidates[0] & (victim_candidates[1] | ~victim_candidates[2]);

  assign lookup_fresh = (t_valid & t_fresh) | (h_valid & h_relookup_fresh);
  assign parity_error = lookup_fresh & (|way_parity_error);

  // ===========================================================================
  // Skid buffer update
  // ===========================================================================
  logic stay0;
  logic stay1;
  logic push0;
  logic push1;
  logic skid_valid0_next;
  logic skid_valid1_next;

  assign stay0 = head_advance ? skid_live[1] : skid_live[0];
  assign stay1 = ~head_advance & skid_live[1];
  assign push0 = issue_valid & ~stay0;
  assign push1 = issue_valid & stay0;

  assign skid_valid0_next = stay0 | push0;
  assign skid_valid1_next = stay1 | push1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid[0] <= 1'b0;
      skid_valid[1] <= 1'b0;
      issue_ready   <= 1'b1;
    end else begin
      skid_valid[0] <= skid_valid0_next;
      skid_valid[1] <= skid_valid1_next;
      issue_ready   <= ~skid_valid1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance & skid_live[1]) begin
      skid_seq[0]   <= skid_seq[1];
      skid_set[0]   <= skid_set[1];
      skid_tag[0]   <= skid_tag[1];
      skid_half[0]  <= skid_half[1];
      skid_start[0] <= skid_start[1];
      skid_end[0]   <= skid_end[1];
    end else if (push0) begin
      skid_seq[0]   <= issue_seq;
      skid_set[0]   <= issue_set;
      skid_tag[0]   <= issue_tag;
      skid_half[0]  <= issue_half;
      skid_start[0] <= issue_start;
      skid_end[0]   <= issue_end;
    end
  end

  always_ff @(posedge clk) begin
    if (push1) begin
      skid_seq[1]   <= issue_seq;
      skid_set[1]   <= issue_set;
      skid_tag[1]   <= issue_tag;
      skid_half[1]  <= issue_half;
      skid_start[1] <= issue_start;
      skid_end[1]   <= issue_end;
    end
  end

  // ===========================================================================
  // Tag stage register
  // ===========================================================================
  logic [5:0] t_age;
  logic       t_killed;

  assign t_age    = youngest - t_seq;
  assign t_killed = kill_all | (kill_c0 & (t_age < kill_distance0)) | (kill_c1 & (t_age < kill_distance1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t_valid <= 1'b0;
      t_fresh <= 1'b0;
      t_stale <= 1'b0;
    end else if (t_free) begin
      t_valid <= head_advance & ~skid_killed[0];
      t_fresh <= head_advance;
      t_stale <= 1'b0;
    end else begin
      t_valid <= ~t_killed;
      t_fresh <= 1'b0;
      t_stale <= t_stale | tag_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance) begin
      t_seq   <= skid_seq[0];
      t_set   <= skid_set[0];
      t_tag   <= skid_tag[0];
      t_half  <= skid_half[0];
      t_start <= skid_start[0];
      t_end   <= skid_end[0];
    end
  end

  // A tag stage that cannot move keeps its compare, since the macro output lasts one cycle
  always_ff @(posedge clk) begin
    if (t_fresh) begin
      t_saved_hit          <= lookup_hit;
      t_saved_way          <= lookup_way;
      t_saved_victim_valid <= lookup_victim_valid;
      t_saved_victim       <= lookup_victim;
    end
  end

  // ===========================================================================
  // Hit and way register, the arbitrate stage
  // ===========================================================================
  logic       source_hit;
  logic [1:0] source_way;
  logic       source_victim_valid;
  logic [1:0] source_victim;
  logic       source_stale;
  logic [5:0] h_age;
  logic       h_killed;

  assign source_hit          = t_fresh ? lookup_hit : t_saved_hit;
  assign source_way          = t_fresh ? lookup_way : t_saved_way;
  assign source_victim_valid = t_fresh ? lookup_victim_valid : t_saved_victim_valid;
  assign source_victim       = t_fresh ? lookup_victim : t_saved_victim;
  assign source_stale        = t_stale | tag_write_valid;

  assign h_age    = youngest - h_seq;
  assign h_killed = kill_all | (kill_c0 & (h_age < kill_distance0)) | (kill_c1 & (h_age < kill_distance1));

  // Lookup result of the block held in the register
  logic       held_hit;
  logic [1:0] held_way;
  logic       held_stale;
  logic       held_wait;

  always_comb begin
    held_hit   = h_hit;
    held_way   = h_way;
    held_stale = h_stale | (tag_write_valid & ~h_wait);
    held_wait  = h_wait;
    if (fill_done & h_wait) begin
      held_hit   = 1'b1;
      held_way   = fill_way;
      held_stale = 1'b0;
      held_wait  = 1'b0;
    end else if (h_relookup_fresh) begin
      held_hit   = lookup_hit;
      held_way   = lookup_way;
      held_stale = tag_write_valid;
    end else if (miss_accept) begin
      held_wait  = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      h_valid          <= 1'b0;
      h_stale          <= 1'b0;
      h_wait           <= 1'b0;
      h_relookup_fresh <= 1'b0;
      h_request        <= 1'b0;
      h_miss           <= 1'b0;
    end else if (h_free) begin
      h_valid          <= t_move & ~t_killed;
      h_stale          <= source_stale;
      h_wait           <= 1'b0;
      h_relookup_fresh <= 1'b0;
      h_request        <= t_move & ~t_killed & source_hit & ~source_stale;
      h_miss           <= t_move & ~t_killed & ~source_hit & ~source_stale;
    end else begin
      h_valid          <= ~h_killed;
      h_stale          <= held_stale;
      h_wait           <= held_wait & ~h_killed;
      h_relookup_fresh <= relookup_read;
      h_request        <= ~h_killed & held_hit & ~held_stale;
      h_miss           <= ~h_killed & ~held_hit & ~held_stale & ~held_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (t_move) begin
      h_seq          <= t_seq;
      h_set          <= t_set;
      h_tag          <= t_tag;
      h_half         <= t_half;
      h_start        <= t_start;
      h_end          <= t_end;
      h_hit          <= source_hit;
      h_way          <= source_way;
      h_victim_valid <= source_victim_valid;
      h_victim       <= source_victim;
      h_pair         <= 8'b1 << {source_way[1], t_set[0], t_half};
      h_row          <= {t_set[7:1], source_way[0]};
    end else if (h_valid) begin
      h_hit          <= held_hit;
      h_way          <= held_way;
      h_pair         <= 8'b1 << {held_way[1], h_set[0], h_half};
      h_row          <= {h_set[7:1], held_way[0]};
      if (h_relookup_fresh) begin
        h_victim_valid <= lookup_victim_valid;
        h_victim       <= lookup_victim;
      end
    end
  end

  assign request_valid     = h_request;
  assign request_pair      = h_pair;
  assign request_row       = h_row;
  assign request_seq       = h_seq;

  assign miss_valid        = h_miss & ~h_killed;
  assign miss_seq          = h_seq;
  assign miss_set          = h_set;
  assign miss_tag          = h_tag;
  assign miss_victim_valid = h_victim_valid;
  assign miss_victim       = h_victim;

  // ===========================================================================
  // Data stage
  // ===========================================================================
  logic       d_valid;
  logic [5:0] d_seq;
  logic [4:0] d_start;
  logic [4:0] d_end;
  logic [7:0] d_pair;
  logic [5:0] d_age;
  logic       d_killed;

  assign d_age    = youngest - d_seq;
  assign d_killed = kill_all | (kill_c0 & (d_age < kill_distance0)) | (kill_c1 & (d_age < kill_distance1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= grant & ~h_killed;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      d_seq   <= h_seq;
      d_start <= h_start;
      d_end   <= h_end;
      d_pair  <= h_pair;
    end
  end

  assign read_valid = d_valid;
  assign read_pair  = d_pair;

  // ===========================================================================
  // Data register
  // ===========================================================================
  logic         r_valid;
  logic [5:0]   r_seq;
  logic [4:0]   r_start;
  logic [4:0]   r_end;
  logic [255:0] r_data;
  logic [5:0]   r_age;
  logic         r_killed;
  logic         data_clk;

  assign r_age    = youngest - r_seq;
  assign r_killed = kill_all | (kill_c0 & (r_age < kill_distance0)) | (kill_c1 & (r_age < kill_distance1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= d_valid & ~d_killed;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      r_seq   <= d_seq;
      r_start <= d_start;
      r_end   <= d_end;
    end
  end

  ifu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (d_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    r_data <= read_data;
  end

  assign deliver_valid   = r_valid & ~r_killed;
  assign deliver_pending = r_valid;
  assign deliver_seq     = r_seq;
  assign deliver_start   = r_start;
  assign deliver_end     = r_end;
  assign deliver_data    = r_data;

endmodule

// ============================================================================
// ifu_miss_unit.sv : miss register, fill buffer and tag writes
// ============================================================================
module ifu_miss_unit (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         parity_inject,

  // miss requests from the arbitrate registers
  input  logic         miss_valid0,
  input  logic [5:0]   miss_seq0,
  input  logic [7:0]   miss_set0,
  input  logic [31:0]  miss_tag0,
  input  logic         miss_victim_valid0,
  input  logic [1:0]   miss_victim0,
  input  logic         miss_valid1,
  input  logic [5:0]   miss_seq1,
  input  logic [7:0]   miss_set1,
  input  logic [31:0]  miss_tag1,
  input  logic         miss_victim_valid1,
  input  logic [1:0]   miss_victim1,
  output logic         miss_accept0,
  output logic         miss_accept1,

  // tag writes to both copies
  output logic         init_active,
  output logic         tag_write_valid,
  output logic [7:0]   tag_write_set,
  output logic [3:0]   tag_write_ways,
  output logic [33:0]  tag_write_word,
  output logic         fill_done,
  output logic [1:0]   fill_way,

  // L2 port
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_paddr,
  input  logic         l2_fill_valid,
  input  logic [39:0]  l2_fill_paddr,
  input  logic         l2_fill_half,
  input  logic [255:0] l2_fill_data,

  // fill beat to the banks
  output logic         fill_request,
  output logic [7:0]   fill_pair,
  output logic [7:0]   fill_row,
  output logic [255:0] fill_data,
  input  logic         fill_grant
);

  // ===========================================================================
  // Tag initialization after reset
  // ===========================================================================
  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
    end else if (init_active) begin
      init_active <= init_set != 8'd255;
      init_set    <= init_set + 8'd1;
    end
  end

  // ===========================================================================
  // Miss register
  // ===========================================================================
  logic        busy;
  logic [7:0]  line_set;
  logic [31:0] line_tag;
  logic [1:0]  victim;
  logic [1:0]  round_robin;
  logic [1:0]  received;
  logic [1:0]  written;

  logic        allocate;
  logic        choose1;
  logic [7:0]  chosen_set;
  logic [31:0] chosen_tag;
  logic [1:0]  chosen_victim;

  // Two misses in one cycle: the older block allocates
  assign choose1        = miss_valid1 & (~miss_valid0 | (6'(miss_seq1 - miss_seq0) >= 6'd32));
  assign allocate       = ~busy & ~init_active & (miss_valid0 | miss_valid1);
  assign miss_accept0   = allocate & ~choose1;
  assign miss_accept1   = allocate & choose1;

  always_comb begin
    if (choose1) begin
      chosen_set    = miss_set1;
      chosen_tag    = miss_tag1;
      chosen_victim = miss_victim_valid1 ? miss_victim1 : round_robin;
    end else begin
      chosen_set    = miss_set0;
      chosen_tag    = miss_tag0;
      chosen_victim = miss_victim_valid0 ? miss_victim0 : round_robin;
    end
  end

  // ===========================================================================
  // Fill port register and fill buffer
  // ===========================================================================
  logic         port_valid;
  logic [39:0]  port_paddr;
  logic         port_half;
  logic [255:0] port_data;
  logic         port_clk;
  logic         beat_accept;
  logic [255:0] beat_data [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_fill_valid) begin
      port_paddr <= l2_fill_paddr;
      port_half  <= l2_fill_half;
    end
  end

  ifu_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (l2_fill_valid),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= l2_fill_data;
  end

  // A beat for any other line, or with no miss outstanding, is dropped
  assign beat_accept = port_valid & busy & (port_paddr == {line_tag, line_set})
                     & ~(port_half ? received[1] : received[0]);

  for (genvar half = 0; half < 2; half++) begin : g_beat
    logic         beat_clk;
    logic [255:0] data_q;

    ifu_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_accept & (port_half == 1'(half))),
      .test_mode (test_mode),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= port_data;
    end

    assign beat_data[half] = data_q;
  end

  // ===========================================================================
  // Beat writes
  // ===========================================================================
  logic [1:0] pending;
  logic       write_half;
  logic [1:0] written_next;
  logic       line_complete;

  assign pending      = received & ~written;
  assign write_half   = ~pending[0];
  assign fill_request = |pending;
  assign fill_pair    = 8'b1 << {victim[1], line_set[0], write_half};
  assign fill_row     = {line_set[7:1], victim[0]};
  assign fill_data    = write_half ? beat_data[1] : beat_data[0];

  assign written_next[0] = written[0] | (fill_grant & ~write_half);
  assign written_next[1] = written[1] | (fill_grant & write_half);
  assign line_complete = fill_grant & (written_next == 2'b11);

  // ===========================================================================
  // Tag write register
  // ===========================================================================
  logic new_parity;

  assign new_parity = ^{1'b1, line_tag};

  // Registered one cycle ahead, so the pipelines see the write as a flop output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_write_valid <= 1'b0;
      fill_done       <= 1'b0;
    end else begin
      tag_write_valid <= init_active | allocate | line_complete;
      fill_done       <= line_complete;
    end
  end

  // Initialization, victim invalidate at allocation, new tag after the last beat
  always_ff @(posedge clk) begin
    if (init_active) begin
      tag_write_set  <= init_set;
      tag_write_ways <= 4'hf;
      tag_write_word <= {parity_inject, 33'b0};
    end else if (allocate) begin
      tag_write_set  <= chosen_set;
      tag_write_ways <= 4'b1 << chosen_victim;
      tag_write_word <= {parity_inject, 33'b0};
    end else if (line_complete) begin
      tag_write_set  <= line_set;
      tag_write_ways <= 4'b1 << victim;
      tag_write_word <= {new_parity ^ parity_inject, 1'b1, line_tag};
    end
  end

  assign fill_way = victim;

  // ===========================================================================
  // Miss register update
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy        <= 1'b0;
      round_robin <= '0;
      received    <= '0;
      written     <= '0;
    end else if (allocate) begin
      busy        <= 1'b1;
      round_robin <= round_robin + 2'd1;
      received    <= '0;
      written     <= '0;
    end else begin
      // Busy ends after the tag write cycle. A block that missed before it looks up again
      // instead of allocating the same line twice.
      busy     <= busy & ~fill_done;
      received[0] <= received[0] | (beat_accept & ~port_half);
      received[1] <= received[1] | (beat_accept & port_half);
      written  <= written_next;
    end
  end

  // Known after reset, because they form the fill row and pair
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_set <= '0;
      victim   <= '0;
    end else if (allocate) begin
      line_set <= chosen_set;
      victim   <= chosen_victim;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      line_tag <= chosen_tag;
    end
  end

  // ===========================================================================
  // L2 request port register
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_req_valid <= 1'b0;
    end else if (allocate) begin
      l2_req_valid <= 1'b1;
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      l2_req_paddr <= {chosen_tag, chosen_set};
    end
  end

endmodule

// ============================================================================
// ifu_delivery_buffer.sv : packet buffer and output register of one cluster
// ============================================================================
module ifu_delivery_buffer #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // data register
  input  logic         in_valid,
  input  logic [5:0]   in_seq,
  input  logic [4:0]   in_start,
  input  logic [4:0]   in_end,
  input  logic [255:0] in_data,

  // kill
  input  logic         kill_all,
  input  logic         kill_c0,
  input  logic         kill_c1,
  input  logic [5:0]   kill_distance0,
  input  logic [5:0]   kill_distance1,
  input  logic [5:0]   youngest,

  // cluster port
  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [255:0] pkt_data,
  output logic [4:0]   pkt_start,
  output logic [4:0]   pkt_end,
  output logic [5:0]   pkt_seq,

  output logic [2:0]   occupancy
);

  localparam logic [2:0] LAST = 3'(DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   buffer_count;
  logic [2:0]   live_count;
  logic [5:0]   entry_seq    [DEPTH];
  logic [4:0]   entry_start  [DEPTH];
  logic [4:0]   entry_end    [DEPTH];
  logic [255:0] entry_data   [DEPTH];
  logic [DEPTH-1:0] entry_write;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [5:0]   seq_q;
    logic [4:0]   start_q;
    logic [4:0]   end_q;
    logic [255:0] data_q;

    ifu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      seq_q   <= in_seq;
      start_q <= in_start;
      end_q   <= in_end;
      data_q  <= in_data;
    end

    assign entry_seq[i]   = seq_q;
    assign entry_start[i] = start_q;
    assign entry_end[i]   = end_q;
    assign entry_data[i]  = data_q;
  end

  // ---------------------------------------------------------------------------
  // Kill of younger entries
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] entry_keep;
  logic             head_keep;

  assign buffer_count = occupancy - {2'b0, pkt_valid};

  for (genvar i = 0; i < DEPTH; i++) begin : g_keep
    logic [2:0] position;
    logic [5:0] age;
    logic       killed;

    assign position      = 3'((3'(i) >= read_pointer) ? 4'(i) - {1'b0, read_pointer} : 4'(i + DEPTH) - {1'b0, read_pointer});
    assign age           = youngest - entry_seq[i];
    assign killed        = kill_all | (kill_c0 & (age < kill_distance0)) | (kill_c1 & (age < kill_distance1));
    assign entry_keep[i] = (position < buffer_count) & ~killed;
  end

  always_comb begin
    head_keep = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_keep |= entry_keep[i] & (read_pointer == 3'(i));
    end
  end

  // Killed entries are always the youngest and leave the survivors as a prefix
  always_comb begin
    live_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      live_count = live_count + {2'b0, entry_keep[i]};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register control
  // ---------------------------------------------------------------------------
  logic [5:0] out_age;
  logic       out_killed;
  logic       out_free;
  logic       pop;
  logic       bypass;
  logic       write;
  logic       out_valid_next;
  logic [2:0] buffer_count_next;
  logic [3:0] write_sum;

  assign out_age    = youngest - pkt_seq;
  assign out_killed = kill_all | (kill_c0 & (out_age < kill_distance0)) | (kill_c1 & (out_age < kill_distance1));
  assign out_free   = ~pkt_valid | pkt_ready | out_killed;

  // The head entry alone tells whether any entry survives
  assign pop    = out_free & head_keep;
  assign bypass = out_free & ~head_keep & in_valid;
  assign write  = in_valid & ~bypass;

  assign write_sum     = {1'b0, read_pointer} + {1'b0, live_count};
  assign write_pointer = 3'((write_sum > {1'b0, LAST}) ? write_sum - 4'(DEPTH) : write_sum);

  for (genvar i = 0; i < DEPTH; i++) begin : g_write
    assign entry_write[i] = write & (write_pointer == 3'(i));
  end

  assign out_valid_next    = (pkt_valid & ~out_free) | pop | bypass;
  assign buffer_count_next = live_count - {2'b0, pop} + {2'b0, write};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      pkt_valid    <= 1'b0;
      occupancy    <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
      end
      pkt_valid <= out_valid_next;
      occupancy <= buffer_count_next + {2'b0, out_valid_next};
    end
  end

  // ---------------------------------------------------------------------------
  // Packet output register
  // ---------------------------------------------------------------------------
  logic [5:0]   head_seq;
  logic [4:0]   head_start;
  logic [4:0]   head_end;
  logic [255:0] head_data;
  logic         out_clk;
  logic         out_load;

  always_comb begin
    head_seq   = '0;
    head_start = '0;
    head_end   = '0;
    head_data  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_seq   |= {6{read_pointer == 3'(i)}} & entry_seq[i];
      head_start |= {5{read_pointer == 3'(i)}} & entry_start[i];
      head_end   |= {5{read_pointer == 3'(i)}} & entry_end[i];
      head_data  |= {256{read_pointer == 3'(i)}} & entry_data[i];
    end
  end

  assign out_load = pop | bypass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pkt_seq   <= '0;
      pkt_start <= '0;
      pkt_end   <= '0;
    end else if (out_load) begin
      pkt_seq   <= pop ? head_seq : in_seq;
      pkt_start <= pop ? head_start : in_start;
      pkt_end   <= pop ? head_end : in_end;
    end
  end

  ifu_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pkt_data <= pop ? head_data : in_data;
  end

endmodule

// ============================================================================
// bachata_ifu.sv : dual-cluster instruction fetch unit, top level
// ============================================================================
module bachata_ifu #(
  parameter int DELIVERY_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // predictor and TLB
  input  logic         bp_valid,
  output logic         bp_ready,
  input  logic         bp_restart,
  output logic         bp_kill_valid,
  output logic [5:0]   bp_kill_seq,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  bp_start_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   bp_taken_valid,
  input  logic [5:0]   bp_taken_end0,
  input  logic [5:0]   bp_taken_end1,
  input  logic [5:0]   bp_target0,
  input  logic [33:0]  itlb_frame,

  // cluster 0
  output logic         c0_pkt_valid,
  input  logic         c0_pkt_ready,
  output logic [255:0] c0_pkt_data,
  output logic [4:0]   c0_pkt_start,
  output logic [4:0]   c0_pkt_end,
  output logic [5:0]   c0_pkt_seq,
  output logic         c0_kill_valid,
  output logic [5:0]   c0_kill_seq,
  output logic         c0_kill_all,
  input  logic         c0_resteer_valid,
  input  logic [5:0]   c0_resteer_seq,

  // cluster 1
  output logic         c1_pkt_valid,
  input  logic         c1_pkt_ready,
  output logic [255:0] c1_pkt_data,
  output logic [4:0]   c1_pkt_start,
  output logic [4:0]   c1_pkt_end,
  output logic [5:0]   c1_pkt_seq,
  output logic         c1_kill_valid,
  output logic [5:0]   c1_kill_seq,
  output logic         c1_kill_all,
  input  logic         c1_resteer_valid,
  input  logic [5:0]   c1_resteer_seq,

  // L2
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_paddr,
  input  logic         l2_fill_valid,
  input  logic [39:0]  l2_fill_paddr,
  input  logic         l2_fill_half,
  input  logic [255:0] l2_fill_data,

  // back end
  input  logic         be_redirect_valid,
  input  logic [5:0]   be_redirect_seq,
  output logic [1:0]   ord_valid,
  input  logic         ord_ready,
  output logic [5:0]   ord_seq,
  output logic         ord_kill_valid,
  output logic [5:0]   ord_kill_seq,
  output logic         ord_kill_all,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_reset_n;
  logic apb_reset_n;

  ifu_reset_sync u_rst_sync_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  ifu_reset_sync u_rst_sync_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .reset_n_out (apb_reset_n)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ===========================================================================
  // Interconnect
  // ===========================================================================
  logic        single_issue;
  logic        parity_check;
  logic        parity_inject;

  logic        kill_valid;
  logic        kill_all;
  logic        kill_c0;
  logic        kill_c1;
  logic [5:0]  kill_seq;
  logic [5:0]  kill_seq0;
  logic [5:0]  kill_seq1;
  logic [5:0]  kill_distance0;
  logic [5:0]  kill_distance1;
  logic [5:0]  youngest;

  logic [1:0]  pipe_ready;
  logic [1:0]  issue_valid;
  logic [5:0]  issue_seq   [2];
  logic [7:0]  issue_set   [2];
  logic [31:0] issue_tag   [2];
  logic        issue_half  [2];
  logic [4:0]  issue_start [2];
  logic [4:0]  issue_end   [2];

  logic        init_active;
  logic        tag_write_valid;
  logic [7:0]  tag_write_set;
  logic [3:0]  tag_write_ways;
  logic [33:0] tag_write_word;
  logic        fill_done;
  logic [1:0]  fill_way;

  logic        request_valid [2];
  logic [7:0]  request_pair  [2];
  logic [7:0]  request_row   [2];
  logic [5:0]  request_seq   [2];
  logic        grant         [2];
  logic [7:0]  owner         [2];

  logic        miss_valid        [2];
  logic [5:0]  miss_seq          [2];
  logic [7:0]  miss_set          [2];
  logic [31:0] miss_tag          [2];
  logic        miss_victim_valid [2];
  logic [1:0]  miss_victim       [2];
  logic        miss_accept       [2];

  logic         read_valid      [2];
  logic [7:0]   read_pair       [2];
  logic [255:0] read_data       [2];
  logic         deliver_valid   [2];
  logic         deliver_pending [2];
  logic [5:0]   deliver_seq     [2];
  logic [4:0]   deliver_start   [2];
  logic [4:0]   deliver_end     [2];
  logic [255:0] deliver_data    [2];
  logic [2:0]   occupancy       [2];
  logic         parity_error    [2];

  logic         fill_request;
  logic [7:0]   fill_pair;
  logic [7:0]   fill_row;
  logic [255:0] fill_data;
  logic         fill_grant;
  logic [7:0]   owner_fill;
  logic         conflict_lost0;
  logic         conflict_lost1;
  logic         fill_wait;

  // ===========================================================================
  // Fetch target queue
  // ===========================================================================
  ifu_ftq u_ftq (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .init_active    (init_active),
    .single_issue   (single_issue),
    .bp_valid       (bp_valid),
    .bp_ready       (bp_ready),
    .bp_restart     (bp_restart),
    .bp_start_addr  (bp_start_addr[11:0]),
    .bp_taken_valid (bp_taken_valid),
    .bp_taken_end0  (bp_taken_end0),
    .bp_taken_end1  (bp_taken_end1),
    .bp_target0     (bp_target0),
    .itlb_frame     (itlb_frame),
    .pipe_ready     (pipe_ready),
    .issue_valid    (issue_valid),
    .issue_seq      (issue_seq),
    .issue_set      (issue_set),
    .issue_tag      (issue_tag),
    .issue_half     (issue_half),
    .issue_start    (issue_start),
    .issue_end      (issue_end),
    .kill_valid     (kill_valid),
    .kill_all       (kill_all),
    .kill_c0        (kill_c0),
    .kill_c1        (kill_c1),
    .kill_seq       (kill_seq),
    .kill_seq0      (kill_seq0),
    .kill_seq1      (kill_seq1),
    .kill_distance0 (kill_distance0),
    .kill_distance1 (kill_distance1),
    .youngest       (youngest),
    .ord_valid      (ord_valid),
    .ord_seq        (ord_seq),
    .ord_ready      (ord_ready)
  );

  // ===========================================================================
  // Fetch pipelines
  // ===========================================================================
  ifu_fetch_pipe u_pipe0 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .parity_check      (parity_check),
    .issue_valid       (issue_valid[0]),
    .issue_seq         (issue_seq[0]),
    .issue_set         (issue_set[0]),
    .issue_tag         (issue_tag[0]),
    .issue_half        (issue_half[0]),
    .issue_start       (issue_start[0]),
    .issue_end         (issue_end[0]),
    .issue_ready       (pipe_ready[0]),
    .tag_write_valid   (tag_write_valid),
    .tag_write_set     (tag_write_set),
    .tag_write_ways    (tag_write_ways),
    .tag_write_word    (tag_write_word),
    .kill_all          (kill_all),
    .kill_c0           (kill_c0),
    .kill_c1           (kill_c1),
    .kill_distance0    (kill_distance0),
    .kill_distance1    (kill_distance1),
    .youngest          (youngest),
    .request_valid     (request_valid[0]),
    .request_pair      (request_pair[0]),
    .request_row       (request_row[0]),
    .request_seq       (request_seq[0]),
    .grant             (grant[0]),
    .miss_valid        (miss_valid[0]),
    .miss_seq          (miss_seq[0]),
    .miss_set          (miss_set[0]),
    .miss_tag          (miss_tag[0]),
    .miss_victim_valid (miss_victim_valid[0]),
    .miss_victim       (miss_victim[0]),
    .miss_accept       (miss_accept[0]),
    .fill_done         (fill_done),
    .fill_way          (fill_way),
    .read_valid        (read_valid[0]),
    .read_pair         (read_pair[0]),
    .read_data         (read_data[0]),
    .deliver_valid     (deliver_valid[0]),
    .deliver_pending   (deliver_pending[0]),
    .deliver_seq       (deliver_seq[0]),
    .deliver_start     (deliver_start[0]),
    .deliver_end       (deliver_end[0]),
    .deliver_data      (deliver_data[0]),
    .parity_error      (parity_error[0])
  );

  ifu_fetch_pipe u_pipe1 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_mode         (test_mode),
    .parity_check      (parity_check),
    .issue_valid       (issue_valid[1]),
    .issue_seq         (issue_seq[1]),
    .issue_set         (issue_set[1]),
    .issue_tag         (issue_tag[1]),
    .issue_half        (issue_half[1]),
    .issue_start       (issue_start[1]),
    .issue_end         (issue_end[1]),
    .issue_ready       (pipe_ready[1]),
    .tag_write_valid   (tag_write_valid),
    .tag_write_set     (tag_write_set),
    .tag_write_ways    (tag_write_ways),
    .tag_write_word    (tag_write_word),
    .kill_all          (kill_all),
    .kill_c0           (kill_c0),
    .kill_c1           (kill_c1),
    .kill_distance0    (kill_distance0),
    .kill_distance1    (kill_distance1),
    .youngest          (youngest),
    .request_valid     (request_valid[1]),
    .request_pair      (request_pair[1]),
    .request_row       (request_row[1]),
    .request_seq       (request_seq[1]),
    .grant             (grant[1]),
    .miss_valid        (miss_valid[1]),
    .miss_seq          (miss_seq[1]),
    .miss_set          (miss_set[1]),
    .miss_tag          (miss_tag[1]),
    .miss_victim_valid (miss_victim_valid[1]),
    .miss_victim       (miss_victim[1]),
    .miss_accept       (miss_accept[1]),
    .fill_done         (fill_done),
    .fill_way          (fill_way),
    .read_valid        (read_valid[1]),
    .read_pair         (read_pair[1]),
    .read_data         (read_data[1]),
    .deliver_valid     (deliver_valid[1]),
    .deliver_pending   (deliver_pending[1]),
    .deliver_seq       (deliver_seq[1]),
    .deliver_start     (deliver_start[1]),
    .deliver_end       (deliver_end[1]),
    .deliver_data      (deliver_data[1]),
    .parity_error      (parity_error[1])
  );

  // ===========================================================================
  // Bank arbiter and data array
  // ===========================================================================
  ifu_bank_arbiter #(
    .DELIVERY_DEPTH (DELIVERY_DEPTH)
  ) u_arbiter (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .request_valid0    (request_valid[0]),
    .request_pair0     (request_pair[0]),
    .request_seq0      (request_seq[0]),
    .occupancy0        (occupancy[0]),
    .data_pending0     (read_valid[0]),
    .register_pending0 (deliver_pending[0]),
    .delivered0        (c0_pkt_valid & c0_pkt_ready),
    .request_valid1    (request_valid[1]),
    .request_pair1     (request_pair[1]),
    .request_seq1      (request_seq[1]),
    .occupancy1        (occupancy[1]),
    .data_pending1     (read_valid[1]),
    .register_pending1 (deliver_pending[1]),
    .delivered1        (c1_pkt_valid & c1_pkt_ready),
    .fill_request      (fill_request),
    .fill_pair         (fill_pair),
    .grant0            (grant[0]),
    .grant1            (grant[1]),
    .fill_grant        (fill_grant),
    .owner0            (owner[0]),
    .owner1            (owner[1]),
    .owner_fill        (owner_fill),
    .conflict_lost0    (conflict_lost0),
    .conflict_lost1    (conflict_lost1),
    .fill_wait         (fill_wait)
  );

  ifu_data_array u_data_array (
    .clk        (clk),
    .owner0     (owner[0]),
    .owner1     (owner[1]),
    .owner_fill (owner_fill),
    .row0       (request_row[0]),
    .row1       (request_row[1]),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .read_pair0 (read_pair[0]),
    .read_pair1 (read_pair[1]),
    .read_data0 (read_data[0]),
    .read_data1 (read_data[1])
  );

  // ===========================================================================
  // Miss unit
  // ===========================================================================
  ifu_miss_unit u_miss (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .test_mode          (test_mode),
    .parity_inject      (parity_inject),
    .miss_valid0        (miss_valid[0]),
    .miss_seq0          (miss_seq[0]),
    .miss_set0          (miss_set[0]),
    .miss_tag0          (miss_tag[0]),
    .miss_victim_valid0 (miss_victim_valid[0]),
    .miss_victim0       (miss_victim[0]),
    .miss_valid1        (miss_valid[1]),
    .miss_seq1          (miss_seq[1]),
    .miss_set1          (miss_set[1]),
    .miss_tag1          (miss_tag[1]),
    .miss_victim_valid1 (miss_victim_valid[1]),
    .miss_victim1       (miss_victim[1]),
    .miss_accept0       (miss_accept[0]),
    .miss_accept1       (miss_accept[1]),
    .init_active        (init_active),
    .tag_write_valid    (tag_write_valid),
    .tag_write_set      (tag_write_set),
    .tag_write_ways     (tag_write_ways),
    .tag_write_word     (tag_write_word),
    .fill_done          (fill_done),
    .fill_way           (fill_way),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_paddr       (l2_req_paddr),
    .l2_fill_valid      (l2_fill_valid),
    .l2_fill_paddr      (l2_fill_paddr),
    .l2_fill_half       (l2_fill_half),
    .l2_fill_data       (l2_fill_data),
    .fill_request       (fill_request),
    .fill_pair          (fill_pair),
    .fill_row           (fill_row),
    .fill_data          (fill_data),
    .fill_grant         (fill_grant)
  );

  // ===========================================================================
  // Delivery buffers
  // ===========================================================================
  ifu_delivery_buffer #(
    .DEPTH (DELIVERY_DEPTH)
  ) u_deliver0 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .in_valid      (deliver_valid[0]),
    .in_seq        (deliver_seq[0]),
    .in_start      (deliver_start[0]),
    .in_end        (deliver_end[0]),
    .in_data       (deliver_data[0]),
    .kill_all       (kill_all),
    .kill_c0        (kill_c0),
    .kill_c1        (kill_c1),
    .kill_distance0 (kill_distance0),
    .kill_distance1 (kill_distance1),
    .youngest      (youngest),
    .pkt_valid     (c0_pkt_valid),
    .pkt_ready     (c0_pkt_ready),
    .pkt_data      (c0_pkt_data),
    .pkt_start     (c0_pkt_start),
    .pkt_end       (c0_pkt_end),
    .pkt_seq       (c0_pkt_seq),
    .occupancy     (occupancy[0])
  );

  ifu_delivery_buffer #(
    .DEPTH (DELIVERY_DEPTH)
  ) u_deliver1 (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_mode     (test_mode),
    .in_valid      (deliver_valid[1]),
    .in_seq        (deliver_seq[1]),
    .in_start      (deliver_start[1]),
    .in_end        (deliver_end[1]),
    .in_data       (deliver_data[1]),
    .kill_all       (kill_all),
    .kill_c0        (kill_c0),
    .kill_c1        (kill_c1),
    .kill_distance0 (kill_distance0),
    .kill_distance1 (kill_distance1),
    .youngest      (youngest),
    .pkt_valid     (c1_pkt_valid),
    .pkt_ready     (c1_pkt_ready),
    .pkt_data      (c1_pkt_data),
    .pkt_start     (c1_pkt_start),
    .pkt_end       (c1_pkt_end),
    .pkt_seq       (c1_pkt_seq),
    .occupancy     (occupancy[1])
  );

  // ===========================================================================
  // Redirects
  // ===========================================================================
  ifu_redirect u_redirect (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .init_active       (init_active),
    .youngest          (youngest),
    .c0_resteer_valid  (c0_resteer_valid),
    .c0_resteer_seq    (c0_resteer_seq),
    .c1_resteer_valid  (c1_resteer_valid),
    .c1_resteer_seq    (c1_resteer_seq),
    .be_redirect_valid (be_redirect_valid),
    .be_redirect_seq   (be_redirect_seq),
    .kill_valid        (kill_valid),
    .kill_all          (kill_all),
    .kill_c0           (kill_c0),
    .kill_c1           (kill_c1),
    .kill_seq          (kill_seq),
    .kill_seq0         (kill_seq0),
    .kill_seq1         (kill_seq1),
    .kill_distance0    (kill_distance0),
    .kill_distance1    (kill_distance1),
    .c0_kill_valid     (c0_kill_valid),
    .c0_kill_seq       (c0_kill_seq),
    .c0_kill_all       (c0_kill_all),
    .c1_kill_valid     (c1_kill_valid),
    .c1_kill_seq       (c1_kill_seq),
    .c1_kill_all       (c1_kill_all),
    .ord_kill_valid    (ord_kill_valid),
    .ord_kill_seq      (ord_kill_seq),
    .ord_kill_all      (ord_kill_all),
    .bp_kill_valid     (bp_kill_valid),
    .bp_kill_seq       (bp_kill_seq)
  );

  // ===========================================================================
  // Register file
  // ===========================================================================
  ifu_apb_regs #(
    .DELIVERY_DEPTH (DELIVERY_DEPTH)
  ) u_apb (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .single_issue    (single_issue),
    .parity_check    (parity_check),
    .parity_inject   (parity_inject),
    .conflict_event0 (conflict_lost0),
    .conflict_event1 (conflict_lost1),
    .fill_wait_event (fill_wait),
    .parity_event0   (parity_error[0]),
    .parity_event1   (parity_error[1]),
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr[11:2]),
    .apb_pwdata      (apb_pwdata[3:0]),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

endmodule

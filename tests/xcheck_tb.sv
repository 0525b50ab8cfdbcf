// ============================================================================
// xcheck_tb.sv : control outputs known after reset, from X
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;
  localparam real CLK_HALF  = 0.625;
  localparam real PCLK_HALF = 5.0;
  localparam int  CHECKED   = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;

  wire          bp_ready;
  wire          bp_kill_valid;
  wire          c0_pkt_valid;
  wire          c1_pkt_valid;
  wire          c0_kill_valid;
  wire          c1_kill_valid;
  wire          l2_req_valid;
  wire  [1:0]   ord_valid;
  wire          ord_kill_valid;
  wire          apb_pready;
  wire          apb_pslverr;

  bachata_ifu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .bp_valid          (1'b0),
    .bp_ready          (bp_ready),
    .bp_kill_valid     (bp_kill_valid),
    .bp_kill_seq       (),
    .bp_start_addr     (48'd0),
    .bp_taken_valid    (2'd0),
    .bp_taken_end0     (6'd0),
    .bp_taken_end1     (6'd0),
    .bp_target0        (6'd0),
    .itlb_frame        (34'd0),
    .c0_pkt_valid      (c0_pkt_valid),
    .c0_pkt_ready      (1'b1),
    .c0_pkt_data       (),
    .c0_pkt_start      (),
    .c0_pkt_end        (),
    .c0_pkt_seq        (),
    .c0_kill_valid     (c0_kill_valid),
    .c0_kill_seq       (),
    .c0_resteer_valid  (1'b0),
    .c0_resteer_seq    (6'd0),
    .c1_pkt_valid      (c1_pkt_valid),
    .c1_pkt_ready      (1'b1),
    .c1_pkt_data       (),
    .c1_pkt_start      (),
    .c1_pkt_end        (),
    .c1_pkt_seq        (),
    .c1_kill_valid     (c1_kill_valid),
    .c1_kill_seq       (),
    .c1_resteer_valid  (1'b0),
    .c1_resteer_seq    (6'd0),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (1'b1),
    .l2_req_paddr      (),
    .l2_fill_valid     (1'b0),
    .l2_fill_paddr     (40'd0),
    .l2_fill_half      (1'b0),
    .l2_fill_data      (256'd0),
    .be_redirect_valid (1'b0),
    .be_redirect_seq   (6'd0),
    .ord_valid         (ord_valid),
    .ord_ready         (1'b1),
    .ord_seq           (),
    .ord_kill_valid    (ord_kill_valid),
    .ord_kill_seq      (),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (32'd0),
    .apb_prdata        (),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'd0),
    .scan_out          ()
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // ==========================================================================
  // Unknown control outputs, sampled on the inactive edges
  // ==========================================================================
  bit core_checked = 1'b0;
  bit apb_checked  = 1'b0;
  int core_samples = 0;
  int apb_samples  = 0;
  int unknown      = 0;

  task automatic unknown_output(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $display("INFO xcheck %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      unknown_output("bp_ready", bp_ready);
      unknown_output("bp_kill_valid", bp_kill_valid);
      unknown_output("c0_pkt_valid", c0_pkt_valid);
      unknown_output("c1_pkt_valid", c1_pkt_valid);
      unknown_output("c0_kill_valid", c0_kill_valid);
      unknown_output("c1_kill_valid", c1_kill_valid);
      unknown_output("l2_req_valid", l2_req_valid);
      unknown_output("ord_valid", ord_valid);
      unknown_output("ord_kill_valid", ord_kill_valid);
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      unknown_output("apb_pready", apb_pready);
      unknown_output("apb_pslverr", apb_pslverr);
    end
  end

  // ==========================================================================
  // Resets, then idle fetch and two register reads
  // ==========================================================================
  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    apb_psel  <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 32; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;

    // Both synchronizers take two edges, and the port registers one more
    repeat (4) @(posedge pclk);
    apb_checked = 1'b1;
    repeat (4) @(posedge clk);
    core_checked = 1'b1;

    apb_read(12'h018);
    apb_read(12'h000);
    while (core_samples < CHECKED) @(posedge clk);

    $display("FIGURE xcheck.samples_core %0d", core_samples);
    $display("FIGURE xcheck.samples_apb %0d", apb_samples);
    $display("FIGURE xcheck.unknown_samples %0d", unknown);
    if (unknown == 0) begin
      $display("PASS xcheck no control output unknown after reset");
    end else begin
      $display("FAIL xcheck %0d unknown control output samples after reset", unknown);
      $error("control output unknown after reset");
    end
    $finish;
  end
endmodule

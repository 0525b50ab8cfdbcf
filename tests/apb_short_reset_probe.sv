// ============================================================================
// apb_short_reset_probe.sv : register handshake across a short core reset
// ============================================================================
// A directed probe of ifu_apb_regs alone. It checks two rules of the
// interface specification, section 8.1, across core resets shorter than
// five pclk cycles:
//   1. a core reset returns MODE to 0x6, so an access that completed before
//      the reset has no effect after it;
//   2. an access is serviced at most once.
// Case A completes a MODE write of 0x2 and then pulses the core reset for
// 4 clk cycles between two pclk edges, so that the APB side does not see it.
// Case B starts MODE writes of 0x2 and pulses the core reset for 8 to 36
// clk cycles while each access is pending, so that the APB side can see
// the reset and clear its request after the core has left it. Built with
// PROBE_C0 on the C0 sources, case A also writes ARBITRATION. Case C runs
// both with resets of five pclk cycles and more, after which the
// specification has no access serviced.
// Each line PROBE FAIL names a broken rule; the last line is PROBE PASS only
// when none broke. The probe is not part of the testbench's runs.
`timescale 1ns/1ps
module apb_short_reset_probe;

  real period_ns = 1.25;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        apb_reset_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:2] apb_paddr = '0;
  logic [3:0]  apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        single_issue;
  logic        parity_check;
  logic        parity_inject;
`ifdef PROBE_C0
  logic        occupancy_rule;
  logic        fill_priority;
`endif

  ifu_apb_regs u_dut (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .single_issue    (single_issue),
    .parity_check    (parity_check),
    .parity_inject   (parity_inject),
`ifdef PROBE_C0
    .occupancy_rule  (occupancy_rule),
    .fill_priority   (fill_priority),
`endif
    .conflict_event0 (1'b0),
    .conflict_event1 (1'b0),
    .fill_wait_event (1'b0),
    .parity_event0   (1'b0),
    .parity_event1   (1'b0),
    .pclk            (pclk),
    .apb_reset_n     (apb_reset_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.33;
    forever #5.0 pclk = ~pclk;
  end

  // Services of the core side, counted at each clk edge out of reset
  int services = 0;
  always @(posedge clk)
    if (core_reset_n && u_dut.service)
      services++;

  int failures = 0;
  task automatic broke(string message);
    $display("PROBE FAIL %s", message);
    failures++;
  endtask

  // APB write with its setup and access phases; returns the error flag
  task automatic apb_write(logic [2:0] index, logic [3:0] data, output logic error);
    @(posedge pclk) #1;
    apb_psel = 1'b1; apb_penable = 1'b0; apb_pwrite = 1'b1;
    apb_paddr = {7'd0, index}; apb_pwdata = data;
    @(posedge pclk) #1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    error = apb_pslverr;
    #1 apb_psel = 1'b0; apb_penable = 1'b0; apb_pwrite = 1'b0;
  endtask

  // APB read, which toggles the request like a write
  task automatic apb_read(logic [2:0] index, output logic error);
    @(posedge pclk) #1;
    apb_psel = 1'b1; apb_penable = 1'b0; apb_pwrite = 1'b0;
    apb_paddr = {7'd0, index};
    @(posedge pclk) #1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    error = apb_pslverr;
    #1 apb_psel = 1'b0; apb_penable = 1'b0;
  endtask

  // Core reset for the given clk cycles, driven away from clk's rising edge
  task automatic core_reset_pulse(int cycles);
    @(negedge clk) core_reset_n = 1'b0;
    repeat (cycles) @(negedge clk);
    core_reset_n = 1'b1;
  endtask

  task automatic settle();
    repeat (8) @(posedge pclk);
    repeat (4) @(posedge clk);
  endtask

  initial begin
    logic error;
    int   first;
    int   worst;

    repeat (4) @(posedge pclk);
    apb_reset_n = 1'b1;
    @(negedge clk) core_reset_n = 1'b1;
    settle();

    // Case A: a completed write and a 4-cycle core reset between pclk edges
    apb_write(3'd0, 4'h2, error);
    settle();
    if (error || u_dut.mode !== 4'h2)
      broke($sformatf("case A: the MODE write did not take (mode %h, error %b)", u_dut.mode, error));
    @(posedge pclk) #1;
    first = services;
    core_reset_pulse(4);
    settle();
    $display("PROBE case A: MODE %h after a 4-cycle core reset, %0d services after it",
             u_dut.mode, services - first);
    if (u_dut.mode !== 4'h6)
      broke($sformatf("case A: MODE is %h after a core reset with nothing pending, not 6",
                      u_dut.mode));

`ifdef PROBE_C0
    // Case A with ARBITRATION, whose core reset value is 0x3. The request
    // toggle flips at each access, and only an access that leaves it at 1
    // is taken again, so a read of MODE goes first.
    apb_read(3'd0, error);
    settle();
    apb_write(3'd7, 4'h0, error);
    settle();
    if (error || u_dut.arbitration !== 2'b00)
      broke($sformatf("case A: the ARBITRATION write did not take (%b, error %b)", u_dut.arbitration, error));
    @(posedge pclk) #1;
    core_reset_pulse(4);
    settle();
    $display("PROBE case A: ARBITRATION %h after a 4-cycle core reset", u_dut.arbitration);
    if (u_dut.arbitration !== 2'b11)
      broke($sformatf("case A: ARBITRATION is %h after a core reset with nothing pending, not 3",
                      u_dut.arbitration));
`endif

    // Case B: a pending write across core resets of 8 to 36 clk cycles that
    // start 0 to 15 clk cycles after the access's setup phase
    worst = 0;
    for (int length = 8; length <= 36; length += 4)
      for (int delay = 0; delay < 16; delay++) begin
        first = services;
        fork
          apb_write(3'd0, 4'h2, error);
          begin
            @(posedge pclk) #1;
            repeat (delay) @(negedge clk);
            core_reset_pulse(length);
          end
        join
        settle();
        if (services - first > worst) begin
          worst = services - first;
          $display("PROBE case B: %0d services of one access (reset of %0d cycles, %0d after setup, error %b)",
                   worst, length, delay, error);
        end
      end
    if (worst > 1)
      broke($sformatf("case B: one access serviced %0d times", worst));

    // Case C: the same with core resets of at least five pclk cycles, after
    // which no access may be serviced and MODE must read 0x6
    worst = 0;
    for (int extra = 0; extra <= 8; extra += 4)
      for (int delay = 0; delay < 16; delay++) begin
        automatic int length = $rtoi(50.0 / period_ns) + 1 + extra;
        apb_write(3'd0, 4'h2, error);
        settle();
        fork
          apb_write(3'd0, 4'h2, error);
          begin
            @(posedge pclk) #1;
            repeat (delay) @(negedge clk);
            core_reset_pulse(length);
            first = services;
          end
        join
        settle();
        if (services - first > worst)
          worst = services - first;
        if (u_dut.mode !== 4'h6)
          broke($sformatf("case C: MODE %h after a core reset of %0d cycles", u_dut.mode, length));
      end
    $display("PROBE case C: at most %0d services after core resets of five pclk cycles or more", worst);
    if (worst > 0)
      broke($sformatf("case C: an access serviced after a core reset of five pclk cycles or more"));

    if (failures == 0) $display("PROBE PASS");
    else               $display("PROBE FAIL %0d rules broken", failures);
    $finish;
  end

endmodule

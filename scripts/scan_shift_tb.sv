// ============================================================================
// scan_shift_tb.sv : shifts random bits through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;

  logic              clk;
  logic              pclk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  int                cycles;
  int unsigned       state;

  bachata_ifu dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clocks, 100 MHz, both domains in phase
  initial clk = 1'b0;
  always #5 clk = ~clk;
  assign pclk = clk;

  // One line per cycle: the bits driven before the rising edge, then the
  // outputs seen after it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
    state = 32'h1;
    scan_in = '0;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[chain] = state[0];
      end
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule

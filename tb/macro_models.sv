// ============================================================================
// macro_models.sv : behavioral RAM macros and clock gate cell
// ============================================================================

// ============================================================================
// Data bank, 256 x 128
// ============================================================================
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] memory [0:255];

  // An idle cycle returns a scrambled word, so that a read of rd_out
  // without ce_in shows up as wrong data.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {4{$urandom()}};
    end
  end
endmodule

// ============================================================================
// Tag way, 256 x 34
// ============================================================================
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  logic [33:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {$urandom(), 2'($urandom())};
    end
  end
endmodule

// ============================================================================
// Integrated clock gate
// ============================================================================
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;
endmodule

// ============================================================================
// macro_models.sv : behavioral macros, clock gate and stage report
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

// ============================================================================
// Stage report of the tag-stage sweep
// ============================================================================
// Bound into the bench by the make build only, because the sign-off bench
// must not look inside the design. It prints which stage of pipeline 1 held
// the swept block in the allocation cycle and the tag write after it, and
// decides no result.
module stage_report;
  longint allocation = -1;

  always @(negedge bachata_ifu_tb.clk) begin
    if (!bachata_ifu_tb.stage_probe_on) begin
      allocation = -1;
    end else begin
      if (allocation < 0 && bachata_ifu_tb.dut.u_miss.allocate)
        allocation = bachata_ifu_tb.cycle;
      if (allocation >= 0 && bachata_ifu_tb.cycle - allocation <= 1) begin
        string stage;
        stage = "neither stage";
        if (bachata_ifu_tb.dut.u_pipe1.t_valid &&
            bachata_ifu_tb.dut.u_pipe1.t_seq == bachata_ifu_tb.stage_probe_seq)
          stage = "the tag stage";
        else if (bachata_ifu_tb.dut.u_pipe1.h_valid &&
                 bachata_ifu_tb.dut.u_pipe1.h_seq == bachata_ifu_tb.stage_probe_seq)
          stage = "the arbitrate register";
        $display("- tag-stage sweep: seq %0d in %s, %0d cycles after allocation",
                 bachata_ifu_tb.stage_probe_seq, stage, bachata_ifu_tb.cycle - allocation);
      end
    end
  end
endmodule

bind bachata_ifu_tb stage_report u_stage_report ();

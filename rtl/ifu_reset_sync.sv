// ============================================================================
// ifu_reset_sync.sv : reset pin synchronizer, synchronous reset out
// ============================================================================
module ifu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // Assertion also waits two edges, because no scan flop of the kit has an asynchronous clear
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset_n_out = stage2;

endmodule

// ============================================================================
// c0_fill_patch.v : C0 fill priority bit at the wait count's clear
// ============================================================================
module c0_fill_patch #(
  parameter RESET_INVERTED = 1
) (
  input  wire reset_in,
  input  wire rule_in,
  output wire reset_out
);

  // The count's clear takes the core reset or a clear fill_priority bit
  assign reset_out = RESET_INVERTED ? (reset_in | ~rule_in) : (reset_in & rule_in);

endmodule

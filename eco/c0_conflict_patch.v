// ============================================================================
// c0_conflict_patch.v : occupancy_rule in the B0 winner gates
// ============================================================================
module c0_conflict_patch (
  input  wire less,
  input  wire older,
  input  wire rule,
  input  wire equal_or_off,
  output wire rule_timed,
  output wire first_event
);

  // B0 draws its comparator for a true age complement (AOI22 grant winner),
  // so both winners give ~first0. B0's event winner, an OAI22 beside the
  // comparator, is reconnected as OAI22(differ0, differ12, rule, rule), that
  // is "equal or rule off", for both winners. The event counters get this
  // winner of the grant winner's form instead.
  AOI22x1_ASAP7_75t_R timed_first_event (
    .A1(less), .A2(rule_timed), .B1(equal_or_off), .B2(older), .Y(first_event));

  // The bit's spare flop is weak, so a buffer by the winners drives them
  BUFx2_ASAP7_75t_R timed_rule_buffer (.A(rule), .Y(rule_timed));

endmodule

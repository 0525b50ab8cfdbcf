// ============================================================================
// b0_conflict_patch.v : B0 conflict winner from A0 arbiter nets
// ============================================================================
module b0_conflict_patch #(
  parameter AGE_INVERTED       = 1,
  parameter AGE_SOURCE         = 1,
  parameter OCCUPANCY_INVERTED = 1
) (
  input  wire       clk,
  input  wire       scan_enable,
  input  wire       scan_input,
  input  wire [2:0] occupancy0_in,
  input  wire [2:0] occupancy1_in,
  input  wire       age_a,
  input  wire       age_b,
  output wire       first
);

  // Registered comparison
  wire [2:0] occupancy0 = OCCUPANCY_INVERTED ? ~occupancy0_in : occupancy0_in;
  wire [2:0] occupancy1 = OCCUPANCY_INVERTED ? ~occupancy1_in : occupancy1_in;
  wire       less_next  = occupancy0 < occupancy1;
  wire       equal_next = occupancy0 == occupancy1;

  // The flops hold the complement where the winner gate needs true inputs
  // on QN, which is the case when the age net is inverted.
  wire less_d  = AGE_INVERTED ? ~less_next  : less_next;
  wire equal_d = AGE_INVERTED ? ~equal_next : equal_next;
  wire less_q;
  wire equal_q;

  SDFHx1_ASAP7_75t_R register_occupancy_less (
    .CLK(clk), .D(less_d), .SE(scan_enable), .SI(scan_input), .QN(less_q));
  SDFHx1_ASAP7_75t_R register_occupancy_equal (
    .CLK(clk), .D(equal_d), .SE(scan_enable), .SI(scan_input), .QN(equal_q));

  // Complement of the age net, beside its own driver
  // 0: an existing net (age_a), 1 to 3: XOR2, NAND2 or NOR2 of the driver's
  // inputs, 4: an inverter after the age net.
  wire older_complement;

  generate
    if (AGE_SOURCE == 1) begin : older_xor
      XOR2x1_ASAP7_75t_R timed_older (.A(age_a), .B(age_b), .Y(older_complement));
    end else if (AGE_SOURCE == 2) begin : older_nand
      NAND2x1_ASAP7_75t_R timed_older (.A(age_a), .B(age_b), .Y(older_complement));
    end else if (AGE_SOURCE == 3) begin : older_nor
      NOR2x1_ASAP7_75t_R timed_older (.A(age_a), .B(age_b), .Y(older_complement));
    end else if (AGE_SOURCE == 4) begin : older_inverter
      INVx1_ASAP7_75t_R timed_older (.A(age_a), .Y(older_complement));
    end else begin : older_net
      assign older_complement = age_a;
    end
  endgenerate

  // Winner in one gate after the age: ~first0 from true inputs (AOI22), or
  // first0 from complemented ones (OAI22)
  generate
    if (AGE_INVERTED) begin : winner_low
      AOI22x1_ASAP7_75t_R timed_first (
        .A1(less_q), .A2(less_q), .B1(equal_q), .B2(older_complement), .Y(first));
    end else begin : winner_high
      OAI22x1_ASAP7_75t_R timed_first (
        .A1(less_q), .A2(less_q), .B1(equal_q), .B2(older_complement), .Y(first));
    end
  endgenerate

endmodule

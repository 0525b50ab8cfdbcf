// ============================================================================
// b0_conflict_patch.v : B0 conflict winner from A0 arbiter nets
// ============================================================================
module b0_conflict_patch #(
  parameter AGE_INVERTED       = 1,
  parameter AGE_SOURCE         = 1,
  parameter OCCUPANCY_INVERTED = 1
) (
  input  wire [2:0] occupancy0_in,
  input  wire [2:0] occupancy1_in,
  input  wire       age_a,
  input  wire       age_b,
  output wire       first,
  output wire       first_event
);

  // Comparison operands
  // With the registers' complements, occupancy0 < occupancy1 is the
  // complement of occupancy1 below the complement of occupancy0.
  wire [2:0] left  = OCCUPANCY_INVERTED ? occupancy1_in : occupancy0_in;
  wire [2:0] right = OCCUPANCY_INVERTED ? occupancy0_in : occupancy1_in;

  // Comparison in the arbitrate cycle
  // It is drawn by hand in four levels of spare cells, so that it is done
  // about when the age net is. differ marks the bits in which the counts
  // differ, and less is taken from the highest of them. Each group of
  // spares holds one cell of a type, so a NAND2 with joined inputs stands
  // in for an inverter where the group's inverter is taken.
  wire [2:0] differ;
  wire       differ1_n;
  wire       differ2_n;
  wire       less;
  wire       equal;

  XOR2x1_ASAP7_75t_R timed_differ0 (.A(left[0]), .B(right[0]), .Y(differ[0]));
  XOR2x1_ASAP7_75t_R timed_differ1 (.A(left[1]), .B(right[1]), .Y(differ[1]));
  XOR2x1_ASAP7_75t_R timed_differ2 (.A(left[2]), .B(right[2]), .Y(differ[2]));
  INVx1_ASAP7_75t_R  timed_differ1_n (.A(differ[1]), .Y(differ1_n));
  INVx1_ASAP7_75t_R  timed_differ2_n (.A(differ[2]), .Y(differ2_n));

  // The winner gate takes true counts when the age net is inverted (AOI22),
  // and complements otherwise (OAI22)
  generate
    if (AGE_INVERTED) begin : compare_high
      wire right0_n;
      wire right2_n;
      wire less0;
      wire less1_n;
      wire differ12;

      NAND2x1_ASAP7_75t_R timed_right0_n (.A(right[0]), .B(right[0]), .Y(right0_n));
      INVx1_ASAP7_75t_R   timed_right2_n (.A(right[2]), .Y(right2_n));
      NOR2x1_ASAP7_75t_R  timed_less0    (.A(left[0]), .B(right0_n), .Y(less0));
      AOI22x1_ASAP7_75t_R timed_less1    (.A1(differ[1]), .A2(right[1]), .B1(differ1_n), .B2(less0), .Y(less1_n));
      AOI22x1_ASAP7_75t_R timed_less2    (.A1(differ[2]), .A2(right2_n), .B1(differ2_n), .B2(less1_n), .Y(less));
      NAND2x1_ASAP7_75t_R timed_differ12 (.A(differ1_n), .B(differ2_n), .Y(differ12));
      NOR2x1_ASAP7_75t_R  timed_same     (.A(differ[0]), .B(differ12), .Y(equal));
    end else begin : compare_low
      wire less0_n;
      wire right1_n;
      wire less1;
      wire same01;

      NAND2x1_ASAP7_75t_R timed_less0    (.A(differ[0]), .B(right[0]), .Y(less0_n));
      INVx1_ASAP7_75t_R   timed_right1_n (.A(right[1]), .Y(right1_n));
      OAI22x1_ASAP7_75t_R timed_less1    (.A1(differ1_n), .A2(right1_n), .B1(differ[1]), .B2(less0_n), .Y(less1));
      AOI22x1_ASAP7_75t_R timed_less2    (.A1(differ[2]), .A2(right[2]), .B1(differ2_n), .B2(less1), .Y(less));
      NOR2x1_ASAP7_75t_R  timed_same01   (.A(differ[0]), .B(differ[1]), .Y(same01));
      NAND2x1_ASAP7_75t_R timed_same     (.A(same01), .B(differ2_n), .Y(equal));
    end
  endgenerate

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

  // Winner in one gate after the age, ~first0 from true counts or first0
  // from complements. The event counters' loads, which are the later, have
  // a gate of their own of the other type beside the comparison, since
  // lt | (eq & older) is also (lt | eq) & (lt | older). The grant loads'
  // gate sits by its loads and takes the comparison through a buffer.
  wire less_far;

  BUFx2_ASAP7_75t_R timed_less_far (.A(less), .Y(less_far));

  generate
    if (AGE_INVERTED) begin : winner_low
      AOI22x1_ASAP7_75t_R timed_first (
        .A1(less_far), .A2(less_far), .B1(equal), .B2(older_complement), .Y(first));
      OAI22x1_ASAP7_75t_R timed_first_event (
        .A1(less), .A2(equal), .B1(less), .B2(older_complement), .Y(first_event));
    end else begin : winner_high
      OAI22x1_ASAP7_75t_R timed_first (
        .A1(less_far), .A2(less_far), .B1(equal), .B2(older_complement), .Y(first));
      AOI22x1_ASAP7_75t_R timed_first_event (
        .A1(less), .A2(equal), .B1(less), .B2(older_complement), .Y(first_event));
    end
  endgenerate

endmodule

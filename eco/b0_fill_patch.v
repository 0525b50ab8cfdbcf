// ============================================================================
// b0_fill_patch.v : B0 fill priority from A0 arbiter nets
// ============================================================================
module b0_fill_patch #(
  parameter CREDIT_INVERTED  = 1,
  parameter CREDIT_SOURCE    = 4,
  parameter GRANT_INVERTED   = 1,
  parameter REQUEST_INVERTED = 0,
  parameter RESET_INVERTED   = 1,
  parameter PENDING_INVERTED = 1
) (
  input  wire clk,
  input  wire scan_enable,
  input  wire scan_input,
  input  wire credit0_in,
  input  wire credit1_in,
  input  wire fill_request_in,
  input  wire fill_grant_in,
  input  wire reset_in,
  input  wire [1:0] received_in,
  input  wire [1:0] written_in,
  output wire credit0_out,
  output wire credit1_out
);

  // Inputs as stored
  wire reset_n      = RESET_INVERTED   ? ~reset_in        : reset_in;
  wire fill_request = REQUEST_INVERTED ? ~fill_request_in : fill_request_in;
  wire fill_grant   = GRANT_INVERTED   ? ~fill_grant_in   : fill_grant_in;
  wire [1:0] received = PENDING_INVERTED ? ~received_in : received_in;
  wire [1:0] written  = PENDING_INVERTED ? ~written_in  : written_in;

  // Both halves of the line buffered
  wire fill_both = &(received & ~written);

  // Wait counter in spare flops
  // The count is held true where the mask takes fill_first inverted from QN
  // (inverted credit nets), else complemented.
  wire [2:0] count_q;
  wire [2:0] count      = CREDIT_INVERTED ? ~count_q : count_q;
  wire       fill_wait  = fill_request & ~fill_grant;
  wire       fill_keep  = fill_grant & fill_both;
  wire [2:0] count_next = !reset_n   ? 3'd0 :
                          fill_wait  ? count + 3'd1 :
                          fill_keep  ? count : 3'd0;
  wire [2:0] count_d    = CREDIT_INVERTED ? count_next : ~count_next;

  SDFHx1_ASAP7_75t_R register_fill_wait_count_0 (
    .CLK(clk), .D(count_d[0]), .SE(scan_enable), .SI(scan_input), .QN(count_q[0]));
  SDFHx1_ASAP7_75t_R register_fill_wait_count_1 (
    .CLK(clk), .D(count_d[1]), .SE(scan_enable), .SI(scan_input), .QN(count_q[1]));
  SDFHx1_ASAP7_75t_R register_fill_wait_count_2 (
    .CLK(clk), .D(count_d[2]), .SE(scan_enable), .SI(scan_input), .QN(count_q[2]));

  // Complement of each credit net: 0 an existing net, 4 an inverter
  wire credit0_complement;
  wire credit1_complement;

  generate
    if (CREDIT_SOURCE == 4) begin : credit_inverters
      INVx1_ASAP7_75t_R timed_credit0 (.A(credit0_in), .Y(credit0_complement));
      INVx1_ASAP7_75t_R timed_credit1 (.A(credit1_in), .Y(credit1_complement));
    end else begin : credit_nets
      assign credit0_complement = credit0_in;
      assign credit1_complement = credit1_in;
    end
  endgenerate

  // Masked credit in one gate: ~credit | fill_first (NAND2) on an inverted
  // credit net, credit & ~fill_first (NOR2) on a true one
  generate
    if (CREDIT_INVERTED) begin : mask_low
      NAND2x1_ASAP7_75t_R timed_mask0 (.A(credit0_complement), .B(count_q[2]), .Y(credit0_out));
      NAND2x1_ASAP7_75t_R timed_mask1 (.A(credit1_complement), .B(count_q[2]), .Y(credit1_out));
    end else begin : mask_high
      NOR2x1_ASAP7_75t_R timed_mask0 (.A(credit0_complement), .B(count_q[2]), .Y(credit0_out));
      NOR2x1_ASAP7_75t_R timed_mask1 (.A(credit1_complement), .B(count_q[2]), .Y(credit1_out));
    end
  endgenerate

endmodule
